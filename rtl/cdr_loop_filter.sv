// Loop filter

module cdr_loop_filter (
  input  logic              clk,
  input  logic              rst_n,
  input  logic signed [6:0] phase_error,
  input  logic [4:0]        prop_shift,
  input  logic [4:0]        freq_shift,
  input  logic [4:0]        ramp_shift,
  input  logic              loop_freeze,
  output logic [17:0]       phase,
  output logic [23:0]       frequency,
  output logic              wrap_up,
  output logic              wrap_down
);

  localparam logic signed [23:0] LARGEST = 24'sh7fffff;
  localparam logic signed [23:0] SMALLEST = -24'sh800000;

  logic signed [23:0] ramp_q;
  logic signed [23:0] frequency_q;
  logic [17:0]        prop_term;
  logic signed [22:0] freq_term;
  logic signed [30:0] ramp_term;
  logic signed [31:0] ramp_sum;
  logic signed [25:0] frequency_sum;
  logic signed [23:0] ramp_next;
  logic signed [23:0] frequency_next;
  logic [17:0]        step;
  logic [18:0]        phase_sum;

  // Scale the error by the gains
  assign prop_term = 18'($signed({phase_error, 16'b0}) >>> prop_shift);
  assign freq_term = $signed({phase_error, 16'b0}) >>> freq_shift;
  assign ramp_term = $signed({phase_error, 24'b0}) >>> ramp_shift;

  // Integrate the ramp
  assign ramp_sum = 32'(ramp_q) + 32'(ramp_term);

  always_comb begin
    if (ramp_sum > 32'(LARGEST)) begin
      ramp_next = LARGEST;
    end else if (ramp_sum < 32'(SMALLEST)) begin
      ramp_next = SMALLEST;
    end else begin
      ramp_next = ramp_sum[23:0];
    end
  end

  // Integrate the frequency
  assign frequency_sum = 26'(frequency_q) + 26'(freq_term) + 26'(ramp_q >>> 8);

  always_comb begin
    if (frequency_sum > 26'(LARGEST)) begin
      frequency_next = LARGEST;
    end else if (frequency_sum < 26'(SMALLEST)) begin
      frequency_next = SMALLEST;
    end else begin
      frequency_next = frequency_sum[23:0];
    end
  end

  // Advance the phase and find its wraps
  // The step is taken modulo four samples, so a wrap is read from the carry of the 18-bit sum.
  assign step = frequency_q[17:0] + (loop_freeze ? 18'd0 : prop_term);
  assign phase_sum = {1'b0, phase} + {1'b0, step};

  // Stage 4 integrators
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ramp_q <= '0;
      frequency_q <= '0;
      phase <= '0;
      wrap_up <= 1'b0;
      wrap_down <= 1'b0;
    end else begin
      if (!loop_freeze) begin
        ramp_q <= ramp_next;
        frequency_q <= frequency_next;
      end
      phase <= phase_sum[17:0];
      wrap_up <= !step[17] && phase_sum[18];
      wrap_down <= step[17] && !phase_sum[18];
    end
  end

  assign frequency = frequency_q;

endmodule
