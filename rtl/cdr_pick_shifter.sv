// Pick shifter and phase select replicas

module cdr_pick_shifter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [23:0] samples,
  input  logic [27:0] previous_late,
  input  logic [1:0]  phase_offset,
  input  logic        wrap_up,
  input  logic        wrap_down,
  output logic [12:0] picked_bits,
  output logic [3:0]  picked_count,
  output logic [1:0]  picked_offset
);

  localparam int REPLICAS = 4;
  localparam logic [11:0] SELECT_RESET = 12'h010;

  // Select position o is the sample offset plus 4, plus 4 more after an upward wrap and 4 less after
  // a downward one. Output bit j is window[o + 4j], where window[0] is sample 20 of the word before,
  // so the picks run from the middle of the word before to the middle of the current word.
  (* keep *) logic [11:0] select_q [REPLICAS];
  logic [3:0]  position;
  logic [11:0] select_next;
  logic [59:0] window;
  logic [12:0] bits_next;
  logic [3:0]  head_position;

  // Decode the new select
  always_comb begin
    if (wrap_up) begin
      position = {2'b10, phase_offset};
    end else if (wrap_down) begin
      position = {2'b00, phase_offset};
    end else begin
      position = {2'b01, phase_offset};
    end
  end

  assign select_next = 12'(1) << position;

  // Stage 5 replicas
  // The four copies are kept apart on purpose, each drives the mux of one quarter of the bits.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int r = 0; r < REPLICAS; r++) begin
        select_q[r] <= SELECT_RESET;
      end
    end else begin
      for (int r = 0; r < REPLICAS; r++) begin
        select_q[r] <= select_next;
      end
    end
  end

  // Pick every fourth sample
  assign window = {8'b0, samples, previous_late};

  always_comb begin
    for (int j = 0; j < 13; j++) begin
      bits_next[j] = 1'b0;
      for (int o = 0; o < 12; o++) begin
        bits_next[j] = bits_next[j] | (select_q[replica_of(j)][o] & window[o + 4 * j]);
      end
    end
  end

  // Stage 2 result
  always_comb begin
    head_position = '0;
    for (int o = 0; o < 12; o++) begin
      head_position = head_position | (select_q[0][o] ? 4'(o) : 4'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      picked_bits <= '0;
      picked_count <= '0;
      picked_offset <= '0;
    end else begin
      picked_bits <= bits_next;
      case (head_position[3:2])
        2'd0: picked_count <= 4'd13;
        2'd2: picked_count <= 4'd11;
        default: picked_count <= 4'd12;
      endcase
      picked_offset <= head_position[1:0];
    end
  end

  // Map output bits to replicas
  function automatic int replica_of(input int bit_index);
    if (bit_index < 4) begin
      return 0;
    end else if (bit_index < 7) begin
      return 1;
    end else if (bit_index < 10) begin
      return 2;
    end
    return 3;
  endfunction

endmodule
