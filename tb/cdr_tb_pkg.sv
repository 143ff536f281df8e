// Testbench line code and constants
`timescale 1ns/1ps
package cdr_tb_pkg;

  localparam longint FRAME = 512;
  localparam longint HISTORY = 4096;

  // Acquisition bounds in core cycles, from a reset and from a lane's return after a loss
  localparam int ACQUIRE_FROM_RESET = 3600;
  localparam int ACQUIRE_AFTER_LOSS = 2400;

  // Three marker intervals that one corrupted sequence number can add, taking the bounds to 4,900 and 3,700
  localparam int ACQUIRE_CORRUPTED = 1300;

  // symbols as {K, data}
  localparam logic [8:0] SYM_K28_0 = 9'h11C;
  localparam logic [8:0] SYM_K28_3 = 9'h17C;
  localparam logic [8:0] SYM_K28_5 = 9'h1BC;
  localparam logic [8:0] SYM_K23_7 = 9'h1F7;
  localparam logic [8:0] SYM_K27_7 = 9'h1FB;
  localparam logic [8:0] SYM_K29_7 = 9'h1FD;
  localparam logic [8:0] SYM_K30_7 = 9'h1FE;

  // register addresses, lane nodes
  localparam int LANE_ID = 8'h00;
  localparam int LOOP_CONTROL = 8'h01;
  localparam int PROP_SHIFT = 8'h02;
  localparam int FREQ_SHIFT = 8'h03;
  localparam int RAMP_SHIFT = 8'h04;
  localparam int EB_LOW = 8'h05;
  localparam int EB_HIGH = 8'h06;
  localparam int LANE_STATUS = 8'h07;
  localparam int LANE_STICKY = 8'h08;
  localparam int SYMBOL_ERRORS = 8'h09;
  localparam int SKIP_ADDED = 8'h0B;
  localparam int SKIP_REMOVED = 8'h0C;
  localparam int MARKER_MISSES = 8'h0D;
  localparam int EB_FILL = 8'h0E;
  localparam int PHASE = 8'h10;
  localparam int FREQUENCY = 8'h13;

  // register addresses, top node
  localparam int TOP_ID = 8'h00;
  localparam int ALIGN_CONTROL = 8'h01;
  localparam int LANE_MAP = 8'h02;
  localparam int ALIGN_STATUS = 8'h03;
  localparam int TOP_STICKY = 8'h04;
  localparam int FILL_OVER = 8'h05;
  localparam int FILL_LIMIT = 8'h06;
  localparam int SKEW_L0 = 8'h08;
  localparam int MISSING_MARKERS_L0 = 8'h10;
  localparam int BAD_INTERVALS = 8'h14;
  localparam int ALIGN_STARTS = 8'h15;

  // Step a 32-bit xorshift generator
  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // 5b/6b sub-block for a negative running disparity, bit a first (MSB)
  function automatic logic [5:0] table_6b(input logic [4:0] x);
    case (x)
      5'd0: return 6'b100111;
      5'd1: return 6'b011101;
      5'd2: return 6'b101101;
      5'd3: return 6'b110001;
      5'd4: return 6'b110101;
      5'd5: return 6'b101001;
      5'd6: return 6'b011001;
      5'd7: return 6'b111000;
      5'd8: return 6'b111001;
      5'd9: return 6'b100101;
      5'd10: return 6'b010101;
      5'd11: return 6'b110100;
      5'd12: return 6'b001101;
      5'd13: return 6'b101100;
      5'd14: return 6'b011100;
      5'd15: return 6'b010111;
      5'd16: return 6'b011011;
      5'd17: return 6'b100011;
      5'd18: return 6'b010011;
      5'd19: return 6'b110010;
      5'd20: return 6'b001011;
      5'd21: return 6'b101010;
      5'd22: return 6'b011010;
      5'd23: return 6'b111010;
      5'd24: return 6'b110011;
      5'd25: return 6'b100110;
      5'd26: return 6'b010110;
      5'd27: return 6'b110110;
      5'd28: return 6'b001110;
      5'd29: return 6'b101110;
      5'd30: return 6'b011110;
      default: return 6'b101011;
    endcase
  endfunction

  // 3b/4b sub-block of data for a negative disparity, bit f first (MSB)
  function automatic logic [3:0] table_4b(input logic [2:0] y, input logic alternate);
    case (y)
      3'd0: return 4'b1011;
      3'd1: return 4'b1001;
      3'd2: return 4'b0101;
      3'd3: return 4'b1100;
      3'd4: return 4'b1101;
      3'd5: return 4'b1010;
      3'd6: return 4'b0110;
      default: return alternate ? 4'b0111 : 4'b1110;
    endcase
  endfunction

  // 3b/4b sub-block of control codes for a negative disparity
  function automatic logic [3:0] table_4b_k(input logic [2:0] y);
    case (y)
      3'd0: return 4'b1011;
      3'd1: return 4'b0110;
      3'd2: return 4'b1010;
      3'd3: return 4'b1100;
      3'd4: return 4'b1101;
      3'd5: return 4'b0101;
      3'd6: return 4'b1001;
      default: return 4'b0111;
    endcase
  endfunction

  function automatic int ones(input logic [9:0] bits);
    int count;
    count = 0;
    for (int i = 0; i < 10; i++) begin
      count += int'(bits[i]);
    end
    return count;
  endfunction

  // Tell whether a symbol is a legal control code
  function automatic bit is_control(input logic [7:0] data);
    if (data[4:0] == 5'd28) begin
      return 1'b1;
    end
    return data[7:5] == 3'd7 && (data[4:0] == 5'd23 || data[4:0] == 5'd27 || data[4:0] == 5'd29 || data[4:0] == 5'd30);
  endfunction

  // Encode one symbol; rd is 1 for a positive running disparity
  function automatic logic [9:0] encode(input logic [8:0] symbol, input logic rd, output logic rd_out);
    logic [4:0] x;
    logic [2:0] y;
    logic [5:0] six;
    logic [3:0] four;
    logic rd_mid;
    logic alternate;
    int weight;

    x = symbol[4:0];
    y = symbol[7:5];

    // 6b part
    six = (symbol[8] && x == 5'd28) ? 6'b001111 : table_6b(x);
    weight = ones({4'b0, six});
    if (rd && (weight != 3 || six == 6'b111000)) begin
      six = ~six;
    end
    rd_mid = (weight != 3) ? ~rd : rd;

    // 4b part
    if (symbol[8]) begin
      four = table_4b_k(y);
    end else begin
      alternate = y == 3'd7 && ((!rd_mid && (x == 5'd17 || x == 5'd18 || x == 5'd20)) || (rd_mid && (x == 5'd11 || x == 5'd13 || x == 5'd14)));
      four = table_4b(y, alternate);
    end
    weight = ones({6'b0, four});
    if (rd_mid && (weight != 2 || four == 4'b1100 || symbol[8])) begin
      four = ~four;
    end
    rd_out = (weight != 2) ? ~rd_mid : rd_mid;
    return {six, four};
  endfunction

  // Decode a code by search; valid is 0 for a code error, wrong_rd for a disparity error
  function automatic logic [8:0] decode(input logic [9:0] code, input logic rd, output bit valid, output bit wrong_rd, output logic rd_out);
    logic [9:0] candidate;
    logic candidate_rd;
    valid = 1'b0;
    wrong_rd = 1'b0;
    rd_out = rd;
    for (int side = 0; side < 2; side++) begin
      for (int value = 0; value < 512; value++) begin
        if (value[8] && !is_control(value[7:0])) begin
          continue;
        end
        candidate = encode(value[8:0], rd ^ side[0], candidate_rd);
        if (candidate == code) begin
          valid = 1'b1;
          wrong_rd = side[0];
          rd_out = candidate_rd;
          return value[8:0];
        end
      end
    end
    return 9'h000;
  endfunction

  // Running disparity after a 6b or 4b sub-block by the usual rules
  function automatic logic block_disparity(input logic [5:0] bits, input int width, input logic rd);
    int count;
    count = ones({4'b0, bits});
    if (width == 6) begin
      if (count > 3 || bits == 6'b000111) begin
        return 1'b1;
      end
      if (count < 3 || bits == 6'b111000) begin
        return 1'b0;
      end
      return rd;
    end
    if (count > 2 || bits[3:0] == 4'b0011) begin
      return 1'b1;
    end
    if (count < 2 || bits[3:0] == 4'b1100) begin
      return 1'b0;
    end
    return rd;
  endfunction

  // Find the nearest invalid code with the same disparity after each sub-block and no comma
  function automatic logic [9:0] damage(input logic [9:0] code, input logic rd);
    logic [9:0] candidate;
    logic mid;
    logic last;
    bit valid;
    bit wrong_rd;
    logic rd_out;
    logic [8:0] unused;
    mid = block_disparity(code[9:4], 6, rd);
    last = block_disparity({2'b00, code[3:0]}, 4, mid);
    for (int distance = 1; distance <= 4; distance++) begin
      for (int value = 0; value < 1024; value++) begin
        candidate = 10'(value);
        if (ones(candidate ^ code) != distance || candidate[9:3] == 7'b0011111 || candidate[9:3] == 7'b1100000) begin
          continue;
        end
        if (block_disparity(candidate[9:4], 6, rd) != mid || block_disparity({2'b00, candidate[3:0]}, 4, mid) != last) begin
          continue;
        end
        unused = decode(candidate, rd, valid, wrong_rd, rd_out);
        if (!valid) begin
          return candidate;
        end
      end
    end
    return code;
  endfunction

  // Tell whether two codes leave the same disparity after each sub-block
  function automatic bit same_disparity(input logic [9:0] code, input logic [9:0] other, input logic rd);
    logic mid;
    mid = block_disparity(code[9:4], 6, rd);
    return block_disparity(other[9:4], 6, rd) == mid && block_disparity({2'b00, other[3:0]}, 4, mid) == block_disparity({2'b00, code[3:0]}, 4, mid);
  endfunction

  // Find the nearest valid code of another data symbol that is only valid at the other disparity
  function automatic logic [9:0] misread(input logic [9:0] code, input logic rd, input logic [8:0] symbol, output logic [8:0] value);
    logic [9:0] candidate;
    logic [8:0] decoded;
    bit valid;
    bit wrong_rd;
    logic rd_out;
    value = symbol;
    for (int distance = 1; distance <= 4; distance++) begin
      for (int word = 0; word < 1024; word++) begin
        candidate = 10'(word);
        if (ones(candidate ^ code) != distance || candidate[9:3] == 7'b0011111 || candidate[9:3] == 7'b1100000) begin
          continue;
        end
        if (!same_disparity(code, candidate, rd)) begin
          continue;
        end
        decoded = decode(candidate, rd, valid, wrong_rd, rd_out);
        if (valid && wrong_rd && !decoded[8] && decoded != symbol) begin
          value = decoded;
          return candidate;
        end
      end
    end
    return code;
  endfunction

endpackage
