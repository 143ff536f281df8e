// Loop filter gains

package cdr_loop_gain_pkg;

  // Decode a gain shift into one-hot selects, bits 7:0 for its low three bits and 11:8 for its high two
  function automatic logic [11:0] shift_select(input logic [4:0] shift);
    return {4'b0001 << shift[4:3], 8'b0000_0001 << shift[2:0]};
  endfunction

  // Shift right by the one-hot selects, keeping the sign
  // Each shifted value is held in a signed variable first, because a shift inside an unsigned
  // expression loses its sign.
  function automatic logic signed [30:0] scaled(input logic signed [30:0] value, input logic [11:0] select);
    logic signed [30:0] fine;
    logic signed [30:0] coarse;
    logic signed [30:0] shifted;
    fine = '0;
    for (int low = 0; low < 8; low++) begin
      shifted = value >>> low;
      fine = fine | ({31{select[low]}} & shifted);
    end
    coarse = '0;
    for (int high = 0; high < 4; high++) begin
      shifted = fine >>> (8 * high);
      coarse = coarse | ({31{select[8 + high]}} & shifted);
    end
    return coarse;
  endfunction

endpackage
