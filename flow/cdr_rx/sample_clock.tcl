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
