rtl/cdr_clock_gate.sv
rtl/cdr_gated_register.sv
rtl/cdr_sync.sv
rtl/cdr_ring_node.sv
rtl/cdr_loop_gain_pkg.sv
rtl/cdr_lane_ring.sv
tests/unit/lane_back/sg13g2_slgcp_1.sv
tests/unit/lane_back/tb_lane_ring.sv
