rtl/cdr_clock_gate.sv
rtl/cdr_gated_register.sv
rtl/cdr_elastic_buffer.sv
tests/unit/lane_back/sg13g2_slgcp_1.sv
tests/unit/lane_back/tb_elastic_buffer.sv
