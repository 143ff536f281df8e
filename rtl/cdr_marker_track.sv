// Marker tracker

module cdr_marker_track (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        comma_lock,
  input  logic        comma_lost,
  input  logic [1:0]  symbol_valid,
  input  logic [15:0] symbol_data,
  input  logic [1:0]  symbol_control,
  input  logic [1:0]  symbol_error,
  output logic [1:0]  marker,
  output logic        marker_lock,
  output logic        marker_miss
);

  localparam logic [7:0] K28_0 = 8'h1c;
  localparam logic [7:0] K28_3 = 8'h7c;
  localparam logic [8:0] LAST_POSITION = 9'd511;

  logic [8:0] position_q;
  logic       missed_q;
  logic       after_skip_q;

  logic [1:0] skip_seen;
  logic [1:0] marker_seen;
  logic       locked;
  logic [8:0] position;
  logic       missed;
  logic       after_skip;
  logic       miss;
  logic [1:0] flag;

  // Classify the decoded symbols
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      skip_seen[k] = symbol_control[k] && !symbol_error[k] && symbol_data[8 * k +: 8] == K28_0;
      marker_seen[k] = symbol_control[k] && !symbol_error[k] && symbol_data[8 * k +: 8] == K28_3;
    end
  end

  // Count symbols from the last marker slot
  always_comb begin
    locked = marker_lock && comma_lock && !comma_lost;
    position = position_q;
    missed = missed_q;
    after_skip = after_skip_q && !comma_lost;
    miss = 1'b0;
    flag = '0;
    for (int k = 0; k < 2; k++) begin
      if (symbol_valid[k]) begin
        if (locked) begin
          if (position == LAST_POSITION) begin
            flag[k] = 1'b1;
            position = '0;
            if (marker_seen[k]) begin
              missed = 1'b0;
            end else begin
              miss = 1'b1;
              locked = !missed;
              missed = !missed;
            end
          end else begin
            position = position + 9'd1;
          end
        end else if (marker_seen[k] && after_skip) begin
          flag[k] = 1'b1;
          locked = 1'b1;
          position = '0;
          missed = 1'b0;
        end
        after_skip = skip_seen[k];
      end
    end
  end

  // Stage 5 flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position_q <= '0;
      missed_q <= 1'b0;
      after_skip_q <= 1'b0;
      marker <= '0;
      marker_lock <= 1'b0;
      marker_miss <= 1'b0;
    end else begin
      position_q <= position;
      missed_q <= missed && locked;
      after_skip_q <= after_skip;
      marker <= flag;
      marker_lock <= locked;
      marker_miss <= miss;
    end
  end

endmodule
