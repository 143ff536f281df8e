// Test-enabled clock gate

module cdr_clock_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic scan_en,
  output logic gclk
);

  logic gate_open;

  // Hold the gate open during reset so that gated registers see it
  assign gate_open = enable | ~rst_n;

  sg13g2_slgcp_1 u_cell (
    .GCLK(gclk),
    .GATE(gate_open),
    .CLK(clk),
    .SCE(scan_en)
  );

endmodule
