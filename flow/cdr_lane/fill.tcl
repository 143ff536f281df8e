# Lane fill and final views

source $::env(FLOW_DIR)/common/flow.tcl
source $::env(FLOW_DIR)/common/late.tcl
source $::env(FLOW_DIR)/cdr_lane/config.tcl

load_stage_corners 5_2_detail_route
read_tree_constraints -global_routing
set report_dir $::build_dir/reports

# Fill the rows
# Decap cells are left out, because they break the Metal1 spacing rule next to some cells.
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies
check_gate_test_enables scan_en
save_stage 5_3_fill

# Time the extracted layout
extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
write_spef $::build_dir/final.spef
read_tree_constraints -spef $::build_dir/final.spef
report_corners 6_final
report_clock_skew > $report_dir/6_final.skew.rpt
report_clock_latency > $report_dir/6_final.latency.rpt
report_design_area

# Write the final views
write_def $::build_dir/final.def
write_verilog $::build_dir/final.v
