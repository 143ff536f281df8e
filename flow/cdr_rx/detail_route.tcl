# Top detailed route

source $::env(FLOW_DIR)/common/flow.tcl
source $::env(FLOW_DIR)/common/late.tcl
source $::env(FLOW_DIR)/cdr_rx/config.tcl

load_stage_corners 5_1_global_route
read_tree_constraints -global_routing
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set report_dir $::build_dir/reports
file mkdir $report_dir

# Route
detailed_route -output_drc $report_dir/5_2_detail_route.drc.rpt \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1
set violations [detailed_route_num_drvs]
puts "route: [expr {$violations ? "FAIL: " : ""}]$violations violations left by the router"

# Check antennas on the routed wires
set antennas [check_antennas -report_file $report_dir/5_2_detail_route.antenna.rpt]
puts "route: [expr {$antennas ? "FAIL: " : ""}]$antennas antenna violations"

save_stage 5_2_detail_route
