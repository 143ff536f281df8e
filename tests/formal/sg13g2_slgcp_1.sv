// Clock gate model for the release proof

// This model stands in for the kit's sg13g2_slgcp_1 in the elastic buffer proof only. Yosys cannot read
// the kit's cell model, whose latch is a user-defined primitive. The model keeps the cell's name
// because rtl/cdr_clock_gate.sv instantiates it.
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  logic enable_latched;

  // Latch the enables while the clock is low
  always_latch begin
    if (!CLK) begin
      enable_latched <= GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
