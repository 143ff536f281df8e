# Shared steps from the clock tree on

# These steps time both modes at the slow and fast corners. Each level's settings give corner_libraries
# (corner and Liberty files), sdc_file and shift_sdc_file.

# Open a stage with the libraries of both corners
proc load_stage_corners {name} {
  define_corners {*}[dict keys $::corner_libraries]
  dict for {corner files} $::corner_libraries {
    foreach file $files {
      if {![file exists $file]} { error "no timing view $file" }
      read_liberty -corner $corner $file
    }
  }
  read_db $::build_dir/$name.odb
  puts "flow: loaded $name at the corners [dict keys $::corner_libraries]"
}

# Read the constraints of both modes against the built tree
# The functional constraints time the corners of the session and the shift constraints a copy of each,
# so that repair also sees the scan paths and the crossings that shift mode times. The port budgets count
# from the register nearest the mean clock arrival, so the wires are estimated, or their SPEF file read
# with -spef, before the constraints, and again after them for the port loads that they set.
proc read_tree_constraints {args} {
  if {[lindex $args 0] eq "-spef"} {
    set parasitics [list read_spef [lindex $args 1]]
  } else {
    set parasitics [list estimate_parasitics {*}$args]
  }
  set_mode func
  set_mode shift
  dict for {corner files} $::corner_libraries {
    if {"shift_$corner" ni [lmap scene [get_scenes] { get_name $scene }]} {
      define_scene shift_$corner -mode shift -liberty $files
    }
  }
  set_mode func
  source $::platform/setRC.tcl
  {*}$parasitics
  set ::clock_tree_built 1
  read_constraints $::sdc_file
  set_mode shift
  read_constraints $::shift_sdc_file
  if {[info exists ::pin_mode] && $::pin_mode} { read_pin_constraints }
  set_mode func
  {*}$parasitics
}

# Time the functional constraints from the clock ports themselves
# With the tree taken as not built, the port budgets count from the clock port, where the front end
# launches its samples. This mode adds the hold delay that such inputs need after the tree's insertion
# delay, while the other modes keep the budgets at the mean arrival that the sign-off judges.
proc read_pin_constraints {} {
  set_mode pin
  dict for {corner files} $::corner_libraries {
    if {"pin_$corner" ni [lmap scene [get_scenes] { get_name $scene }]} {
      define_scene pin_$corner -mode pin -liberty $files
    }
  }
  set ::clock_tree_built 0
  read_constraints $::sdc_file
  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
}

# Report timing at each corner of both modes
# The worst paths of every scene go to the stage's report, and one line a scene to the log.
proc report_corners {name} {
  set file $::build_dir/reports/$name.timing.rpt
  file mkdir [file dirname $file]
  set channel [open $file w]
  close $channel
  foreach scene [lmap scene [get_scenes] { get_name $scene }] {
    set channel [open $file a]
    puts $channel "\n== $scene"
    close $channel
    report_checks -scenes $scene -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} >> $file
    report_checks -scenes $scene -path_delay min -group_path_count 3 -format full_clock_expanded >> $file
    puts [format "flow: %s %s wns %.3f ns, tns %.3f ns, hold %.3f ns, hold tns %.3f ns" $name $scene \
      [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
      [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}

# Stop at any net of a tree from a port with more loads than the fanout limit
# The walk passes buffers, inverters and clock gates, and tells how many of them it passed.
proc check_tree_fanout {port limit} {
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  set cells 0
  set worst 0
  set over 0
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        incr loads
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} [[$inst getMaster] getName]]} {
          incr cells
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
          }
        }
      }
      if {$loads > $worst} { set worst $loads }
      if {$loads > $limit} {
        incr over
        puts "flow: [$net getName] of $port drives $loads pins"
      }
    }
    set nets $next
  }
  if {$over} { error "$over nets of $port drive more than $limit pins" }
  puts "flow: $port reaches its loads through $cells cells, at most $worst loads a net"
}

# Stop at a clock gate whose test enable does not follow the scan enable port
# Shift mode clocks every register only if each gate's SCE is the port's value, through buffers and an even
# number of inverters, which repair puts in pairs.
proc check_gate_test_enables {port} {
  set gates 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match {sg13g2_*lgcp*} [[$inst getMaster] getName]]} continue
    set test_enable [$inst findITerm SCE]
    if {$test_enable eq "NULL"} continue
    incr gates
    set net [$test_enable getNet]
    set inversions 0
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
      set next "NULL"
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set master [[[$iterm getInst] getMaster] getName]
        if {[string match {sg13g2_buf_*} $master] || [string match {sg13g2_inv_*} $master]} {
          set next [[[$iterm getInst] findITerm A] getNet]
          if {[string match {sg13g2_inv_*} $master]} { incr inversions }
        }
      }
      set net $next
    }
    if {$net eq "NULL" || [[lindex [$net getBTerms] 0] getName] ne $port || $inversions % 2} {
      error "[$inst getName]/SCE does not follow $port"
    }
  }
  puts "flow: the test enables of $gates clock gates come from $port"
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
