// 8b/10b line coder for the lane tests

`timescale 1ns / 1ps

package line_coder_pkg;

  // Tables are written abcdei and fghj, bit a leftmost
  function automatic logic [5:0] six_at_negative(input int x);
    case (x)
      0: return 6'b100111;
      1: return 6'b011101;
      2: return 6'b101101;
      3: return 6'b110001;
      4: return 6'b110101;
      5: return 6'b101001;
      6: return 6'b011001;
      7: return 6'b111000;
      8: return 6'b111001;
      9: return 6'b100101;
      10: return 6'b010101;
      11: return 6'b110100;
      12: return 6'b001101;
      13: return 6'b101100;
      14: return 6'b011100;
      15: return 6'b010111;
      16: return 6'b011011;
      17: return 6'b100011;
      18: return 6'b010011;
      19: return 6'b110010;
      20: return 6'b001011;
      21: return 6'b101010;
      22: return 6'b011010;
      23: return 6'b111010;
      24: return 6'b110011;
      25: return 6'b100110;
      26: return 6'b010110;
      27: return 6'b110110;
      28: return 6'b001110;
      29: return 6'b101110;
      30: return 6'b011110;
      default: return 6'b101011;
    endcase
  endfunction

  function automatic logic [3:0] data_four_at_negative(input int y, input bit alternate);
    case (y)
      0: return 4'b1011;
      1: return 4'b1001;
      2: return 4'b0101;
      3: return 4'b1100;
      4: return 4'b1101;
      5: return 4'b1010;
      6: return 4'b0110;
      default: return alternate ? 4'b0111 : 4'b1110;
    endcase
  endfunction

  function automatic logic [3:0] k28_four_at_negative(input int y);
    case (y)
      0: return 4'b1011;
      1: return 4'b0110;
      2: return 4'b1010;
      3: return 4'b1100;
      4: return 4'b1101;
      5: return 4'b0101;
      6: return 4'b1001;
      default: return 4'b0111;
    endcase
  endfunction

  function automatic int ones(input logic [5:0] bits);
    int count;
    count = 0;
    for (int b = 0; b < 6; b++) begin
      count += int'(bits[b]);
    end
    return count;
  endfunction

  // Check that a symbol exists: all data, K28.0 to K28.7, K23.7, K27.7, K29.7 and K30.7
  function automatic bit is_symbol(input logic [8:0] symbol);
    int x;
    int y;
    x = int'(symbol[4:0]);
    y = int'(symbol[7:5]);
    return !symbol[8] || x == 28 || (y == 7 && (x == 23 || x == 27 || x == 29 || x == 30));
  endfunction

  // Encode a symbol (K in bit 8) at a running disparity, line bit a in bit 0
  function automatic logic [10:0] encode(input logic [8:0] symbol, input bit start);
    logic [5:0] six;
    logic [3:0] four;
    logic [9:0] line;
    bit         k;
    int         x;
    int         y;
    bit         middle;
    bit         alternate;
    bit         finish;
    k = symbol[8];
    x = int'(symbol[4:0]);
    y = int'(symbol[7:5]);
    if (k && x == 28) begin
      six = start ? 6'b110000 : 6'b001111;
    end else begin
      six = six_at_negative(x);
      if (start && (ones(six) != 3 || x == 7)) begin
        six = ~six;
      end
    end
    middle = (ones(six) == 3) ? start : (ones(six) > 3);
    if (k && x == 28) begin
      four = k28_four_at_negative(y);
      if (middle) begin
        four = ~four;
      end
    end else begin
      alternate = y == 7 && (k || (!middle && (x == 17 || x == 18 || x == 20)) || (middle && (x == 11 || x == 13 || x == 14)));
      four = data_four_at_negative(y, alternate);
      if (middle && (ones({2'b00, four}) != 2 || y == 3)) begin
        four = ~four;
      end
    end
    finish = (ones({2'b00, four}) == 2) ? middle : (ones({2'b00, four}) > 2);
    for (int b = 0; b < 6; b++) begin
      line[b] = six[5 - b];
    end
    for (int b = 0; b < 4; b++) begin
      line[6 + b] = four[3 - b];
    end
    return {finish, line};
  endfunction

endpackage
