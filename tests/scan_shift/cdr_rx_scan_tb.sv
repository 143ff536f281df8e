// Scan shift bench of the top netlist
`timescale 1ns/1ps

module cdr_rx_scan_tb;

  logic shift_clock = 1'b0;
  logic scan_en;
  logic [4:0] scan_in;
  logic [4:0] scan_out;
  logic [71:0] link_sym;
  logic [7:0] link_valid;
  logic [3:0] link_err;
  logic [7:0] ring_data_out;
  logic ring_frame_out;

  // Run both clock ports from the 25 MHz shift clock
  always #20 shift_clock = ~shift_clock;

  cdr_rx dut (
    .core_clk(shift_clock),
    .ring_clk(shift_clock),
    .core_rst_n(1'b1),
    .ring_rst_n(1'b1),
    .sample_l0(48'h0),
    .sample_l1(48'h0),
    .sample_l2(48'h0),
    .sample_l3(48'h0),
    .link_sym(link_sym),
    .link_valid(link_valid),
    .link_err(link_err),
    .ring_data_in(8'h00),
    .ring_frame_in(1'b0),
    .ring_data_out(ring_data_out),
    .ring_frame_out(ring_frame_out),
    .scan_en(scan_en),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  scan_shift_check #(.CHAINS(5)) check (
    .shift_clock(shift_clock),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Watchdog
  initial begin
    #2ms;
    $error("SCANSHIFT FAIL: watchdog");
    $finish;
  end

endmodule
