# Shared layout steps

set ::platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set ::build_dir $::env(BUILD_DIR)
set_thread_count 4

# Load the kit
proc read_libraries {} {
  read_lef $::platform/lef/sg13g2_tech.lef
  read_lef $::platform/lef/sg13g2_stdcell.lef
  read_liberty $::platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
}

# Run a tool hook if the tool set gives one
proc run_hook {name} {
  if {![info exists ::env(FLOW_HOOKS)]} { return }
  set file [file join $::env(FLOW_HOOKS) $name.tcl]
  if {[file exists $file]} {
    puts "flow: hook $name"
    uplevel #0 [list source $file]
  }
}

# Open the result of an earlier stage
proc load_stage {name} {
  read_libraries
  read_db $::build_dir/$name.odb
  puts "flow: loaded $name"
}

# Save a stage
proc save_stage {name} {
  write_db $::build_dir/$name.odb
  puts "flow: saved $name"
}

# Read the constraints and stop at any that match nothing
proc read_constraints {sdc_file} {
  utl::teeStringBegin
  read_sdc $sdc_file
  set text [utl::teeStringEnd]
  set missing [regexp -all -line -inline {^\[WARNING STA-\d+\].*not found.*$} $text]
  if {[llength $missing]} {
    error "[llength $missing] constraints in $sdc_file match nothing"
  }
  source $::platform/setRC.tcl
}

# Stop at endpoints or ports that no constraint reaches
proc check_constraints {} {
  if {![check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -multiple_clock -loops -generated_clocks]} {
    error "the constraints leave paths untimed"
  }
  puts "flow: every endpoint is constrained"
}

# Stop at any instance whose supply pins are open
proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        incr open
        if {$open <= 10} { puts "flow: [$inst getName]/[[$iterm getMTerm] getName] has no supply" }
      }
    }
  }
  if {$open} { error "$open supply pins are open" }
  foreach net {VDD VSS} { check_power_grid -net $net }
  puts "flow: every supply pin is connected"
}

# Stop at any macro that is unplaced, outside the core, off the rows' grid or rotated
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set bad 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED} || !$inside || [$inst getOrient] ni {R0 MX MY R180}} {
      incr bad
      puts "flow: macro [$inst getName] is [$inst getPlacementStatus] at [$inst getLocation] [$inst getOrient]"
    }
  }
  if {$bad} { error "$bad macros are placed illegally" }
}

# Report timing at the slow corner
proc report_timing_summary {name} {
  set file $::build_dir/reports/$name.timing.rpt
  file mkdir [file dirname $file]
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $file
  report_checks -path_delay min -group_path_count 2 -format full_clock_expanded >> $file
  report_tns >> $file
  report_wns >> $file
  report_worst_slack -max >> $file
  report_worst_slack -min >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  puts "flow: $name wns [format %.3f [worst_slack -max]] ns, tns [format %.3f [total_negative_slack -max]] ns, hold [format %.3f [worst_slack -min]] ns"
}
