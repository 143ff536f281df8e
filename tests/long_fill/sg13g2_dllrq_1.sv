// Low-transparent latch model for the long fill run

module sg13g2_dllrq_1 (
  output logic Q,
  input  logic D,
  input  logic GATE_N,
  input  logic RESET_B
);

  // Follow D while the gate is low
  // The lane's flops take Q at the rising edge, where the latch closes, so the order of the two within a
  // time step does not matter.
  always_latch begin
    if (!RESET_B) begin
      Q = 1'b0;
    end else if (!GATE_N) begin
      Q = D;
    end
  end

endmodule
