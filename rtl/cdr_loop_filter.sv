// Loop filter

module cdr_loop_filter
  import cdr_loop_gain_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic signed [6:0] phase_error,
  input  logic              transitions,
  input  logic [11:0]       prop_select,
  input  logic [11:0]       freq_select,
  input  logic [11:0]       ramp_select,
  input  logic              loop_freeze,
  output logic [17:0]       phase,
  output logic [23:0]       frequency,
  output logic              wrap_up,
  output logic              wrap_down,
  output logic              idle_restart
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
  // Each gain is a right shift held as two one-hot selects, bits 7:0 for the shift's three low bits and
  // bits 11:8 for its two high bits, decoded when the configuration lands. The shift then takes two
  // levels of AND-OR gates in place of five of multiplexers on the integrators' paths.
  logic signed [30:0] prop_scaled;
  logic signed [30:0] freq_scaled;

  assign prop_scaled = scaled({phase_error, 24'b0}, prop_select);
  assign freq_scaled = scaled({phase_error, 24'b0}, freq_select);
  assign prop_term = 18'(prop_scaled >>> 8);
  assign freq_term = 23'(freq_scaled >>> 8);
  assign ramp_term = scaled({phase_error, 24'b0}, ramp_select);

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

  // Count the words without transitions
  // After 256 of them the loop restarts from the centre of the accepted line rates (-2,500 ppm) with
  // no ramp, so that a long loss, or a loss during acquisition, is never followed by a pull-in from a
  // frequency or ramp that the line has left.
  localparam logic [8:0] IDLE_RESTART = 9'd256;
  localparam logic signed [23:0] FREQUENCY_CENTRE = 24'sd7884;

  logic [8:0] idle_words;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_words <= '0;
    end else if (transitions) begin
      idle_words <= '0;
    end else if (idle_words != IDLE_RESTART) begin
      idle_words <= idle_words + 9'd1;
    end
  end

  // Report the restart in every word that restarts the loop
  // The count stops at 256, so its top bit alone marks those words.
  assign idle_restart = idle_words[8];

  // Stage 4 integrators
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ramp_q <= '0;
      frequency_q <= '0;
      phase <= '0;
      wrap_up <= 1'b0;
      wrap_down <= 1'b0;
    end else begin
      if (idle_words == IDLE_RESTART) begin
        ramp_q <= '0;
        frequency_q <= FREQUENCY_CENTRE;
      end else if (!loop_freeze && transitions) begin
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
