// Lane partition

module cdr_lane #(
  parameter int EB_DEPTH = 64
) (
  input  logic        core_clk,
  input  logic        ring_clk,
  input  logic        core_rst_n,
  input  logic        ring_rst_n,
  input  logic [47:0] sample_in,
  output logic [15:0] sym_data,
  output logic [1:0]  sym_k,
  output logic [1:0]  sym_err,
  output logic [1:0]  sym_valid,
  output logic [1:0]  sym_marker,
  output logic        sym_lock,
  input  logic [7:0]  ring_data_in,
  input  logic        ring_frame_in,
  output logic [7:0]  ring_data_out,
  output logic        ring_frame_out,
  input  logic        scan_en,
  // The chains are stitched in the layout, and the lane has no use for test_mode.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        test_mode,
  input  logic [4:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [4:0]  scan_out,
  input  logic [1:0]  lane_id
);

  logic               core_rst_q;
  logic               ring_rst_q;
  logic [47:0]        sample_q;
  logic [47:20]       previous_q;

  logic [12:0]        picked_bits;
  logic [3:0]         picked_count;
  logic [1:0]         picked_offset;
  logic signed [6:0]  phase_error;
  logic               transitions;
  logic               idle_restart;
  logic [17:0]        phase;
  logic [23:0]        frequency;
  logic               wrap_up;
  logic               wrap_down;
  logic [29:0]        gear_window;
  logic [1:0]         chunk_valid;
  logic               last_valid;
  logic [19:0]        codes;
  logic [1:0]         code_valid;
  logic [1:0]         code_resync;
  logic               comma_lock;
  logic               comma_lost;

  logic [7:0]         decoded_data [2];
  logic [1:0]         decoded_control;
  logic [1:0]         decoded_code_error;
  logic [1:0]         decoded_disparity_error;
  logic [1:0]         disparity_after;
  logic [1:0]         disparity_before;
  logic               disparity_q;
  logic [15:0]        symbol_data_q;
  logic [1:0]         symbol_control_q;
  logic [1:0]         symbol_code_error_q;
  logic [1:0]         symbol_error_q;
  logic [1:0]         symbol_valid_q;
  logic [1:0]         symbol_marker;
  logic               marker_lock;
  logic               marker_miss;
  logic               buffer_lock_q;

  logic               loop_freeze;
  logic [11:0]        prop_select;
  logic [11:0]        freq_select;
  logic [11:0]        ramp_select;
  logic [5:0]         eb_low;
  logic [5:0]         eb_high;
  logic               reload_done;
  logic               eb_reading;
  logic [6:0]         eb_fill;
  logic               ev_eb_overflow;
  logic               ev_eb_underflow;
  logic               ev_skip_added;
  logic               ev_skip_removed;
  logic [1:0]         ev_symbol_errors;

  // Register the resets at the boundary
  always_ff @(posedge core_clk) begin
    core_rst_q <= core_rst_n;
  end

  always_ff @(posedge ring_clk) begin
    ring_rst_q <= ring_rst_n;
  end

  // Stage 1 input register
  // It has no reset and loads the line in reset too, so that the first word after a core reset is voted
  // and picked against samples of the line, never against a reset value.
  always_ff @(posedge core_clk) begin
    sample_q <= sample_in;
    previous_q <= sample_q[47:20];
  end

  // Phase loop
  cdr_transition_vote u_vote (
    .clk          (core_clk),
    .rst_n        (core_rst_q),
    .samples      (sample_q),
    .previous_last(previous_q[47]),
    .pick_offset  (picked_offset),
    .phase_error  (phase_error),
    .transitions  (transitions)
  );

  cdr_loop_filter u_filter (
    .clk        (core_clk),
    .rst_n      (core_rst_q),
    .phase_error(phase_error),
    .transitions(transitions),
    .prop_select(prop_select),
    .freq_select(freq_select),
    .ramp_select(ramp_select),
    .loop_freeze(loop_freeze),
    .phase      (phase),
    .frequency  (frequency),
    .wrap_up    (wrap_up),
    .wrap_down  (wrap_down),
    .idle_restart(idle_restart)
  );

  cdr_pick_shifter u_shifter (
    .clk          (core_clk),
    .rst_n        (core_rst_q),
    .samples      (sample_q[23:0]),
    .previous_late(previous_q),
    .phase_offset (phase[17:16]),
    .wrap_up      (wrap_up),
    .wrap_down    (wrap_down),
    .picked_bits  (picked_bits),
    .picked_count (picked_count),
    .picked_offset(picked_offset)
  );

  // Bits to codes
  cdr_gearbox u_gearbox (
    .clk         (core_clk),
    .rst_n       (core_rst_q),
    .picked_bits (picked_bits),
    .picked_count(picked_count),
    .window      (gear_window),
    .chunk_valid (chunk_valid),
    .last_valid  (last_valid)
  );

  cdr_comma_align u_align (
    .clk               (core_clk),
    .rst_n             (core_rst_q),
    .window            (gear_window),
    .chunk_valid       (chunk_valid),
    .last_valid        (last_valid),
    .decoded_valid     (symbol_valid_q),
    .decoded_code_error(symbol_code_error_q),
    .codes             (codes),
    .code_valid        (code_valid),
    .code_resync       (code_resync),
    .comma_lock        (comma_lock),
    .lock_lost         (comma_lost)
  );

  // Chain the running disparity through both decoders
  // A code that set the alignment starts from the disparity its own first bit implies.
  assign disparity_before[0] = code_resync[0] ? codes[0] : disparity_q;
  assign disparity_before[1] = code_resync[1] ? codes[10] : disparity_after[0];

  for (genvar slot = 0; slot < 2; slot++) begin : g_decode
    cdr_decode_8b10b u_decode (
      .code           (codes[10 * slot +: 10]),
      .disparity_in   (disparity_before[slot]),
      .data           (decoded_data[slot]),
      .control        (decoded_control[slot]),
      .code_error     (decoded_code_error[slot]),
      .disparity_error(decoded_disparity_error[slot]),
      .disparity_out  (disparity_after[slot])
    );
  end

  // Stage 5 symbols
  always_ff @(posedge core_clk) begin
    if (!core_rst_q) begin
      disparity_q <= 1'b0;
      symbol_data_q <= '0;
      symbol_control_q <= '0;
      symbol_code_error_q <= '0;
      symbol_error_q <= '0;
      symbol_valid_q <= '0;
      buffer_lock_q <= 1'b0;
    end else begin
      if (code_valid[1]) begin
        disparity_q <= disparity_after[1];
      end else if (code_valid[0]) begin
        disparity_q <= disparity_after[0];
      end
      symbol_data_q <= {decoded_data[1], decoded_data[0]};
      symbol_control_q <= decoded_control;
      symbol_code_error_q <= decoded_code_error;
      symbol_error_q <= decoded_code_error | decoded_disparity_error;
      symbol_valid_q <= code_valid;
      buffer_lock_q <= comma_lock && reload_done;
    end
  end

  cdr_marker_track u_marker (
    .clk           (core_clk),
    .rst_n         (core_rst_q),
    .comma_lock    (comma_lock),
    .comma_lost    (comma_lost),
    .symbol_valid  (code_valid),
    .symbol_data   ({decoded_data[1], decoded_data[0]}),
    .symbol_control(decoded_control),
    .symbol_error  (decoded_code_error | decoded_disparity_error),
    .marker        (symbol_marker),
    .marker_lock   (marker_lock),
    .marker_miss   (marker_miss)
  );

  // Elastic buffer, its outputs are the lane output register
  cdr_elastic_buffer #(
    .EB_DEPTH(EB_DEPTH)
  ) u_buffer (
    .clk           (core_clk),
    .rst_n         (core_rst_q),
    .scan_en       (scan_en),
    .lock          (buffer_lock_q),
    .in_valid      (symbol_valid_q),
    .in_data       (symbol_data_q),
    .in_k          (symbol_control_q),
    .in_err        (symbol_error_q),
    .in_marker     (symbol_marker),
    .low_threshold (eb_low),
    .high_threshold(eb_high),
    .out_valid     (sym_valid),
    .out_data      (sym_data),
    .out_k         (sym_k),
    .out_err       (sym_err),
    .out_marker    (sym_marker),
    .reading       (eb_reading),
    .fill          (eb_fill),
    .ev_overflow   (ev_eb_overflow),
    .ev_underflow  (ev_eb_underflow),
    .ev_added      (ev_skip_added),
    .ev_removed    (ev_skip_removed)
  );

  // Lane lock
  always_ff @(posedge core_clk) begin
    if (!core_rst_q) begin
      sym_lock <= 1'b0;
    end else begin
      sym_lock <= comma_lock && marker_lock && eb_reading;
    end
  end

  // Ring node and registers
  assign ev_symbol_errors = 2'(symbol_valid_q[0] && symbol_error_q[0]) + 2'(symbol_valid_q[1] && symbol_error_q[1]);

  cdr_lane_ring #(
    .EB_DEPTH(EB_DEPTH)
  ) u_ring (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_q),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_q),
    .scan_en         (scan_en),
    .lane_id         (lane_id),
    .ring_data_in    (ring_data_in),
    .ring_frame_in   (ring_frame_in),
    .ring_data_out   (ring_data_out),
    .ring_frame_out  (ring_frame_out),
    .loop_freeze     (loop_freeze),
    .prop_select     (prop_select),
    .freq_select     (freq_select),
    .ramp_select     (ramp_select),
    .eb_low          (eb_low),
    .eb_high         (eb_high),
    .reload_done     (reload_done),
    .comma_lock      (comma_lock),
    .marker_lock     (marker_lock),
    .eb_reading      (eb_reading),
    .ev_eb_overflow  (ev_eb_overflow),
    .ev_eb_underflow (ev_eb_underflow),
    .ev_lock_lost    (comma_lost),
    .ev_symbol_errors(ev_symbol_errors),
    .ev_skip_added   (ev_skip_added),
    .ev_skip_removed (ev_skip_removed),
    .ev_marker_miss  (marker_miss),
    .ev_idle_restart (idle_restart),
    .eb_fill         (eb_fill),
    .phase           (phase),
    .frequency       (frequency)
  );

  // Tie the scan outputs until stitching
  assign scan_out = '0;

endmodule
