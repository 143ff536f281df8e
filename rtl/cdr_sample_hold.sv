// Sample hold latches

module cdr_sample_hold #(
  parameter int WIDTH = 48
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // Pass the samples while the clock is low
  // Each latch stands beside its sample pin on a short branch of the clock and closes on the rising edge,
  // far ahead of the lane's registers at the end of the tree, so the front end's next word needs only
  // the hold delay of that short branch. The latch opens half a cycle later, and the lane's registers take
  // the word at the next rising edge, as they would from the pins, with no hold delay of their own.
  for (genvar index = 0; index < WIDTH; index++) begin : g_bit
    sg13g2_dllrq_1 u_cell (
      .Q(q[index]),
      .D(d[index]),
      .GATE_N(clk),
      .RESET_B(1'b1)
    );
  end

endmodule
