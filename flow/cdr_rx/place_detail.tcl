# Top detailed placement

source $::env(FLOW_DIR)/common/flow.tcl
source $::env(FLOW_DIR)/cdr_rx/config.tcl

load_stage 3_2_scan_stitch
read_macro_libraries
read_constraints $sdc_file
set_routing_layers -signal $min_routing_layer-$max_routing_layer
run_hook optimization

# Settle the scan wires
global_placement -incremental -timing_driven -routability_driven -density $place_density

# Repair slew, load and fanout
estimate_parasitics -placement
repair_design

# Legalize
detailed_placement
optimize_mirroring
global_connect

# Check the placed design
check_placement -verbose
check_macros
check_supplies
check_constraints

estimate_parasitics -placement
report_timing_summary 3_3_place_detail
report_design_area
save_stage 3_3_place_detail

# Write the views for the checks and the picture
write_def $::build_dir/3_place.def
write_verilog $::build_dir/3_place.v
