// Release 3.0's loop filter behind the pair's ports

module filter_pair
  import cdr_loop_gain_pkg::*;
(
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

  // Decode the gains as the ring's core copy does
  cdr_loop_filter u_filter (
    .clk         (clk),
    .rst_n       (rst_n),
    .phase_error (phase_error),
    .transitions (transitions),
    .prop_select (shift_select(prop_shift)),
    .freq_select (shift_select(freq_shift)),
    .ramp_select (shift_select(ramp_shift)),
    .loop_freeze (loop_freeze),
    .phase       (phase),
    .frequency   (frequency),
    .wrap_up     (wrap_up),
    .wrap_down   (wrap_down),
    .idle_restart(idle_restart)
  );

endmodule
