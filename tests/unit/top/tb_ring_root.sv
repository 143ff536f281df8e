// Ring root unit test

module tb_ring_root;

  logic ring_clk;
  logic core_clk;
  logic ring_rst_n;
  logic core_rst_n;

  initial begin
    ring_clk = 1'b0;
    forever #20 ring_clk = ~ring_clk;
  end

  initial begin
    core_clk = 1'b0;
    #1.3;
    forever #3.75 core_clk = ~core_clk;
  end

  // ring and core-side ports
  logic [7:0]      ring_data_in;
  logic            ring_frame_in;
  logic [7:0]      node_data_out;
  logic            node_frame_out;
  logic [7:0]      return_data;
  logic            return_frame;
  logic [7:0]      ring_data_out;
  logic            ring_frame_out;
  logic            align_enable;
  logic            align_restart;
  logic [3:0]      miss_limit;
  logic [7:0]      lane_map;
  logic [8:0]      fill_limit;
  logic [1:0]      align_state;
  logic [3:0]      lanes_locked;
  logic [3:0][8:0] skew;
  logic [3:0]      ev_deskew_overflow;
  logic [3:0]      ev_fill_over;
  logic [3:0]      ev_missing_marker;
  logic            ev_dropped;
  logic            ev_hold_limit;
  logic            ev_bad_interval;
  logic            ev_align_start;

  cdr_ring_root dut (
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_n),
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .scan_en            (1'b0),
    .ring_data_in       (ring_data_in),
    .ring_frame_in      (ring_frame_in),
    .node_data_out      (node_data_out),
    .node_frame_out     (node_frame_out),
    .return_data        (return_data),
    .return_frame       (return_frame),
    .ring_data_out      (ring_data_out),
    .ring_frame_out     (ring_frame_out),
    .align_enable       (align_enable),
    .align_restart      (align_restart),
    .miss_limit         (miss_limit),
    .lane_map           (lane_map),
    .fill_limit         (fill_limit),
    .align_state        (align_state),
    .lanes_locked       (lanes_locked),
    .skew               (skew),
    .ev_deskew_overflow (ev_deskew_overflow),
    .ev_fill_over       (ev_fill_over),
    .ev_missing_marker  (ev_missing_marker),
    .ev_dropped         (ev_dropped),
    .ev_hold_limit      (ev_hold_limit),
    .ev_bad_interval    (ev_bad_interval),
    .ev_align_start     (ev_align_start)
  );

  // four lane nodes that pass every word on a cycle later
  logic [3:0][8:0] lane_delay;

  always_ff @(posedge ring_clk) begin
    lane_delay <= {lane_delay[2:0], node_frame_out, node_data_out};
  end

  assign {return_frame, return_data} = lane_delay[3];

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0t: %s", $time, message);
  endtask

  task automatic check(input string name, input int seen, input int wanted);
    if (seen != wanted) begin
      fail($sformatf("%s: %0h, expected %0h", name, seen, wanted));
    end
  endtask

  // one packet on the ring, word 3 taken where it leaves
  task automatic access(input bit write, input logic [7:0] address, input logic [7:0] data, output logic [7:0] result);
    logic [7:0] words [4];

    words[0] = {write, 7'd0};
    words[1] = address;
    words[2] = data;
    words[3] = 8'h00;
    for (int word = 0; word < 4; word++) begin
      @(negedge ring_clk);
      ring_data_in  = words[word];
      ring_frame_in = (word == 0);
    end
    @(negedge ring_clk);
    ring_data_in  = 8'h00;
    ring_frame_in = 1'b0;

    // word 0 leaves 6 cycles after it entered
    repeat (2) @(negedge ring_clk);
    if (!ring_frame_out) begin
      fail("word 0 not back after 6 cycles");
    end
    repeat (3) @(negedge ring_clk);
    result = ring_data_out;
  endtask

  task automatic read_register(input logic [7:0] address, output logic [7:0] result);
    access(1'b0, address, 8'h00, result);
  endtask

  task automatic write_register(input logic [7:0] address, input logic [7:0] data, output logic [7:0] result);
    access(1'b1, address, data, result);
  endtask

  // one core cycle of events: fill over, missing markers, overflows, dropped, hold limit, bad interval, start
  task automatic core_events(input logic [15:0] events);
    @(negedge core_clk);
    {ev_fill_over, ev_missing_marker, ev_deskew_overflow, ev_dropped, ev_hold_limit, ev_bad_interval, ev_align_start} = events;
    @(negedge core_clk);
    {ev_fill_over, ev_missing_marker, ev_deskew_overflow, ev_dropped, ev_hold_limit, ev_bad_interval, ev_align_start} = 16'd0;
  endtask

  // count restart pulses on the core side
  int restarts;

  always @(posedge core_clk) begin
    if (core_rst_n && align_restart) begin
      restarts++;
    end
  end

  logic [7:0] value;

  initial begin
    ring_rst_n         = 1'b0;
    core_rst_n         = 1'b0;
    ring_data_in       = 8'h00;
    ring_frame_in      = 1'b0;
    align_state        = 2'd0;
    lanes_locked       = 4'd0;
    skew               = '0;
    ev_deskew_overflow = '0;
    ev_fill_over       = '0;
    ev_missing_marker  = '0;
    ev_dropped         = 1'b0;
    ev_hold_limit      = 1'b0;
    ev_bad_interval    = 1'b0;
    ev_align_start     = 1'b0;
    restarts           = 0;

    $display("ring root test");
    repeat (8) @(negedge ring_clk);
    if (ring_data_out != 8'h00 || ring_frame_out) begin
      fail("ring output not 0 in reset");
    end
    ring_rst_n = 1'b1;
    core_rst_n = 1'b1;
    repeat (2) @(posedge ring_clk);

    // reset values
    $display("checking reset values");
    read_register(8'h00, value);
    check("TOP_ID", value, 8'h00);
    read_register(8'h01, value);
    check("ALIGN_CONTROL", value, 8'h31);
    read_register(8'h02, value);
    check("LANE_MAP", value, 8'hE4);
    read_register(8'h06, value);
    check("FILL_LIMIT low", value, 8'hF0);
    read_register(8'h07, value);
    check("FILL_LIMIT high", value, 8'h01);
    read_register(8'h16, value);
    check("unused address", value, 8'h00);
    check("core enable", align_enable, 1);
    check("core lane map", lane_map, 8'hE4);
    check("core fill limit", fill_limit, 496);
    check("core miss limit", miss_limit, 3);

    // writes reach the core copies
    $display("checking writes and copies");
    write_register(8'h02, 8'h1B, value);
    check("LANE_MAP write", value, 8'h1B);
    write_register(8'h06, 8'h20, value);
    check("FILL_LIMIT low write", value, 8'h20);
    write_register(8'h07, 8'h00, value);
    check("FILL_LIMIT high write", value, 8'h00);
    write_register(8'h01, 8'h52, value);
    check("ALIGN_CONTROL write", value, 8'h50);
    write_register(8'h0F, 8'hFF, value);
    check("read-only write", value, 8'h00);
    repeat (12) @(posedge ring_clk);
    check("core lane map", lane_map, 8'h1B);
    check("core fill limit", fill_limit, 9'h020);
    check("core enable", align_enable, 0);
    check("core miss limit", miss_limit, 5);
    check("restart pulses", restarts, 1);
    read_register(8'h01, value);
    check("ALIGN_CONTROL", value, 8'h50);

    // status, counters and skew as snapshots
    $display("checking status and counters");
    align_state  = 2'd2;
    lanes_locked = 4'hF;
    skew[1]      = 9'h1A5;
    skew[3]      = 9'h0C3;
    repeat (3) core_events(16'h0001);
    repeat (2) core_events(16'h0200);
    core_events(16'h0002);
    repeat (12) @(posedge ring_clk);
    read_register(8'h03, value);
    check("ALIGN_STATUS", value, 8'hF2);
    read_register(8'h15, value);
    check("ALIGN_STARTS", value, 3);
    read_register(8'h11, value);
    check("MISSING_MARKERS_L1", value, 2);
    read_register(8'h10, value);
    check("MISSING_MARKERS_L0", value, 0);
    read_register(8'h14, value);
    check("BAD_INTERVALS", value, 1);
    read_register(8'h0A, value);
    check("SKEW_L1 low", value, 8'hA5);
    skew[1] = 9'h010;
    repeat (12) @(posedge ring_clk);
    read_register(8'h0B, value);
    check("SKEW_L1 high from the snapshot", value, 1);
    read_register(8'h0A, value);
    check("SKEW_L1 low", value, 8'h10);
    read_register(8'h0B, value);
    check("SKEW_L1 high", value, 0);
    read_register(8'h0E, value);
    check("SKEW_L3 low", value, 8'hC3);

    // sticky bits collect events and clear by writing 1
    $display("checking sticky bits");
    core_events(16'h0040);
    core_events(16'h0004);
    core_events(16'h8000);
    repeat (12) @(posedge ring_clk);
    read_register(8'h04, value);
    check("TOP_STICKY", value, 8'h64);
    read_register(8'h05, value);
    check("FILL_OVER", value, 8'h08);
    write_register(8'h04, 8'h44, value);
    check("TOP_STICKY after clearing bits 2 and 6", value, 8'h20);
    write_register(8'h05, 8'h0F, value);
    check("FILL_OVER after clearing", value, 8'h00);
    read_register(8'h04, value);
    check("TOP_STICKY", value, 8'h20);

    // a core reset alone clears the counters and reloads the copies
    $display("checking a core reset alone");
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (8) @(negedge core_clk);
    check("core lane map in reset", lane_map, 8'hE4);
    core_rst_n = 1'b1;
    repeat (12) @(posedge ring_clk);
    check("core lane map reloaded", lane_map, 8'h1B);
    check("core fill limit reloaded", fill_limit, 9'h020);
    check("core enable reloaded", align_enable, 0);
    read_register(8'h15, value);
    check("ALIGN_STARTS after core reset", value, 0);
    read_register(8'h02, value);
    check("LANE_MAP kept", value, 8'h1B);

    // a ring reset alone returns the defaults to the core and keeps the counters
    $display("checking a ring reset alone");
    core_events(16'h0001);
    repeat (12) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (2) @(negedge ring_clk);
    if (ring_data_out != 8'h00 || ring_frame_out) begin
      fail("ring output not 0 in reset");
    end
    repeat (6) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (12) @(posedge ring_clk);
    check("core lane map default", lane_map, 8'hE4);
    check("core enable default", align_enable, 1);
    check("core fill limit default", fill_limit, 496);
    read_register(8'h15, value);
    check("ALIGN_STARTS kept", value, 1);
    read_register(8'h02, value);
    check("LANE_MAP default", value, 8'hE4);
    check("restart pulses", restarts, 1);

    if (errors == 0) begin
      $display("ring root test PASSED");
      $display("1 passed, 0 failed");
    end else begin
      $display("ring root test FAILED with %0d errors", errors);
      $display("0 passed, 1 failed");
      $error("ring root test failed");
    end
    $finish;
  end

endmodule
