rtl/cdr_clock_gate.sv
rtl/cdr_gated_register.sv
rtl/cdr_deskew_ram.sv
rtl/cdr_deskew_lane.sv
rtl/cdr_align_ctrl.sv
rtl/cdr_lane_order.sv
tests/unit/lane_back/sg13g2_slgcp_1.sv
tests/unit/top/tb_deskew_align.sv
