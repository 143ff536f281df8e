# Top ECO fill and final views

source $::env(FLOW_DIR)/common/flow.tcl
source $::env(FLOW_DIR)/common/late.tcl
source $::env(FLOW_DIR)/cdr_rx_eco/config.tcl

load_stage_corners 3_2_repair
set block [ord::get_db_block]
set report_dir $::build_dir/reports

# Fill the rows
set fillers {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match $filler_pattern [$master getName]]} { lappend fillers [$master getName] }
  }
}
filler_placement [lsort -dictionary $fillers]
global_connect
check_placement -verbose
check_supplies
save_stage 3_3_fill

# Time the extracted layout
set spef $::build_dir/final.spef
source $::platform/setRC.tcl
extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
write_spef $spef
read_tree_constraints -spef $spef
report_corners 6_final
report_design_area

# Write the final views
write_def $::build_dir/final.def
write_verilog -remove_cells [get_lib_cells -quiet */$filler_pattern] $::build_dir/final.v
