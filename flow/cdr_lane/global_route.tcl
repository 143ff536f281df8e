# Lane global route

source $::env(FLOW_DIR)/common/flow.tcl
source $::env(FLOW_DIR)/common/late.tcl
source $::env(FLOW_DIR)/cdr_lane/config.tcl

load_stage_corners 4_1_cts
read_tree_constraints -placement
run_hook optimization
set report_dir $::build_dir/reports

# Set the layers and their adjustments
# Metal1 is left to the rails and the cells' pins. Metal2 holds most pin access and is derated most.
set_routing_layers -signal $route_min_layer-$max_routing_layer
dict for {layer adjustment} $layer_adjustment { set_global_routing_layer_adjustment $layer $adjustment }

# Route
# Overflow stops the stage, because detailed routing must start from a clean global route.
global_route -congestion_report_file $report_dir/5_1_global_route.congestion.rpt -verbose

# Repair on the routed parasitics
estimate_parasitics -global_routing
report_corners 5_1_global_route.before_repair
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin

# Give back the area that setup does not need
# At 6.667 ns synthesis and the gain selects left the cells over the 54% that the outline allows, with
# about 0.5 ns of setup in hand at the slow corner. Cells on paths with more than the recovery margin are
# sized down, ahead of hold repair.
repair_timing -recover_power $area_recovery -setup_margin $recovery_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

# Repair antennas
repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_antennas -report_file $report_dir/5_1_global_route.antenna.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_corners 5_1_global_route
save_stage 5_1_global_route
