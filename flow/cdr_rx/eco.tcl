# Top ECO on the extracted wires

source $::env(FLOW_DIR)/common/flow.tcl
source $::env(FLOW_DIR)/common/late.tcl
source $::env(FLOW_DIR)/cdr_rx/config.tcl
source $::env(FLOW_DIR)/cdr_rx/lane_clock.tcl

load_stage_corners 5_2_detail_route
run_hook optimization
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set report_dir $::build_dir/reports
file mkdir $report_dir

# Time the routed top on its extracted wires
# The kit gives one set of extraction rules, so both corners take the same parasitics.
proc extract_and_time {name} {
  set spef $::build_dir/$name.spef
  source $::platform/setRC.tcl
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
  read_tree_constraints -spef $spef
  report_corners $name
}
extract_and_time 5_3_eco_before

# Balance the lanes again on the extracted wires
# The tree was balanced on the placement's estimate of the wires. On one layout the extracted wires put
# the top's registers 160 ps earlier than the global routes' estimate did, and lane 3 came 90 ps after
# them at the slow corner. Only the sizes of the lanes' leaves and balance buffers change here, so the
# extracted wires stand; detailed placement and the incremental routes below take the new sizes in.
set ::lane_clock_wires extracted
balance_lane_clocks {core_clk ring_clk} $::env(LANE_VIEWS) $lane_clock_slew $lane_clock_within $lane_clock_bound \
  $lane_clock_lag

# Repair hold, setup and the electrical limits
# The margin stands above the flow's 0.1 ns because the sign-off's extraction at minimum RC read the
# fast corner's hold 2 ps below the router's own extraction on the layout of commit f0b928e. The
# transitions are repaired with a tenth in hand, because the sign-off's slow corner takes about 11% more
# RC than this extraction: five data pins that this repair left at 0.95 ns read 1.008 to 1.016 ns there.
set count_before [llength [[ord::get_db_block] getInsts]]
global_route -start_incremental

# Lift the test ports' case for the transition repair
# The functional constraints hold scan_en and test_mode by case analysis, which keeps repair off their
# nets, and one routed layout left lane 3's test_mode pin at 1.138 ns at the sign-off's slow corner.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 10
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -hold -hold_margin $eco_hold_margin
detailed_placement
global_route -end_incremental
set added [expr {[llength [[ord::get_db_block] getInsts]] - $count_before}]
puts "eco: $added cells added by repair"

# Route the changed nets
detailed_route -output_drc $report_dir/5_3_eco.drc.rpt \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1
set violations [detailed_route_num_drvs]
puts "route: [expr {$violations ? "FAIL: " : ""}]$violations violations left by the router"
set antennas [check_antennas -report_file $report_dir/5_3_eco.antenna.rpt]
puts "route: [expr {$antennas ? "FAIL: " : ""}]$antennas antenna violations"
check_placement -verbose

extract_and_time 5_3_eco
save_stage 5_3_eco
