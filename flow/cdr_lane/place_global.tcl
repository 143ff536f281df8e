# Lane global placement

source $::env(FLOW_DIR)/common/flow.tcl
source $::env(FLOW_DIR)/cdr_lane/config.tcl

load_stage 2_4_pins
read_constraints $sdc_file
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Place
run_hook optimization
global_placement -timing_driven -routability_driven -density $place_density

report_timing_summary 3_1_place_global
save_stage 3_1_place_global
