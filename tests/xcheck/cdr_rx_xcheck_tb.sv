// Four-state reset check of cdr_rx
`timescale 1ns/1ps

module cdr_rx_xcheck_tb;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n;
  logic ring_rst_n;
  logic [47:0] sample [4];
  logic [71:0] link_sym;
  logic [7:0] link_valid;
  logic [3:0] link_err;
  logic [7:0] ring_data_in;
  logic ring_frame_in;
  logic [7:0] ring_data_out;
  logic ring_frame_out;
  logic [4:0] scan_out;
  int errors = 0;
  int checked = 0;

  always #3.75 core_clk = ~core_clk;
  always #20 ring_clk = ~ring_clk;

  cdr_rx dut (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .core_rst_n(core_rst_n),
    .ring_rst_n(ring_rst_n),
    .sample_l0(sample[0]),
    .sample_l1(sample[1]),
    .sample_l2(sample[2]),
    .sample_l3(sample[3]),
    .link_sym(link_sym),
    .link_valid(link_valid),
    .link_err(link_err),
    .ring_data_in(ring_data_in),
    .ring_frame_in(ring_frame_in),
    .ring_data_out(ring_data_out),
    .ring_frame_out(ring_frame_out),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(5'b0),
    .scan_out(scan_out)
  );

  // Drive random samples, so that the loop and the aligner move
  always @(posedge core_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      sample[lane] <= {$urandom, $urandom} ;
    end
  end

  // Check control outputs once both resets have been released
  task automatic check_outputs(string where);
    checked++;
    if ($isunknown(link_valid) || $isunknown(link_err)) begin
      errors++;
      $display("XCHECK FAIL %s: link_valid=%b link_err=%b at %0t", where, link_valid, link_err, $time);
    end
    if ($isunknown(ring_frame_out) || $isunknown(ring_data_out)) begin
      errors++;
      $display("XCHECK FAIL %s: ring_frame_out=%b ring_data_out=%h at %0t", where, ring_frame_out, ring_data_out, $time);
    end
    if ($isunknown(scan_out)) begin
      errors++;
      $display("XCHECK FAIL %s: scan_out=%b at %0t", where, scan_out, $time);
    end
  endtask

  // Send one ring packet and return word 3 as it comes back
  task automatic ring_access(input bit write, input logic [2:0] node, input logic [7:0] address,
                             input logic [7:0] data, output logic [7:0] read_data);
    logic [7:0] words [4];
    words[0] = {write, 4'b0, node};
    words[1] = address;
    words[2] = data;
    words[3] = 8'h00;
    for (int word = 0; word < 4; word++) begin
      @(negedge ring_clk);
      ring_frame_in = (word == 0);
      ring_data_in = words[word];
    end
    @(negedge ring_clk);
    ring_frame_in = 1'b0;
    ring_data_in = 8'h00;
    read_data = 8'hxx;
    for (int wait_cycles = 0; wait_cycles < 40; wait_cycles++) begin
      @(posedge ring_clk);
      if (ring_frame_out === 1'b1) begin
        repeat (3) @(posedge ring_clk);
        read_data = ring_data_out;
        break;
      end
    end
  endtask

  initial begin
    logic [7:0] value;
    ring_data_in = 8'hxx;
    ring_frame_in = 1'bx;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;

    // Hold both resets for their minimum length from an unknown state
    $display("XCHECK: resets low for 8 cycles of each clock");
    repeat (8) @(posedge ring_clk);
    ring_data_in = 8'h00;
    ring_frame_in = 1'b0;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;

    // Let the synchronizers and distribution stages settle
    repeat (8) @(posedge ring_clk);
    $display("XCHECK: checking outputs for 2000 core cycles");
    repeat (2000) begin
      @(posedge core_clk);
      #1 check_outputs("after reset");
    end

    // Read back every lane counter and status as the first accesses
    $display("XCHECK: reading lane and top registers");
    for (int node = 0; node < 5; node++) begin
      for (int address = 0; address < 22; address++) begin
        ring_access(1'b0, node[2:0], address[7:0], 8'h00, value);
        if ($isunknown(value)) begin
          errors++;
          $display("XCHECK FAIL register node %0d address 0x%02h reads %b", node, address, value);
        end
      end
    end

    if (errors == 0 && checked > 0) begin
      $display("XCHECK PASS: %0d output checks, no unknown value", checked);
    end else begin
      $error("XCHECK FAIL: %0d unknown values", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #5ms;
    $error("XCHECK FAIL: watchdog");
    $finish;
  end

endmodule
