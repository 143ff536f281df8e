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

# Build the latches' own branches from the clock port
# Each lane's latches get a root buffer of their own at the port, which takes the port's net, so the
# branches skip the main tree and the lanes nearer the port are not held to the farthest one's insertion.
# The tree builder then buffers these nets for the latches alone.
proc build_sample_branch {port pins root_master net_name args} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  set box [$bterm getBBox]
  set groups {}
  foreach iterm $pins {
    if {![regexp {^u_hold(\d+)\.} [[$iterm getInst] getName] -> lane]} { error "[[$iterm getInst] getName] is in no lane's hold group" }
    dict lappend groups $lane $iterm
  }
  set nets {}
  foreach lane [lsort -integer [dict keys $groups]] {
    set root [odb::dbInst_create $block [[ord::get_db] findMaster $root_master] ${net_name}${lane}_root]
    $root setLocation [$box xMin] [expr {[$box yMax] + 2000}]
    $root setPlacementStatus PLACED
    [$root findITerm A] connect $port_net
    set net [odb::dbNet_create $block ${net_name}${lane}]
    $net setSigType CLOCK
    [$root findITerm X] connect $net
    foreach iterm [dict get $groups $lane] { $iterm connect $net }
    lappend nets ${net_name}${lane}
  }
  detailed_placement
  clock_tree_synthesis -clk_nets $nets {*}$args

  # Split a root net over the fanout limit
  # The tree builder can hang a short lane's leaves on the root buffer itself, which the library's fanout
  # limit of 8 does not allow. The leaves then go in groups, west to east, behind buffers of their own.
  foreach name $nets {
    set net [$block findNet $name]
    set loads [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
    if {[llength $loads] <= $::clock_fanout} continue
    set loads [lsort -command {apply {{a b} { expr {[lindex [$a getAvgXY] 1] < [lindex [$b getAvgXY] 1] ? -1 : 1} }}} $loads]
    set groups [expr {([llength $loads] + $::clock_fanout - 1) / $::clock_fanout}]
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
      set group [lrange $loads $first [expr {$first + $size - 1}]]
      set group_pins [lmap iterm $group {
        get_pins "[string map {[ \\[ ] \\]} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
      }]
      insert_buffer -buffer_cell $root_master -load_pins $group_pins -buffer_name ${name}_split -net_name ${name}_split
    }
    puts "clock: $name drove [llength $loads] pins, now $groups buffers"
  }
  detailed_placement
  puts "clock: [llength $pins] hold latch gates on [join $nets {, }] from $port"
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
