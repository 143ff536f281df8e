// Transition vote

module cdr_transition_vote (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [47:0]       samples,
  input  logic              previous_last,
  input  logic [1:0]        pick_offset,
  output logic signed [6:0] phase_error,
  output logic              transitions
);

  logic [47:0] edges;
  logic [5:0]  class_count [4];
  logic [5:0]  count_q [4];
  logic [5:0]  early_count;
  logic [5:0]  late_count;

  // Mark transitions, sample -1 is the word before
  assign edges = samples ^ {samples[46:0], previous_last};

  // Count each class
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      class_count[c] = '0;
      for (int k = 0; k < 12; k++) begin
        class_count[c] = class_count[c] + 6'(edges[4 * k + c]);
      end
    end
  end

  // Stage 2 counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int c = 0; c < 4; c++) begin
        count_q[c] <= '0;
      end
    end else begin
      for (int c = 0; c < 4; c++) begin
        count_q[c] <= class_count[c];
      end
    end
  end

  // Select classes around the pick
  assign early_count = count_q[pick_offset + 2'd3] + count_q[pick_offset];
  assign late_count = count_q[pick_offset + 2'd1] + count_q[pick_offset + 2'd2];

  // Stage 3 error
  // A word without transitions is flagged beside its error, so that the loop filter holds its
  // integrators while the line is idle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_error <= '0;
      transitions <= 1'b0;
    end else begin
      phase_error <= $signed({1'b0, early_count}) - $signed({1'b0, late_count});
      transitions <= (count_q[0] != '0) || (count_q[1] != '0) || (count_q[2] != '0) || (count_q[3] != '0);
    end
  end

endmodule
