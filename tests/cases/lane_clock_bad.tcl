# Bad inputs for the balance of the lanes' clock pins (flow/cdr_rx/lane_clock.tcl)
#
# Each case prints "case: NAME refused" where the procedure stops or fails as it must, and "case: NAME
# passed" where it does not. The target that runs this file counts the lines.

source $::env(FLOW_DIR)/common/flow.tcl
source $::env(FLOW_DIR)/common/late.tcl
source $::env(FLOW_DIR)/cdr_rx/config.tcl
source $::env(FLOW_DIR)/cdr_rx/lane_clock.tcl
set out $::env(CASE_DIR)
file mkdir $out

# Read the lane's fast view and check that the unchanged copy reads
set view $::env(LANE_VIEWS)/cdr_lane_fast.lib
set text [read [set channel [open $view]]]
close $channel
set good [lane_insertion $view core_clk 0.03]
puts [format "case: the view as written gives %.4f ns at 0.03 ns" $good]

# Write a copy of the view with one edit in the core_clk pin group
# The edit is a pair of patterns for regsub, applied once after the pin's header.
proc edited_view {name text pattern replacement} {
  set start [string first "pin(\"core_clk\")" $text]
  if {$start < 0} { error "no core_clk pin in the view" }
  set head [string range $text 0 [expr {$start - 1}]]
  set tail [string range $text $start end]
  if {![regsub $pattern $tail $replacement tail]} { error "case $name: the edit matched nothing" }
  set file $::out/$name.lib
  set channel [open $file w]
  puts -nonewline $channel "$head$tail"
  close $channel
  return $file
}

# Run one refusal case
proc refuse {name file} {
  if {[catch { lane_insertion $file core_clk 0.03 } message]} {
    puts "case: $name refused: $message"
  } else {
    puts "case: $name passed with $message"
  }
}

# The least insertion arc taken away: the search must not run on into ring_clk's arcs
refuse no_min_arc [edited_view no_min_arc $text {timing_type : min_clock_tree_path;} {timing_type : combinational;}]
# The rise table of the greatest insertion arc renamed: the search must not take another arc's table
refuse no_rise_table [edited_view no_rise_table $text \
  {(timing_type : max_clock_tree_path;\s*)cell_rise} {\1cell_other}]
# Every template over a load in place of a transition
set template_text $text
if {![regsub -all {(lu_table_template\(\w+\) \{\s*variable_1 : )input_net_transition} $template_text \
  {\1total_output_net_capacitance} template_text]} { error "case load_template: the edit matched nothing" }
set file $out/load_template.lib
set channel [open $file w]
puts -nonewline $channel $template_text
close $channel
refuse load_template $file

# The balance check on the final layout, with no room at all
# The lanes' mean difference and the lags are not zero on any layout, so with both bounds at zero the check
# must count failures.
load_stage_corners 6_final
read_tree_constraints -spef $::build_dir/final.spef
set ::lane_clock_wires extracted
set failures [report_lane_balance {core_clk ring_clk} $::env(LANE_VIEWS) 0.0 0.0]
puts "case: balance_bounds_zero [expr {$failures ? "refused with $failures failures" : "passed"}]"
