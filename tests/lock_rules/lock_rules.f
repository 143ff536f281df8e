rtl/cdr_sync.sv
rtl/cdr_reset_sync.sv
rtl/cdr_clock_gate.sv
rtl/cdr_gated_register.sv
rtl/cdr_ring_node.sv
rtl/cdr_loop_gain_pkg.sv
rtl/cdr_transition_vote.sv
rtl/cdr_loop_filter.sv
rtl/cdr_pick_shifter.sv
rtl/cdr_gearbox.sv
rtl/cdr_comma_align.sv
rtl/cdr_decode_8b10b.sv
rtl/cdr_marker_track.sv
rtl/cdr_elastic_buffer.sv
rtl/cdr_lane_ring.sv
rtl/cdr_lane.sv
rtl/cdr_deskew_ram.sv
rtl/cdr_deskew_lane.sv
rtl/cdr_align_ctrl.sv
rtl/cdr_lane_order.sv
rtl/cdr_ring_root.sv
rtl/cdr_sample_hold.sv
rtl/cdr_rx.sv
tb/cdr_tb_pkg.sv
tb/cdr_tb_line.sv
tests/lock_rules/cdr_lock_ring.sv
tests/lock_rules/cdr_rx_line_held_tb.sv
tests/lock_rules/cdr_lock_code_line.sv
tests/lock_rules/cdr_rx_error_run_tb.sv
tests/lock_rules/cdr_rx_snapshot_tb.sv
tests/lock_rules/cdr_rx_copy_tb.sv
