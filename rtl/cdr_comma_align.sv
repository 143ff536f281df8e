// Comma alignment

module cdr_comma_align (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [29:0] window,
  input  logic [1:0]  chunk_valid,
  input  logic        last_valid,
  input  logic [1:0]  decoded_valid,
  input  logic [1:0]  decoded_code_error,
  output logic [19:0] codes,
  output logic [1:0]  code_valid,
  output logic [1:0]  code_resync,
  output logic        comma_lock,
  output logic        lock_lost
);

  localparam logic [4:0] ERROR_LIMIT = 5'd16;

  // Offsets are one-hot: bit o set means a code starts o bits into a chunk.
  logic [9:0] offset_q;
  logic       candidate_valid_q;
  logic [9:0] candidate_q;
  logic [4:0] error_run_q;

  logic       locked;
  logic [9:0] offset;
  logic       candidate_valid;
  logic [9:0] candidate;
  logic [4:0] error_run;
  logic       dropped;
  logic       moved;
  logic [9:0] hits [2];
  logic [9:0] first_hit;
  logic [9:0] slot_code [2];
  logic [1:0] slot_valid;
  logic [1:0] slot_start;

  // Count consecutive code errors
  // The limit is checked after each slot, because a valid code in slot 1 clears the run that slot 0 ended.
  always_comb begin
    error_run = error_run_q;
    dropped = 1'b0;
    for (int k = 0; k < 2; k++) begin
      if (decoded_valid[k]) begin
        if (decoded_code_error[k]) begin
          error_run = error_run + 5'd1;
        end else begin
          error_run = '0;
        end
      end
      if (comma_lock && error_run >= ERROR_LIMIT) begin
        dropped = 1'b1;
      end
    end
  end

  // Search both code slots for commas
  // Slot 0 reads the bits of the chunk before, so it is searched only once that chunk came from the line.
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      for (int o = 0; o < 10; o++) begin
        hits[k][o] = chunk_valid[k] && (k == 1 || last_valid) && is_comma(window[10 * k + o +: 7]);
      end
    end
  end

  // Track the alignment slot by slot
  always_comb begin
    locked = comma_lock && !dropped;
    offset = offset_q;
    candidate_valid = candidate_valid_q && locked;
    candidate = candidate_q;
    moved = 1'b0;
    first_hit = '0;
    slot_start = '0;
    for (int k = 0; k < 2; k++) begin
      first_hit = hits[k] & (~hits[k] + 10'd1);
      if (|hits[k]) begin
        if (!locked) begin
          locked = 1'b1;
          offset = first_hit;
          candidate_valid = 1'b0;
          slot_start[k] = 1'b1;
        end else if (|(hits[k] & offset)) begin
          candidate_valid = 1'b0;
        end else if (candidate_valid && |(first_hit & candidate)) begin
          offset = first_hit;
          candidate_valid = 1'b0;
          moved = 1'b1;
          slot_start[k] = 1'b1;
        end else begin
          candidate_valid = 1'b1;
          candidate = first_hit;
        end
      end
      slot_valid[k] = locked && chunk_valid[k];
      for (int b = 0; b < 10; b++) begin
        slot_code[k][b] = |(offset & window[10 * k + b +: 10]);
      end
    end
  end

  // Stage 4 codes and alignment state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      comma_lock <= 1'b0;
      offset_q <= '0;
      candidate_valid_q <= 1'b0;
      candidate_q <= '0;
      error_run_q <= '0;
      codes <= '0;
      code_valid <= '0;
      code_resync <= '0;
      lock_lost <= 1'b0;
    end else begin
      comma_lock <= locked;
      offset_q <= offset;
      candidate_valid_q <= candidate_valid;
      candidate_q <= candidate;
      if (!locked || dropped || moved) begin
        error_run_q <= '0;
      end else begin
        error_run_q <= error_run;
      end
      codes[9:0] <= slot_valid[0] ? slot_code[0] : slot_code[1];
      codes[19:10] <= slot_code[1];
      code_valid <= {slot_valid[0] && slot_valid[1], slot_valid[0] || slot_valid[1]};
      code_resync[0] <= slot_valid[0] ? slot_start[0] : slot_start[1];
      code_resync[1] <= slot_valid[0] && slot_start[1];
      lock_lost <= dropped || moved;
    end
  end

  // Match abcdeif against 0011111 or 1100000, bit a first
  function automatic logic is_comma(input logic [6:0] bits);
    return bits == 7'b1111100 || bits == 7'b0000011;
  endfunction

endmodule
