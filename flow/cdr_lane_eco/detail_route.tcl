# Lane ECO detailed route

source $::env(FLOW_DIR)/common/flow.tcl
source $::env(FLOW_DIR)/common/late.tcl
source $::env(FLOW_DIR)/cdr_lane_eco/config.tcl

load_stage_corners 2_4_global_route
read_tree_constraints -global_routing
set report_dir $::build_dir/reports
set_thread_count $route_threads

# Route the changed nets
set_routing_layers -signal $route_min_layer-$max_routing_layer
detailed_route -output_drc $report_dir/3_1_detail_route.drc.rpt \
  -bottom_routing_layer $route_min_layer -top_routing_layer $max_routing_layer -verbose 1

# Check the wiring
check_antennas -report_file $report_dir/3_1_detail_route.antenna.rpt
set violations [count_route_violations $report_dir/3_1_detail_route.drc.rpt]
puts "flow: 3_1_detail_route leaves $violations routing violations"
if {$violations} { error "the route leaves $violations violations" }
save_stage 3_1_detail_route
