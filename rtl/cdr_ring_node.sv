// Register ring node

module cdr_ring_node (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [2:0] node,
  input  logic [7:0] data_in,
  input  logic       frame_in,
  output logic [7:0] data_out,
  output logic       frame_out,
  output logic       reg_write,
  output logic       reg_read,
  output logic [7:0] reg_addr,
  output logic [7:0] reg_wdata,
  input  logic [7:0] reg_rdata
);

  logic       match;
  logic       is_write;
  logic       at_word1;
  logic       at_word2;
  logic       at_word3;
  logic       replace;

  // Decode word 0
  assign match = frame_in & (data_in[6:3] == 4'd0) & (data_in[2:0] == node);

  // Track the words of a packet to this node
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      is_write <= 1'b0;
      at_word1 <= 1'b0;
      at_word2 <= 1'b0;
      at_word3 <= 1'b0;
      reg_addr <= 8'd0;
    end else begin
      if (frame_in) begin
        is_write <= data_in[7];
      end
      at_word1 <= match;
      at_word2 <= at_word1 & ~frame_in;
      at_word3 <= at_word2 & ~frame_in;
      if (at_word1 & ~frame_in) begin
        reg_addr <= data_in;
      end
    end
  end

  // Strobe the register access with word 2
  assign reg_write = at_word2 & ~frame_in & is_write;
  assign reg_read = at_word2 & ~frame_in & ~is_write;
  assign reg_wdata = data_in;

  // Replace word 3 and pass the rest
  assign replace = at_word3 & ~frame_in;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_out <= 8'd0;
      frame_out <= 1'b0;
    end else begin
      data_out <= replace ? reg_rdata : data_in;
      frame_out <= frame_in;
    end
  end

endmodule
