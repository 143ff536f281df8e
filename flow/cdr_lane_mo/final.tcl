# Lane metal-only ECO: extraction, timing and final views

source $::env(FLOW_DIR)/common/flow.tcl
source $::env(FLOW_DIR)/common/late.tcl
source $::env(FLOW_DIR)/cdr_lane_mo/config.tcl
set report_dir $::build_dir/reports

load_stage_corners 1_route
check_placement -verbose
check_supplies

# Time the extracted layout
source $::platform/setRC.tcl
extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
write_spef $::build_dir/final.spef
read_tree_constraints -spef $::build_dir/final.spef
report_corners 6_final
report_clock_skew > $report_dir/6_final.skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/6_final.limits.rpt

# Report the paths of the new registers afresh on every run
file delete $report_dir/6_final.new.rpt
foreach flop {spare_0_1_8_dfrbpq_1 spare_1_1_8_dfrbpq_1 spare_1_0_8_dfrbpq_1} {
  foreach mode {func shift} {
    set_mode $mode
    report_checks -through [get_pins $flop/D] -path_delay max -format full_clock_expanded >> $report_dir/6_final.new.rpt
    report_checks -through [get_pins $flop/D] -path_delay min -format full_clock_expanded >> $report_dir/6_final.new.rpt
    report_checks -from [get_pins $flop/CLK] -path_delay min -format full_clock_expanded >> $report_dir/6_final.new.rpt
  }
  set_mode func
}

# Write the final views
write_def $::build_dir/final.def
write_verilog $::build_dir/final.v
