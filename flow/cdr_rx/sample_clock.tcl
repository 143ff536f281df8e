# Sample latch clock branch

# Take the hold latches' gate pins off the clock
proc take_sample_latches_off {master} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    set iterm [$inst findITerm GATE_N]
    if {[$iterm getNet] eq "NULL"} { error "[$inst getName]/GATE_N is open" }
    lappend pins $iterm
    $iterm disconnect
  }
  if {![llength $pins]} { error "no $master in the design" }
  puts "clock: [llength $pins] hold latch gates taken off before the tree"
  return $pins
}

# Place a new cell of the latches' branch with its centre at x y, in database units
# No net or cell may share a name: the netlist would give a wire and a cell one name, which a Verilog
# reader refuses.
proc branch_cell {block master name x y} {
  if {[$block findNet $name] ne "NULL" || [$block findInst $name] ne "NULL"} { error "the name $name is taken" }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set cell [$inst getMaster]
  $inst setLocation [expr {int($x - [$cell getWidth] / 2)}] [expr {int($y - [$cell getHeight] / 2)}]
  $inst setPlacementStatus PLACED
  return $inst
}
# Create a net of the latches' branch
proc branch_net {block name} {
  if {[$block findNet $name] ne "NULL" || [$block findInst $name] ne "NULL"} { error "the name $name is taken" }
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  return $net
}

