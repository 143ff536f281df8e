# Top ECO detailed route

source $::env(FLOW_DIR)/common/flow.tcl
source $::env(FLOW_DIR)/common/late.tcl
source $::env(FLOW_DIR)/cdr_rx_eco/config.tcl

load_stage_corners 2_4_global_route
read_tree_constraints -global_routing
set report_dir $::build_dir/reports
set_thread_count $route_threads

# Route the changed nets
set_routing_layers -signal $min_routing_layer-$max_routing_layer
detailed_route -output_drc $report_dir/3_1_detail_route.drc.rpt \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1

# Check the wiring
set violations [detailed_route_num_drvs]
puts "route: [expr {$violations ? "FAIL: " : ""}]$violations violations left by the router"
set antennas [check_antennas -report_file $report_dir/3_1_detail_route.antenna.rpt]
puts "route: [expr {$antennas ? "FAIL: " : ""}]$antennas antenna violations"
if {$violations || $antennas} { error "the route leaves $violations violations and $antennas antenna violations" }
save_stage 3_1_detail_route
