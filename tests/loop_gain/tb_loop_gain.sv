// Loop gain selects against plain shifts

module tb_loop_gain;
  import cdr_loop_gain_pkg::*;

  // Compare every error and shift with the shifts of release 2.0
  initial begin
    int cases = 0;
    int differ = 0;
    for (int error = -64; error < 64; error++) begin
      for (int shift = 0; shift < 32; shift++) begin
        logic signed [6:0]  phase_error;
        logic signed [30:0] result;
        logic [17:0]        prop_plain;
        logic signed [22:0] freq_plain;
        logic signed [30:0] ramp_plain;
        logic [17:0]        prop_selected;
        logic signed [22:0] freq_selected;
        phase_error = 7'(error);
        result = scaled({phase_error, 24'b0}, shift_select(5'(shift)));
        prop_plain = 18'($signed({phase_error, 16'b0}) >>> 5'(shift));
        freq_plain = $signed({phase_error, 16'b0}) >>> 5'(shift);
        ramp_plain = $signed({phase_error, 24'b0}) >>> 5'(shift);
        prop_selected = 18'(result >>> 8);
        freq_selected = 23'(result >>> 8);
        cases++;
        if (prop_selected !== prop_plain || freq_selected !== freq_plain || result !== ramp_plain) begin
          differ++;
          if (differ <= 4) begin
            $display("loop gain: error %0d, shift %0d gives %h %h %h, plain shifts %h %h %h", error, shift,
              prop_selected, freq_selected, result, prop_plain, freq_plain, ramp_plain);
          end
        end
      end
    end
    $display("loop gain: %0d of %0d cases differ from the plain shifts", differ, cases);
    if (differ == 0 && cases == 128 * 32) begin
      $display("LOOP GAIN PASS");
    end else begin
      $display("LOOP GAIN FAIL");
    end
    $finish;
  end

endmodule