# Build the latches' own branches from the clock port
# Each lane's latches get a branch of their own, from a root buffer at the port that takes the port's net,
# so the branches skip the main tree and the lanes nearer the port are not held to the farthest one's
# insertion. A branch is built here, not by the tree builder: a trunk of inverters from the root to a
# driver at the lane's latches, and a leaf inverter for each group of latches, in the order of their x. The
# tree builder estimates clock wires at 2.5 ohm/um, where Metal5, which carries such runs, has 0.68; it
# cut the trunk into shorter stages than the wire needs and gave each lane a local tree that followed how
# far placement had spread its latches, so that a lane's gate edge moved from one layout to the next
# (runs/cdr_3_1_samples.rst). Here the trunk has the fewest repeating inverters whose segments stay within
# max_segment (um), rounded up to an even number, so that with the root buffer and the driver and leaf
# inverters the latches see the port's edge the right way up. Each leaf drives at most fanout latches.
proc build_sample_branch {port pins root_master trunk_master leaf_master net_name max_segment fanout} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  set box [$bterm getBBox]
  set root_x [$box xMin]
  set root_y [expr {[$box yMax] + 2000}]
  set groups {}
  foreach iterm $pins {
    if {![regexp {^u_hold(\d+)\.} [[$iterm getInst] getName] -> lane]} { error "[[$iterm getInst] getName] is in no lane's hold group" }
    dict lappend groups $lane $iterm
  }
  foreach master [list $root_master $trunk_master $leaf_master] {
    if {[$db findMaster $master] eq "NULL"} { error "no cell $master" }
  }
  if {![string match *inv* $trunk_master] || ![string match *inv* $leaf_master] || [string match *inv* $root_master]} {
    error "the branch wants a buffer at the root and inverters on the trunk and at the leaves"
  }

  set nets {}
  foreach lane [lsort -integer [dict keys $groups]] {
    set latches [lsort -command {apply {{a b} { expr {[lindex [$a getAvgXY] 1] < [lindex [$b getAvgXY] 1] ? -1 : 1} }}} \
      [dict get $groups $lane]]
    set leaves [expr {([llength $latches] + $fanout - 1) / $fanout}]
    set size [expr {([llength $latches] + $leaves - 1) / $leaves}]

    # Leaves
    set leaf_points {}
    set leaf_cells {}
    for {set first 0; set index 0} {$first < [llength $latches]} {incr first $size; incr index} {
      set group [lrange $latches $first [expr {$first + $size - 1}]]
      set x 0.0
      set y 0.0
      foreach iterm $group {
        lassign [$iterm getAvgXY] - ix iy
        set x [expr {$x + $ix}]
        set y [expr {$y + $iy}]
      }
      set x [expr {$x / [llength $group]}]
      set y [expr {$y / [llength $group]}]
      set leaf [branch_cell $block $leaf_master ${net_name}${lane}_leaf$index $x $y]
      set net [branch_net $block ${net_name}${lane}_leaf${index}_out]
      [$leaf findITerm Y] connect $net
      foreach iterm $group { $iterm connect $net }
      lappend leaf_cells $leaf
      lappend leaf_points [list $x $y]
    }

    # Driver at the leaves' centre
    set x 0.0
    set y 0.0
    foreach point $leaf_points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    set drive_x [expr {$x / [llength $leaf_points]}]
    set drive_y [expr {$y / [llength $leaf_points]}]
    set driver [branch_cell $block $trunk_master ${net_name}${lane}_drive $drive_x $drive_y]
    set net [branch_net $block ${net_name}${lane}_drive_out]
    [$driver findITerm Y] connect $net
    foreach leaf $leaf_cells { [$leaf findITerm A] connect $net }

    # Trunk from the root to the driver
    set root [branch_cell $block $root_master ${net_name}${lane}_root $root_x $root_y]
    [$root findITerm A] connect $port_net
    set net [branch_net $block ${net_name}${lane}]
    [$root findITerm X] connect $net
    lappend nets ${net_name}${lane}
    set length [expr {abs($drive_x - $root_x) + abs($drive_y - $root_y)}]
    set repeaters [expr {max(1, int(ceil($length / ($max_segment * 1000.0)))) - 1}]
    if {$repeaters % 2} { incr repeaters }
    for {set index 1} {$index <= $repeaters} {incr index} {
      set share [expr {double($index) / ($repeaters + 1)}]
      set repeater [branch_cell $block $trunk_master ${net_name}${lane}_trunk$index \
        [expr {$root_x + ($drive_x - $root_x) * $share}] $drive_y]
      [$repeater findITerm A] connect $net
      set net [branch_net $block ${net_name}${lane}_trunk${index}_out]
      [$repeater findITerm Y] connect $net
    }
    [$driver findITerm A] connect $net
    puts [format "clock: lane %d: %d latches on %d leaves, driver at %.1f um, trunk %.0f um in %d segments" $lane \
      [llength $latches] [llength $leaf_cells] [expr {$drive_x / 1000.0}] [expr {$length / 1000.0}] [expr {$repeaters + 1}]]
  }
  detailed_placement
  puts "clock: [llength $pins] hold latch gates on [join $nets {, }] from $port"
}

# Return the worst hold slack over the scenes of each sample latch's D pin, by instance name
# The fast pin view binds; every latch must be reported there.
proc sample_hold_slacks {master} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} { lappend names [$inst getName] }
  }
  set pins [lmap name $names { get_pins [string map {[ \\[ ] \\]} $name]/D }]
  set reported {}
  foreach scene [lmap scene [get_scenes] { get_name $scene }] {
    with_output_to_variable text {
      report_checks -to $pins -scenes $scene -path_delay min -group_path_count [llength $pins] -endpoint_path_count 1 \
        -format end
    }
    set found 0
    foreach {- name slack} [regexp -all -inline -line {^(\S+)/D \(\S+\)\s+-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+)} $text] {
      set name [string map {\\ {}} $name]
      if {![dict exists $reported $name] || $slack < [dict get $reported $name]} { dict set reported $name $slack }
      incr found
    }
    if {$scene eq "pin_fast" && $found != [llength $pins]} { error "$found of [llength $pins] sample latches reported in pin_fast" }
  }
  set slacks {}
  foreach name $names {
    set plain [string map {\\ {}} $name]
    if {![dict exists $reported $plain]} { error "no hold slack reported at $name/D" }
    dict set slacks $name [dict get $reported $plain]
  }
  return $slacks
}

