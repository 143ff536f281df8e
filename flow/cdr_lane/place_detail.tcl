# Lane detailed placement

source $::env(FLOW_DIR)/common/flow.tcl
source $::env(FLOW_DIR)/cdr_lane/config.tcl

load_stage 3_2_scan_stitch
read_constraints $sdc_file
set_routing_layers -signal $min_routing_layer-$max_routing_layer
run_hook optimization

# Settle the scan wires
source $::env(FLOW_DIR)/common/ties.tcl
hold_tie_nets 1
global_placement -incremental -timing_driven -routability_driven -density $place_density
hold_tie_nets 0

# Share the tie cells among nearby pins
# This follows the last global placement, so that legalization moves the pins of a tie cell by little.
foreach tie {sg13g2_tiehi sg13g2_tielo} {
  share_tie_cells $tie $tie_max_loads $tie_row $tie_span
}

# Buffer the ports
# Each switching port gets a buffer of its own, so that the top sees one small load or one known driver at
# the lane's edge.
buffer_ports -inputs -outputs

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

# Write the views for the constraint checks
write_def $::build_dir/3_place.def
write_verilog $::build_dir/3_place.v
