# Lane detailed route

source $::env(FLOW_DIR)/common/flow.tcl
source $::env(FLOW_DIR)/common/late.tcl
source $::env(FLOW_DIR)/cdr_lane/config.tcl

load_stage_corners 5_1_global_route
read_tree_constraints -global_routing
set report_dir $::build_dir/reports

# Route
set_routing_layers -signal $route_min_layer-$max_routing_layer
detailed_route -output_drc $report_dir/5_2_detail_route.drc.rpt \
  -bottom_routing_layer $route_min_layer -top_routing_layer $max_routing_layer -verbose 1

# Check the wiring
check_antennas -report_file $report_dir/5_2_detail_route.antenna.rpt
set violations [count_route_violations $report_dir/5_2_detail_route.drc.rpt]
puts "flow: 5_2_detail_route leaves $violations routing violations"
save_stage 5_2_detail_route