# Put the samples' hold delay ahead of the latches
# Each latch needs about 0.3 to 0.4 ns of delay behind its port buffer, since its gate closes that long
# after the core_clk port at the fast corner. Left to timing repair, the delay grew stage by stage from
# whatever cells each round's estimate asked for, two to five a bit, many of them buffers of 0.04 ns on
# top of the delay cells (runs/cdr_3_1_samples.rst). Here each latch below the margin in any scene gets
# one more delay cell of the given kind, bit by bit in rounds, at most limit a bit, before any repair
# runs; hold_sample_paths then keeps later repair off the paths until the extracted wires of the ECO,
# where repair adds to any latch still short. Returns the cells added.
proc add_sample_delay {master cell margin limit} {
  set block [ord::get_db_block]
  set added 0
  for {set round 1} {$round <= $limit} {incr round} {
    set short {}
    dict for {name slack} [sample_hold_slacks $master] {
      if {$slack < $margin} { lappend short $name }
    }
    if {![llength $short]} break
    foreach name $short {
      lassign [[$block findInst $name] getLocation] x y
      insert_buffer -buffer_cell $cell -load_pins [get_pins [string map {[ \\[ ] \\]} $name]/D] \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name sample_delay -net_name sample_delay_net
    }
    detailed_placement
    estimate_parasitics -placement
    incr added [llength $short]
    puts "clock: round $round, [llength $short] sample latches short of a hold margin of $margin ns took a $cell"
  }
  set slacks [dict values [sample_hold_slacks $master]]
  puts [format "clock: %d sample delay cells, hold at the latches from the pin %+.3f to %+.3f ns" $added \
    [tcl::mathfunc::min {*}$slacks] [tcl::mathfunc::max {*}$slacks]]
  return $added
}

# Return the nets and cells from each sample latch's D pin back to its port
proc sample_path_objects {master} {
  set objects {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    set net [[$inst findITerm D] getNet]
    while {1} {
      lappend objects $net
      if {[llength [$net getBTerms]]} break
      set driver ""
      foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
      if {$driver eq "" || ![regexp {^sg13g2_(buf|dlygate)} [[$driver getMaster] getName]]} {
        error "the sample path of [$inst getName] meets [expr {$driver eq "" ? "no driver" : [$driver getName]}] before its port"
      }
      lappend objects $driver
      set net [[$driver findITerm A] getNet]
    }
  }
  return $objects
}

# Hold the sample paths out of timing repair, or release them
# The hold delay of the samples is put in by add_sample_delay at the tree, and the paths are held out of
# the repair that follows it there and at global routing. Global routing's estimate of the paths
# disagreed with both the tree's and the extraction's, and its repair added up to three buffers a bit that
# the extracted wires did not need. The paths are released again before a stage is saved, so that the
# ECO's repair on the extracted wires reaches them.
proc hold_sample_paths {master on} {
  set objects [sample_path_objects $master]
  foreach object $objects { $object setDoNotTouch $on }
  puts "clock: [llength $objects] nets and cells of the sample paths [expr {$on ? "held out of" : "released to"}] repair"
}

