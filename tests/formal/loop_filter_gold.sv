// Release 2.0's loop filter behind the pair's ports

module filter_pair (
  input  logic              clk,
  input  logic              rst_n,
  input  logic signed [6:0] phase_error,
  input  logic              transitions,
  input  logic [4:0]        prop_shift,
  input  logic [4:0]        freq_shift,
  input  logic [4:0]        ramp_shift,
  input  logic              loop_freeze,
  output logic [17:0]       phase,
  output logic [23:0]       frequency,
  output logic              wrap_up,
  output logic              wrap_down,
  output logic              idle_restart
);

  old_loop_filter u_filter (.*);

endmodule
