# Top final reports

source $::env(FLOW_DIR)/common/flow.tcl
source $::env(FLOW_DIR)/common/late.tcl
source $::env(FLOW_DIR)/cdr_rx/config.tcl
source $::env(FLOW_DIR)/cdr_rx/lane_clock.tcl
source $::env(FLOW_DIR)/cdr_rx/sample_clock.tcl

load_stage_corners 5_4_fill
set block [ord::get_db_block]
set report_dir $::build_dir/reports
file mkdir $report_dir

# Extract the routed wires
# The kit gives one set of extraction rules, so both corners take the same parasitics.
set spef $::build_dir/final.spef
source $::platform/setRC.tcl
extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
write_spef $spef

# Time both corners of both modes against the built tree
read_tree_constraints -spef $spef
report_corners 6_final
report_clock_arrivals 6_final
check_sample_hold [report_sample_capture $sample_latch_master $report_dir/6_final.samples.rpt]

# Check the lanes' balance on the routed wires
# Routing moves the arrivals that the tree stage balanced on estimated wires.
if {[report_lane_balance {core_clk ring_clk} $::env(LANE_VIEWS) $lane_clock_bound $lane_clock_lag]} {
  error "the lanes' clock pins are out of balance on the routed wires"
}
report_checks -path_delay max -group_path_count 20 -format end > $report_dir/6_final.ends.rpt
report_checks -path_delay min -group_path_count 20 -format end >> $report_dir/6_final.ends.rpt

# Check the routing
set drc_file $report_dir/6_final.drc.rpt
drt::check_drc -output_file $drc_file
set channel [open $drc_file]
set violations [regexp -all {violation type} [read $channel]]
close $channel
set antennas [check_antennas -report_file $report_dir/6_final.antenna.rpt]
foreach {count what} [list $violations "routing violations" $antennas "antenna violations"] {
  puts "final: [expr {$count ? "FAIL: " : ""}]$count $what"
}
check_placement -verbose
check_supplies

# Count the cells by kind
set kinds {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {[[$inst getMaster] isBlock]} {
    set kind macro
  } elseif {[string match sg13g2_fill_* $master]} {
    set kind filler
  } elseif {[string match sg13g2_antenna* $master]} {
    set kind diode
  } elseif {[string match clkbuf* $name] || [string match clkinv* $name]} {
    set kind clock
  } elseif {[string match hold* $name]} {
    set kind hold
  } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
    set kind buffer
  } elseif {[string match sg13g2_tie* $master]} {
    set kind tie
  } else {
    set kind logic
  }
  dict incr kinds $kind
}
dict for {kind count} $kinds { puts "final: $count $kind cells" }
report_cell_usage -verbose > $report_dir/6_final.cells.rpt
report_design_area

# Write the results
check_gate_test_enables scan_en
save_stage 6_final
write_def $::build_dir/final.def
write_verilog -remove_cells [get_lib_cells -quiet */$filler_pattern] $::build_dir/final.v
