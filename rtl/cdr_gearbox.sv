// Gearbox

module cdr_gearbox (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [12:0] picked_bits,
  input  logic [3:0]  picked_count,
  output logic [29:0] window,
  output logic [1:0]  chunk_valid,
  output logic        last_valid
);

  // Bits above the held count are always 0, so new bits are joined by an OR.
  logic [8:0]  hold_q;
  logic [3:0]  hold_count_q;
  logic [21:0] joined;
  logic [4:0]  total;
  logic [1:0]  chunks;
  logic [8:0]  hold_next;
  logic [3:0]  hold_count_next;
  logic [9:0]  last_chunk;

  // Append the picked bits
  assign joined = {13'b0, hold_q} | ({9'b0, picked_bits} << hold_count_q);
  assign total = 5'(hold_count_q) + 5'(picked_count);

  // Cut 10-bit chunks
  always_comb begin
    if (total >= 5'd20) begin
      chunks = 2'd2;
      hold_next = {7'b0, joined[21:20]};
      hold_count_next = 4'(total - 5'd20);
    end else if (total >= 5'd10) begin
      chunks = 2'd1;
      hold_next = joined[18:10];
      hold_count_next = 4'(total - 5'd10);
    end else begin
      chunks = 2'd0;
      hold_next = joined[8:0];
      hold_count_next = total[3:0];
    end
  end

  // Keep the newest chunk below the next ones
  // The bits below the first chunk after a reset are the reset value, not the line, and last_valid
  // says when window[9:0] holds a chunk of the line.
  // The chunk count is held as a thermometer, bit k set when chunk k holds a code, because the comma
  // aligner's slots read it at the start of their longest paths.
  always_comb begin
    case (chunk_valid)
      2'b11: last_chunk = window[29:20];
      2'b01: last_chunk = window[19:10];
      default: last_chunk = window[9:0];
    endcase
  end

  // Stage 3 accumulator
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_q <= '0;
      hold_count_q <= '0;
      window <= '0;
      chunk_valid <= '0;
      last_valid <= 1'b0;
    end else begin
      hold_q <= hold_next;
      hold_count_q <= hold_count_next;
      window <= {joined[19:0], last_chunk};
      chunk_valid <= {chunks == 2'd2, chunks != 2'd0};
      last_valid <= last_valid | chunk_valid[0];
    end
  end

endmodule
