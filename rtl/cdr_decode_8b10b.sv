// 8b/10b decoder

module cdr_decode_8b10b (
  input  logic [9:0] code,
  input  logic       disparity_in,
  output logic [7:0] data,
  output logic       control,
  output logic       code_error,
  output logic       disparity_error,
  output logic       disparity_out
);

  // Sub-blocks are written as on the line, bit a (code[0]) leftmost.
  logic [5:0] six;
  logic [3:0] four;
  logic [4:0] x;
  logic       six_negative;
  logic       six_positive;
  logic       k28;
  logic [2:0] y;
  logic       four_negative;
  logic       four_positive;
  logic       primary7;
  logic       alternate7;
  logic [2:0] six_ones;
  logic [2:0] four_ones;
  logic       six_neutral;
  logic       alternate_at_negative;
  logic       alternate_at_positive;
  logic       control7;
  logic       valid_at_negative;
  logic       valid_at_positive;

  assign six = {code[0], code[1], code[2], code[3], code[4], code[5]};
  assign four = {code[6], code[7], code[8], code[9]};

  // Decode abcdei, with the running disparity each code is sent at
  always_comb begin
    x = 5'd0;
    six_negative = 1'b0;
    six_positive = 1'b0;
    k28 = 1'b0;
    case (six)
      6'b100111: begin x = 5'd0;  six_negative = 1'b1; end
      6'b011000: begin x = 5'd0;  six_positive = 1'b1; end
      6'b011101: begin x = 5'd1;  six_negative = 1'b1; end
      6'b100010: begin x = 5'd1;  six_positive = 1'b1; end
      6'b101101: begin x = 5'd2;  six_negative = 1'b1; end
      6'b010010: begin x = 5'd2;  six_positive = 1'b1; end
      6'b110001: begin x = 5'd3;  six_negative = 1'b1; six_positive = 1'b1; end
      6'b110101: begin x = 5'd4;  six_negative = 1'b1; end
      6'b001010: begin x = 5'd4;  six_positive = 1'b1; end
      6'b101001: begin x = 5'd5;  six_negative = 1'b1; six_positive = 1'b1; end
      6'b011001: begin x = 5'd6;  six_negative = 1'b1; six_positive = 1'b1; end
      6'b111000: begin x = 5'd7;  six_negative = 1'b1; end
      6'b000111: begin x = 5'd7;  six_positive = 1'b1; end
      6'b111001: begin x = 5'd8;  six_negative = 1'b1; end
      6'b000110: begin x = 5'd8;  six_positive = 1'b1; end
      6'b100101: begin x = 5'd9;  six_negative = 1'b1; six_positive = 1'b1; end
      6'b010101: begin x = 5'd10; six_negative = 1'b1; six_positive = 1'b1; end
      6'b110100: begin x = 5'd11; six_negative = 1'b1; six_positive = 1'b1; end
      6'b001101: begin x = 5'd12; six_negative = 1'b1; six_positive = 1'b1; end
      6'b101100: begin x = 5'd13; six_negative = 1'b1; six_positive = 1'b1; end
      6'b011100: begin x = 5'd14; six_negative = 1'b1; six_positive = 1'b1; end
      6'b010111: begin x = 5'd15; six_negative = 1'b1; end
      6'b101000: begin x = 5'd15; six_positive = 1'b1; end
      6'b011011: begin x = 5'd16; six_negative = 1'b1; end
      6'b100100: begin x = 5'd16; six_positive = 1'b1; end
      6'b100011: begin x = 5'd17; six_negative = 1'b1; six_positive = 1'b1; end
      6'b010011: begin x = 5'd18; six_negative = 1'b1; six_positive = 1'b1; end
      6'b110010: begin x = 5'd19; six_negative = 1'b1; six_positive = 1'b1; end
      6'b001011: begin x = 5'd20; six_negative = 1'b1; six_positive = 1'b1; end
      6'b101010: begin x = 5'd21; six_negative = 1'b1; six_positive = 1'b1; end
      6'b011010: begin x = 5'd22; six_negative = 1'b1; six_positive = 1'b1; end
      6'b111010: begin x = 5'd23; six_negative = 1'b1; end
      6'b000101: begin x = 5'd23; six_positive = 1'b1; end
      6'b110011: begin x = 5'd24; six_negative = 1'b1; end
      6'b001100: begin x = 5'd24; six_positive = 1'b1; end
      6'b100110: begin x = 5'd25; six_negative = 1'b1; six_positive = 1'b1; end
      6'b010110: begin x = 5'd26; six_negative = 1'b1; six_positive = 1'b1; end
      6'b110110: begin x = 5'd27; six_negative = 1'b1; end
      6'b001001: begin x = 5'd27; six_positive = 1'b1; end
      6'b001110: begin x = 5'd28; six_negative = 1'b1; six_positive = 1'b1; end
      6'b101110: begin x = 5'd29; six_negative = 1'b1; end
      6'b010001: begin x = 5'd29; six_positive = 1'b1; end
      6'b011110: begin x = 5'd30; six_negative = 1'b1; end
      6'b100001: begin x = 5'd30; six_positive = 1'b1; end
      6'b101011: begin x = 5'd31; six_negative = 1'b1; end
      6'b010100: begin x = 5'd31; six_positive = 1'b1; end
      6'b001111: begin x = 5'd28; six_negative = 1'b1; k28 = 1'b1; end
      6'b110000: begin x = 5'd28; six_positive = 1'b1; k28 = 1'b1; end
      default: begin x = 5'd0; end
    endcase
  end

  // Decode fghj, with the running disparity after abcdei
  always_comb begin
    y = 3'd0;
    four_negative = 1'b0;
    four_positive = 1'b0;
    primary7 = 1'b0;
    alternate7 = 1'b0;
    case (four)
      4'b1011: begin y = 3'd0; four_negative = 1'b1; end
      4'b0100: begin y = 3'd0; four_positive = 1'b1; end
      4'b1001: begin y = 3'd1; four_negative = 1'b1; four_positive = 1'b1; end
      4'b0101: begin y = 3'd2; four_negative = 1'b1; four_positive = 1'b1; end
      4'b1100: begin y = 3'd3; four_negative = 1'b1; end
      4'b0011: begin y = 3'd3; four_positive = 1'b1; end
      4'b1101: begin y = 3'd4; four_negative = 1'b1; end
      4'b0010: begin y = 3'd4; four_positive = 1'b1; end
      4'b1010: begin y = 3'd5; four_negative = 1'b1; four_positive = 1'b1; end
      4'b0110: begin y = 3'd6; four_negative = 1'b1; four_positive = 1'b1; end
      4'b1110: begin y = 3'd7; four_negative = 1'b1; primary7 = 1'b1; end
      4'b0001: begin y = 3'd7; four_positive = 1'b1; primary7 = 1'b1; end
      4'b0111: begin y = 3'd7; four_negative = 1'b1; alternate7 = 1'b1; end
      4'b1000: begin y = 3'd7; four_positive = 1'b1; alternate7 = 1'b1; end
      default: begin y = 3'd0; end
    endcase
  end

  // Choose between the primary and alternate x.7
  assign six_ones = 3'(code[0]) + 3'(code[1]) + 3'(code[2]) + 3'(code[3]) + 3'(code[4]) + 3'(code[5]);
  assign four_ones = 3'(code[6]) + 3'(code[7]) + 3'(code[8]) + 3'(code[9]);
  assign six_neutral = six_ones == 3'd3;
  assign alternate_at_negative = !k28 && (x == 5'd17 || x == 5'd18 || x == 5'd20);
  assign alternate_at_positive = !k28 && (x == 5'd11 || x == 5'd13 || x == 5'd14);
  assign control7 = !k28 && (x == 5'd23 || x == 5'd27 || x == 5'd29 || x == 5'd30);

  // Check the code at each starting disparity
  // A non-neutral abcdei flips the disparity at which fghj is checked.
  always_comb begin
    valid_at_negative = six_negative && (six_neutral ? four_negative : four_positive);
    valid_at_positive = six_positive && (six_neutral ? four_positive : four_negative);
    if (alternate7) begin
      valid_at_negative = valid_at_negative && (k28 || control7 || (six_neutral ? alternate_at_negative : alternate_at_positive));
      valid_at_positive = valid_at_positive && (k28 || control7 || (six_neutral ? alternate_at_positive : alternate_at_negative));
    end
    if (primary7) begin
      valid_at_negative = valid_at_negative && !k28 && !(six_neutral ? alternate_at_negative : alternate_at_positive);
      valid_at_positive = valid_at_positive && !k28 && !(six_neutral ? alternate_at_positive : alternate_at_negative);
    end
  end

  assign code_error = !valid_at_negative && !valid_at_positive;
  assign disparity_error = !code_error && (disparity_in ? !valid_at_positive : !valid_at_negative);

  // Build the symbol
  // K28.1, K28.2, K28.5 and K28.6 after 110000 use the complement of the data code for fghj.
  assign control = k28 || (alternate7 && control7);
  assign data[4:0] = x;
  assign data[7:5] = (k28 && six == 6'b110000 && y[0] != y[1]) ? ~y : y;

  // Find the disparity after the code
  always_comb begin
    if (four_ones > 3'd2) begin
      disparity_out = 1'b1;
    end else if (four_ones < 3'd2) begin
      disparity_out = 1'b0;
    end else if (four == 4'b1100) begin
      disparity_out = 1'b0;
    end else if (four == 4'b0011) begin
      disparity_out = 1'b1;
    end else if (six_ones > 3'd3) begin
      disparity_out = 1'b1;
    end else if (six_ones < 3'd3) begin
      disparity_out = 1'b0;
    end else if (six == 6'b111000) begin
      disparity_out = 1'b0;
    end else if (six == 6'b000111) begin
      disparity_out = 1'b1;
    end else begin
      disparity_out = disparity_in;
    end
  end

endmodule
