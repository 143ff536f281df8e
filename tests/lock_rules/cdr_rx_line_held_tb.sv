// Held line test
`timescale 1ns/1ps
module cdr_rx_line_held_tb;
  import cdr_tb_pkg::*;

  localparam int RING_RESET_CYCLES = 8;
  localparam int CORE_RESET_CYCLES = 12;
  localparam int WATCH_CYCLES = 4000;
  localparam int LIVE_CYCLES = 2000;
  localparam int LOCK_WAIT_CYCLES = 6000;
  localparam real PERIOD_NS = 7.5;

  // Runs: high and low hold every lane from power-up, core_reset holds them at 1 after a live part
  string run_case = "high";

  // A live line in place of the held one, which the checks must refuse
  bit send_line = 1'b0;

  // clocks and resets
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  always #(PERIOD_NS / 2.0) core_clk = ~core_clk;

  initial begin
    #11.1;
    forever begin
      ring_clk = ~ring_clk;
      #20.0;
    end
  end

  // design ports
  logic [47:0] line_word [4];
  logic [47:0] held_word = '1;
  bit use_line = 1'b0;
  logic [47:0] sample_l0;
  logic [47:0] sample_l1;
  logic [47:0] sample_l2;
  logic [47:0] sample_l3;
  logic [71:0] link_sym;
  logic [7:0] link_valid;
  logic [3:0] link_err;
  logic [7:0] ring_data_in;
  logic ring_frame_in;
  logic [7:0] ring_data_out;
  logic ring_frame_out;
  logic [4:0] scan_out;

  assign sample_l0 = use_line ? line_word[0] : held_word;
  assign sample_l1 = use_line ? line_word[1] : held_word;
  assign sample_l2 = use_line ? line_word[2] : held_word;
  assign sample_l3 = use_line ? line_word[3] : held_word;

  cdr_rx dut (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .core_rst_n(core_rst_n),
    .ring_rst_n(ring_rst_n),
    .sample_l0(sample_l0),
    .sample_l1(sample_l1),
    .sample_l2(sample_l2),
    .sample_l3(sample_l3),
    .link_sym(link_sym),
    .link_valid(link_valid),
    .link_err(link_err),
    .ring_data_in(ring_data_in),
    .ring_frame_in(ring_frame_in),
    .ring_data_out(ring_data_out),
    .ring_frame_out(ring_frame_out),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(5'b00000),
    .scan_out(scan_out)
  );

  cdr_tb_line u_line (
    .core_clk(core_clk),
    .sample_l0(line_word[0]),
    .sample_l1(line_word[1]),
    .sample_l2(line_word[2]),
    .sample_l3(line_word[3])
  );

  cdr_lock_ring u_ring (
    .ring_clk(ring_clk),
    .ring_data_in(ring_data_in),
    .ring_frame_in(ring_frame_in),
    .ring_data_out(ring_data_out),
    .ring_frame_out(ring_frame_out)
  );

  // Lock probes
  logic [3:0] sym_lock;
  logic [3:0] comma_lock;

  assign sym_lock = {dut.u_lane3.sym_lock, dut.u_lane2.sym_lock, dut.u_lane1.sym_lock, dut.u_lane0.sym_lock};
  assign comma_lock = {dut.u_lane3.comma_lock, dut.u_lane2.comma_lock, dut.u_lane1.comma_lock, dut.u_lane0.comma_lock};

  longint edge_count = 0;
  int errors = 0;

  always @(posedge core_clk) begin
    edge_count++;
  end

  task automatic fail(input string text);
    errors++;
    $display("ERROR edge %0d: %s", edge_count, text);
  endtask

  // Count the cycles in which a lock is high while watched
  bit watching = 1'b0;
  int sym_lock_cycles [4] = '{0, 0, 0, 0};
  int comma_lock_cycles [4] = '{0, 0, 0, 0};
  longint first_comma_lock [4] = '{-1, -1, -1, -1};

  always @(negedge core_clk) begin
    if (watching) begin
      for (int lane = 0; lane < 4; lane++) begin
        sym_lock_cycles[lane] += int'(sym_lock[lane] === 1'b1);
        comma_lock_cycles[lane] += int'(comma_lock[lane] === 1'b1);
        if (comma_lock[lane] === 1'b1 && first_comma_lock[lane] < 0) begin
          first_comma_lock[lane] = edge_count;
        end
      end
    end
  end

  // Assert both resets as at power-up and release them in an order the specification allows
  // The core reset stays low at least as long as the ring reset, which lasts its minimum and a cycle.
  task automatic power_up(input int core_lag);
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (RING_RESET_CYCLES + 1) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (core_lag) @(negedge ring_clk);
    core_rst_n = 1'b1;
    $display("line held: ring reset released at %0t, core reset at %0t (edge %0d)", $realtime - 40.0 * core_lag, $realtime, edge_count);
  endtask

  // Watch the lanes and report their lock now and then
  task automatic watch(input int cycles);
    int done;
    watching = 1'b1;
    done = 0;
    while (done < cycles) begin
      repeat (1000) @(negedge core_clk);
      done += 1000;
      $display("edge %0d: cycles with sym_lock %0d %0d %0d %0d, with the comma lock %0d %0d %0d %0d", edge_count,
        sym_lock_cycles[0], sym_lock_cycles[1], sym_lock_cycles[2], sym_lock_cycles[3],
        comma_lock_cycles[0], comma_lock_cycles[1], comma_lock_cycles[2], comma_lock_cycles[3]);
    end
    watching = 1'b0;
  endtask

  // Read and judge the lane registers
  task automatic judge_lanes(input int base_errors [4]);
    logic [7:0] sticky;
    logic [7:0] status;
    int count;
    for (int lane = 0; lane < 4; lane++) begin
      u_ring.read(lane + 1, LANE_STICKY, sticky);
      u_ring.read(lane + 1, LANE_STATUS, status);
      u_ring.read_wide(lane + 1, SYMBOL_ERRORS, count);
      $display("line held: lane %0d LANE_STICKY %h, LANE_STATUS %h, SYMBOL_ERRORS %0d (from %0d), sym_lock high %0d cycles, comma lock high %0d cycles%s",
        lane, sticky, status, count, base_errors[lane], sym_lock_cycles[lane], comma_lock_cycles[lane],
        (first_comma_lock[lane] >= 0) ? $sformatf(" from edge %0d", first_comma_lock[lane]) : "");
      if ($isunknown(sticky) || sticky[2:0] != 3'b000) begin
        fail($sformatf("lane %0d LANE_STICKY %h, bits 2:0 clear expected on a held line", lane, sticky));
      end
      if (count != base_errors[lane]) begin
        fail($sformatf("lane %0d SYMBOL_ERRORS %0d, %0d expected on a held line", lane, count, base_errors[lane]));
      end
      if ($isunknown(status) || status != 8'h08) begin
        fail($sformatf("lane %0d LANE_STATUS %h, 08 (reload done, nothing locked) expected", lane, status));
      end
      if (sym_lock_cycles[lane] != 0) begin
        fail($sformatf("lane %0d sym_lock high in %0d cycles of a line that sends no comma", lane, sym_lock_cycles[lane]));
      end
      if (comma_lock_cycles[lane] != 0) begin
        fail($sformatf("lane %0d comma aligner locked in %0d cycles of a line that sends no comma, first at edge %0d",
          lane, comma_lock_cycles[lane], first_comma_lock[lane]));
      end
    end
  endtask

  // Lanes held from power-up
  task automatic held_from_power_up(input logic level, input int core_lag);
    int zero [4] = '{0, 0, 0, 0};
    held_word = {48{level}};
    use_line = 1'b0;
    $display("line held: every lane held at %0d from power-up, no comma sent", level);
    if (send_line) begin
      u_line.start(64'd8192);
      use_line = 1'b1;
      $display("line held: a live line sent in its place");
    end
    watching = 1'b1;
    power_up(core_lag);
    watch(WATCH_CYCLES);
    judge_lanes(zero);
  endtask

  // Core reset alone on a line held at 1 after a live part
  task automatic held_through_core_reset();
    int waited;
    int base_errors [4];
    logic [7:0] sticky;

    // Lock every lane on the live line
    $display("line held: live line from power-up");
    u_line.start(64'd8192);
    use_line = 1'b1;
    power_up(0);
    waited = 0;
    while (sym_lock !== 4'b1111 && waited < LOCK_WAIT_CYCLES) begin
      @(negedge core_clk);
      waited++;
    end
    if (sym_lock !== 4'b1111) begin
      fail($sformatf("sym_lock %b within %0d cycles of the reset on the live line, 1111 expected", sym_lock, LOCK_WAIT_CYCLES));
    end else begin
      $display("line held: every lane locked at edge %0d", edge_count);
    end
    repeat (LIVE_CYCLES) @(negedge core_clk);

    // Hold every lane at 1, which loses the lock
    held_word = '1;
    use_line = 1'b0;
    $display("line held: every lane held at 1 from edge %0d", edge_count);
    repeat (LIVE_CYCLES) @(negedge core_clk);

    // Clear the sticky bits of the loss and take the counts
    for (int lane = 0; lane < 4; lane++) begin
      u_ring.read(lane + 1, LANE_STICKY, sticky);
      $display("line held: lane %0d LANE_STICKY %h after the loss, cleared", lane, sticky);
      u_ring.write(lane + 1, LANE_STICKY, 8'h0F);
    end
    repeat (200) @(negedge core_clk);
    for (int lane = 0; lane < 4; lane++) begin
      u_ring.read(lane + 1, LANE_STICKY, sticky);
      u_ring.read_wide(lane + 1, SYMBOL_ERRORS, base_errors[lane]);
      $display("line held: lane %0d LANE_STICKY %h and SYMBOL_ERRORS %0d before the core reset", lane, sticky, base_errors[lane]);
      if ($isunknown(sticky) || sticky[2:0] != 3'b000) begin
        fail($sformatf("lane %0d LANE_STICKY %h after the clear on a held line, bits 2:0 clear expected", lane, sticky));
      end
    end

    // Reset the core alone; its counters start again from 0
    @(negedge core_clk);
    core_rst_n = 1'b0;
    watching = 1'b1;
    $display("line held: core reset alone from edge %0d for %0d cycles", edge_count, CORE_RESET_CYCLES);
    repeat (CORE_RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
    watch(WATCH_CYCLES);
    judge_lanes('{0, 0, 0, 0});
  endtask

  initial begin
    void'($value$plusargs("case=%s", run_case));
    send_line = $test$plusargs("send_line");
    case (run_case)
      "high": held_from_power_up(1'b1, 0);
      "low": held_from_power_up(1'b0, 3);
      "core_reset": held_through_core_reset();
      default: fail($sformatf("unknown case %s", run_case));
    endcase

    // Judge
    if (u_ring.failures != 0) begin
      fail($sformatf("%0d ring packets failed", u_ring.failures));
    end
    $display("line held: case %s, %0d ring packets", run_case, u_ring.packets);
    if (errors == 0) begin
      $display("LINE_HELD PASS");
    end else begin
      $display("LINE_HELD FAIL (%0d errors)", errors);
      $error("held line test failed");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(PERIOD_NS * 30000.0);
    $display("ERROR watchdog: 30000 cycles");
    $display("LINE_HELD FAIL (watchdog)");
    $error("held line test did not finish");
    $finish;
  end

endmodule
