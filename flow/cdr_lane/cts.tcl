# Lane clock trees

source $::env(FLOW_DIR)/common/flow.tcl
source $::env(FLOW_DIR)/common/late.tcl
source $::env(FLOW_DIR)/cdr_lane/config.tcl

load_stage_corners 3_3_place_detail
read_constraints $sdc_file
set_routing_layers -signal $route_min_layer-$max_routing_layer
run_hook optimization

# Build the trees
# The kit's fanout limit of 8 binds the clock nets too, the gated ones included, so clusters hold at most 8
# sinks. The skew bound keeps the tree builder from spending skew on paths.
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew
set_propagated_clock [all_clocks]

# Legalize the tree
detailed_placement
estimate_parasitics -placement
report_clock_skew > $::build_dir/reports/4_1_cts.skew.rpt
report_clock_latency > $::build_dir/reports/4_1_cts.latency.rpt

# Repair both modes at both corners on the built tree
# The SDC is read again so that the port budgets take the mean arrival of the tree.
read_tree_constraints -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_corners 4_1_cts
check_tree_fanout core_clk $max_fanout
check_tree_fanout ring_clk $max_fanout
check_tree_fanout scan_en $max_fanout
save_stage 4_1_cts
