# Lane partition, functional mode

# Clocks
# The faster grade's 6.667 ns is the period that the flow and sign-off close. CORE_PERIOD times the same
# layout at the other grade's 7.5 ns.
set core_period 6.667
if {[info exists ::env(CORE_PERIOD)]} { set core_period $::env(CORE_PERIOD) }
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Crossings between core_clk and ring_clk
# The clocks are asynchronous. Every crossing is a two-flop synchronizer or a handshake whose data are held
# until the far side has taken them, so each path is bounded to one core_clk period and hold is not checked.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk] $core_period
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk] $core_period
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# Test controls
# Scan shift and test mode are off in functional operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

# Samples
# The top's hold latches pass each word from the falling edge and keep it until the next, so the samples
# never arrive early. At the slow corner the top's delay cells bring a word to the latch after it opens,
# and in flat timing of release 3.0's layout the word reached the pins up to 5.17 ns after the mean arrival.
set_input_delay {*}$core_outside -max 5.5 [get_ports {sample_in[*]}]
set_input_delay {*}$core_outside -min 2.0 [get_ports {sample_in[*]}]

# Symbols
# The top's hold share of these paths and of the scan outputs fell to -0.05 ns in flat timing of release
# 3.0's layout, so the lane keeps 0.1 ns of hold of its own at these pins.
set_output_delay {*}$core_outside -max 5.0 [get_ports {sym_*}]
set_output_delay {*}$core_outside -min -0.1 [get_ports {sym_*}]

# Resets
set_input_delay {*}$core_outside -max 4.8 [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0.0 [get_ports core_rst_n]
set_input_delay {*}$ring_outside -max 20.0 [get_ports ring_rst_n]
set_input_delay {*}$ring_outside -min 0.0 [get_ports ring_rst_n]

# Register ring
set_input_delay {*}$ring_outside -max 20.0 [get_ports {ring_data_in[*] ring_frame_in}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {ring_data_in[*] ring_frame_in}]
set_output_delay {*}$ring_outside -max 20.0 [get_ports {ring_data_out[*] ring_frame_out}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {ring_data_out[*] ring_frame_out}]

# Lane number strap
# lane_id is tied at the top and only the ring node reads it. It takes the ring ports' budget so that its
# paths keep a bound without an exception.
set_input_delay {*}$ring_outside -max 20.0 [get_ports {lane_id[*]}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {lane_id[*]}]

# Scan chains
# In this mode the chains carry no data, but the scan data pins keep their setup arcs. The inputs take the
# top's scan port budget and the hold delay behind it, the outputs the wire to the next lane.
set_input_delay {*}$core_outside -max 5.5 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_output_delay {*}$core_outside -max 4.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$core_outside -min -0.1 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$ring_outside -max 24.0 [get_ports {scan_in[4]}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {scan_in[4]}]
set_output_delay {*}$ring_outside -max 20.0 [get_ports {scan_out[4]}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {scan_out[4]}]
