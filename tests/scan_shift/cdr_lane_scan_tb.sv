// Scan shift bench of the lane netlist
`timescale 1ns/1ps

module cdr_lane_scan_tb;

  logic shift_clock = 1'b0;
  logic scan_en;
  logic [4:0] scan_in;
  logic [4:0] scan_out;
  logic [15:0] sym_data;
  logic [1:0] sym_k;
  logic [1:0] sym_err;
  logic [1:0] sym_valid;
  logic [1:0] sym_marker;
  logic sym_lock;
  logic [7:0] ring_data_out;
  logic ring_frame_out;

  // Run both clock ports from the 25 MHz shift clock
  always #20 shift_clock = ~shift_clock;

  cdr_lane dut (
    .core_clk(shift_clock),
    .ring_clk(shift_clock),
    .core_rst_n(1'b1),
    .ring_rst_n(1'b1),
    .sample_in(48'h0),
    .sym_data(sym_data),
    .sym_k(sym_k),
    .sym_err(sym_err),
    .sym_valid(sym_valid),
    .sym_marker(sym_marker),
    .sym_lock(sym_lock),
    .ring_data_in(8'h00),
    .ring_frame_in(1'b0),
    .ring_data_out(ring_data_out),
    .ring_frame_out(ring_frame_out),
    .scan_en(scan_en),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .lane_id(2'd0)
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
