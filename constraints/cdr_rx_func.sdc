# Receive core top, functional mode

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

# Lane partitions
# The lane's timing views are written with the lane's own 5% derates in every arc, its setup and hold
# checks included, so the lanes' cell delays are taken at 1.0 here and each derate counts once. In a
# flat run the lanes are no cells and their gates keep the derates above.
set lane_views [get_lib_cells -quiet */cdr_lane]
if {[llength $lane_views]} {
  set_timing_derate -early 1.0 -cell_delay $lane_views
  set_timing_derate -late 1.0 -cell_delay $lane_views
}

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# Front-end samples
set_input_delay {*}$core_outside -max 2.7 [get_ports {sample_l0[*] sample_l1[*] sample_l2[*] sample_l3[*]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {sample_l0[*] sample_l1[*] sample_l2[*] sample_l3[*]}]

# Link layer
set_output_delay {*}$core_outside -max 3.4 [get_ports {link_sym[*] link_valid[*] link_err[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {link_sym[*] link_valid[*] link_err[*]}]

# Register ring
set_input_delay {*}$ring_outside -max 20.0 [get_ports {ring_data_in[*] ring_frame_in}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {ring_data_in[*] ring_frame_in}]
set_output_delay {*}$ring_outside -max 20.0 [get_ports {ring_data_out[*] ring_frame_out}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {ring_data_out[*] ring_frame_out}]

# Resets
# Both resets are asynchronous here and go only to the first flop of their reset synchronizer. The input
# delay only gives each port a clock, and the bound of one period of its own clock replaces that check.
# Hold is not checked because the synchronizer resolves it.
set_input_delay {*}$core_outside 0.0 [get_ports core_rst_n]
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] $core_period
set_false_path -hold -from [get_ports core_rst_n]
set_input_delay {*}$ring_outside 0.0 [get_ports ring_rst_n]
set_max_delay -ignore_clock_latency -from [get_ports ring_rst_n] 40.0
set_false_path -hold -from [get_ports ring_rst_n]

# Scan chains
# The chains carry no data in this mode, but the scan data pins keep their setup arcs. Chains 0 to 3 run
# on core_clk and chain 4 on ring_clk. The scan inputs give 2.0 ns of the 6.667 ns period to the tester,
# since their wires and hold delays to lane 0 take most of the rest.
set_input_delay {*}$core_outside -max 2.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_output_delay {*}$core_outside -max 3.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$ring_outside -max 20.0 [get_ports {scan_in[4]}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {scan_in[4]}]
set_output_delay {*}$ring_outside -max 20.0 [get_ports {scan_out[4]}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {scan_out[4]}]
