# Shared steps from the clock tree on

# Load the kit at both corners
# Hold is repaired at the fast corner and setup at the slow one, so every stage from the clock tree on reads
# both. Macro views come as a dict of corner and Liberty file.
proc read_corner_libraries {{macro_libraries {}}} {
  define_corners slow fast
  read_lef $::platform/lef/sg13g2_tech.lef
  read_lef $::platform/lef/sg13g2_stdcell.lef
  read_liberty -corner slow $::platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty -corner fast $::platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
  dict for {corner files} $macro_libraries {
    foreach file $files {
      if {![file exists $file]} { error "no timing view $file" }
      read_liberty -corner $corner $file
    }
  }
}

# Open a stage at both corners
proc load_stage_corners {name {macro_libraries {}}} {
  read_corner_libraries $macro_libraries
  read_db $::build_dir/$name.odb
  puts "flow: loaded $name at the slow and fast corners"
}

# Read the constraints of the built tree
# The port budgets follow the mean clock arrival of the tree, which the SDC finds only once the tree is
# marked as built.
proc read_tree_constraints {sdc_file} {
  set ::clock_tree_built 1
  read_constraints $sdc_file
  set_propagated_clock [all_clocks]
}

# Report timing at both corners
proc report_corner_summary {name} {
  set file $::build_dir/reports/$name.timing.rpt
  file mkdir [file dirname $file]
  report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $file
  report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} >> $file
  report_checks -path_delay min -corner slow -group_path_count 2 -format full_clock_expanded >> $file
  report_tns >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  set summary [list \
    setup [worst_slack -max -corner slow] \
    hold_fast [worst_slack -min -corner fast] \
    hold_slow [worst_slack -min -corner slow]]
  puts [format "flow: %s setup %.3f ns (slow), tns %.3f ns, hold %.3f ns (fast), %.3f ns (slow)" $name \
    [dict get $summary setup] [total_negative_slack -max] [dict get $summary hold_fast] [dict get $summary hold_slow]]
  return $summary
}

# Check the buffer tree of a high-fanout input
# Walks from the port through buffers and inverters and stops at any net over the fanout limit.
proc check_fanout_tree {port limit} {
  set block [ord::get_db_block]
  set nets [list [[$block findBTerm $port] getNet]]
  set worst 0
  set sinks 0
  set stages 0
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : ""} }] ""]
      set worst [expr {max($worst, [llength $loads])}]
      if {[llength $loads] > $limit} { error "$port: net [$net getName] drives [llength $loads] inputs, over $limit" }
      foreach iterm $loads {
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || ![regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
          incr sinks
          continue
        }
        incr stages
        foreach out [[$iterm getInst] getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
        }
      }
    }
    set nets $next
  }
  puts "flow: $port reaches $sinks pins through $stages buffers, at most $worst loads a net"
}

# Count the violations of a router report
# A missing report counts as a failure, not as a clean route.
proc count_route_violations {file} {
  if {![file exists $file]} { error "no routing report $file" }
  set channel [open $file]
  set count [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  return $count
}