# Report the latches' clock arrival at each corner
proc report_sample_branch {master} {
  set arrivals {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    set name [string map {[ \\[ ] \\]} [$inst getName]]/GATE_N
    dict for {corner time} [clock_arrival [get_pins $name]] { dict lappend arrivals $corner $time }
  }
  dict for {corner times} $arrivals {
    puts [format "clock: hold latch gates at %s, %d pins, %.3f to %.3f ns" $corner [llength $times] \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
}

# Return the worst of the required, actual and slack columns of an endpoint report
proc worst_ends {pins scene delay} {
  with_output_to_variable text {
    report_checks -to $pins -scenes $scene -path_delay $delay -group_path_count [llength $pins] -endpoint_path_count 1 \
      -format end
  }
  set rows {}
  foreach {- required actual slack} [regexp -all -inline -line {^\S+ \(\S+\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $text] {
    lappend rows [list $required $actual $slack]
  }
  if {[llength $rows] != [llength $pins]} { error "$scene: [llength $rows] of [llength $pins] endpoints reported" }
  set worst [lindex [lsort -real -index 2 $rows] 0]
  set actuals [lmap row $rows { lindex $row 1 }]
  list [lindex $worst 2] [tcl::mathfunc::min {*}$actuals] [tcl::mathfunc::max {*}$actuals]
}

# Report the samples' capture at each lane, corner and view, and return the latches' worst hold from the pin
# The pin view counts the front end's launch from the core_clk port, the mean view from the mean
# register arrival as the sign-off does. Times are in ns from the launching edge.
proc report_sample_capture {master file} {
  set pin_hold Inf
  set channel [open $file w]
  puts $channel [format "%-5s %-6s %-5s %13s %13s %13s %9s %13s %9s" lane corner view "gate rise" "data at D" \
    "hold at D" "" "data at lane" "slack"]
  foreach lane {0 1 2 3} {
    set gates {}
    set inputs {}
    set outputs {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getName] ne $master || ![string match "u_hold$lane.*" [$inst getName]]} continue
      set name [string map {[ \\[ ] \\]} [$inst getName]]
      lappend gates [get_pins $name/GATE_N]
      lappend inputs [get_pins $name/D]
      set nets [list [[$inst findITerm Q] getNet]]
      while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
          set cell [[[$iterm getInst] getMaster] getName]
          if {$cell eq $::lane_master} {
            lappend outputs [get_pins [[$iterm getInst] getName]/[string map {[ \\[ ] \\]} [[$iterm getMTerm] getName]]]
          } elseif {[regexp {^sg13g2_(buf|inv)_} $cell] && [[$iterm getMTerm] getName] eq "A"} {
            lappend nets [[[$iterm getInst] findITerm [expr {[string match *inv* $cell] ? "Y" : "X"}]] getNet]
          }
        }
      }
    }
    if {[llength $gates] != 48 || [llength $outputs] != 48} { error "lane $lane: [llength $gates] latches, [llength $outputs] lane pins" }
    foreach corner {slow fast} {
      set rises [lmap pin $gates { dict get [clock_arrival $pin] $corner }]
      foreach view {pin func} {
        set scene [expr {$view eq "pin" ? "pin_$corner" : $corner}]
        set delay [expr {$corner eq "slow" ? "max" : "min"}]
        lassign [worst_ends $inputs $scene $delay] input_slack input_low input_high
        if {$scene eq "pin_fast" && $input_slack < $pin_hold} { set pin_hold $input_slack }
        lassign [worst_ends $outputs $scene $delay] output_slack output_low output_high
        puts $channel [format "%-5d %-6s %-5s %6.3f-%6.3f %6.3f-%6.3f %13s %9s %6.3f-%6.3f %+9.3f" $lane $corner $view \
          [tcl::mathfunc::min {*}$rises] [tcl::mathfunc::max {*}$rises] $input_low $input_high \
          [expr {$delay eq "min" ? [format %+.3f $input_slack] : "borrowing"}] "" $output_low $output_high $output_slack]
      }
    }
  }
  close $channel
  puts "clock: sample capture in $file, hold at the latches from the pin [format %+.3f $pin_hold] ns"
  return $pin_hold
}

# Stop where a sample latch misses hold from the pin
# The sign-off times the samples from the mean register arrival only, where the latches hold with room to
# spare. The front end launches from the clock pin, so this is the check of the latches' hold delay.
proc check_sample_hold {hold} {
  if {$hold < 0} { error [format "a sample latch misses hold from the core_clk pin by %.3f ns at the fast corner" [expr {-$hold}]] }
}
