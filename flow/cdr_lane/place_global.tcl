# Lane global placement

source $::env(FLOW_DIR)/common/flow.tcl
source $::env(FLOW_DIR)/cdr_lane/config.tcl

load_stage 2_4_pins
read_constraints $sdc_file
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Place
# The tie nets are held while the placer repairs, which otherwise builds a tree of buffers behind the one
# tie cell that holds every register's RESET_B.
run_hook optimization
source $::env(FLOW_DIR)/common/ties.tcl
hold_tie_nets 1
global_placement -timing_driven -routability_driven -density $place_density
hold_tie_nets 0


report_timing_summary 3_1_place_global
save_stage 3_1_place_global
