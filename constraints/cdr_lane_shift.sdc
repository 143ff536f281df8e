# Lane partition, scan shift mode

# Clocks
# Both clock ports carry the tester's shift clock, so the two clocks are synchronous here and every path
# between them is timed.
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
# The top may reach a lane's core_clk pin up to 0.45 ns after its ring_clk pin, at either corner: its
# core_clk tree is the deeper, and it moves the core_clk pins to balance the lanes' registers against its
# own (flow/cdr_rx/lane_clock.tcl, which stops the top's flow past that lag). Hold from ring_clk to
# core_clk carries the lag on top of 0.05 ns.
set_clock_uncertainty -hold -from ring_clk -to core_clk 0.50

# Test controls
# Shift selects the scan data pins and bypasses the reset synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Transition bound
# Data edges stay within 1.0 ns, far inside the library's 2.5 ns, because a slow edge costs short-circuit
# power in every gate that it reaches.
set_max_transition 1.0 [current_design]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# Scan chains
set_input_delay {*}$core_outside -max 14.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_output_delay {*}$core_outside -max 10.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$ring_outside -max 14.0 [get_ports {scan_in[4]}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {scan_in[4]}]
set_output_delay {*}$ring_outside -max 10.0 [get_ports {scan_out[4]}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {scan_out[4]}]

# Functional ports
# These keep their functional budgets, which the 40 ns shift period meets with room to spare. The samples
# come from the top's hold latches, which open at the falling edge, 20 ns after the rising one here.
set_input_delay {*}$core_outside -max 24.0 [get_ports {sample_in[*]}]
set_input_delay {*}$core_outside -min 2.0 [get_ports {sample_in[*]}]
set_output_delay {*}$core_outside -max 5.0 [get_ports {sym_*}]
set_output_delay {*}$core_outside -min -0.1 [get_ports {sym_*}]
set_input_delay {*}$core_outside -max 4.8 [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0.0 [get_ports core_rst_n]
set_input_delay {*}$ring_outside -max 20.0 [get_ports ring_rst_n]
set_input_delay {*}$ring_outside -min 0.0 [get_ports ring_rst_n]
set_input_delay {*}$ring_outside -max 20.0 [get_ports {ring_data_in[*] ring_frame_in lane_id[*]}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {ring_data_in[*] ring_frame_in lane_id[*]}]
set_output_delay {*}$ring_outside -max 20.0 [get_ports {ring_data_out[*] ring_frame_out}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {ring_data_out[*] ring_frame_out}]
