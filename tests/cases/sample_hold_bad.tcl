# Bad input for the sample latches' hold check (flow/cdr_rx/sample_clock.tcl)
#
# The delay cells ahead of lane 0's first latch are taken out of a copy of the final layout, and the check
# must stop. Prints "case: NAME refused" where it does, and "case: NAME passed" where it does not.

source $::env(FLOW_DIR)/common/flow.tcl
source $::env(FLOW_DIR)/common/late.tcl
source $::env(FLOW_DIR)/cdr_rx/config.tcl
source $::env(FLOW_DIR)/cdr_rx/sample_clock.tcl
set out $::env(CASE_DIR)
file mkdir $out

# Time the final layout as the final stage does
load_stage_corners 5_4_fill
read_tree_constraints -spef $::build_dir/final.spef
set good [report_sample_capture $sample_latch_master $out/good.rpt]
if {[catch { check_sample_hold $good } message]} {
  puts "case: the final layout is refused already: $message"
  exit 1
}
puts [format "case: the final layout holds by %+.3f ns" $good]

# Take the delay cells off lane 0's first sample bit
set block [ord::get_db_block]
set latch [$block findInst {u_hold0.g_bit[0].u_cell}]
if {$latch eq "NULL"} { error "no latch u_hold0.g_bit\[0\].u_cell" }
set net [[$latch findITerm D] getNet]
set names {}
while {![llength [$net getBTerms]]} {
  set driver ""
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
  if {$driver eq "" || ![string match sg13g2_dlygate* [[$driver getMaster] getName]] && [llength $names]} break
  if {[string match sg13g2_dlygate* [[$driver getMaster] getName]]} { lappend names [$driver getName] }
  set net [[$driver findITerm A] getNet]
}
if {![llength $names]} { error "no delay cell ahead of lane 0's first latch" }
remove_buffers {*}$names
estimate_parasitics -placement
puts "case: [llength $names] delay cells taken off lane 0's first sample bit"

# Check the copy
set bad [report_sample_capture $sample_latch_master $out/bad.rpt]
if {[catch { check_sample_hold $bad } message]} {
  puts "case: delay_removed refused: $message"
} else {
  puts [format "case: delay_removed passed with %+.3f ns" $bad]
}
