# Bus plan of the routed top

set def_file $::env(BUS_DEF)
set report_file $::env(BUS_REPORT)
set lane_master cdr_lane
set sram_master RM_IHPSG13_2P_256x16_c2_bm_bist
set repeater_cells {^sg13g2_(buf|inv|dlygate)}
# The samples' hold latches (sg13g2_dllrq_1) pass each word on within its cycle, so a bus runs through them
# as through logic. Other latches count as registers.
set register_cells {^sg13g2_(s?df|dlh|dll(?!rq_1))}
set skipped_cells {^sg13g2_(tie|antenna|fill|decap|slgcp)}
set max_stages 6
set loose_limit 2000
set failures {}
set loose 0

# The lane is an abstract at the top, so its share of the symbol path is taken from the lane
# pipeline (stages 1 to 6, plus up to two cycles of gearbox wait). The bound is the pipeline's.
set lane_cycles {6 8}
set pipeline_bound 16

# Record a failure
proc fail {text} {
  puts "bus_plan: FAIL: $text"
  lappend ::failures $text
}

# Return an object's name as written in the netlist
proc plain_name {object} {
  string map {\\ ""} [$object getName]
}

# Read the layout
foreach lef $::env(BUS_LEFS) { read_lef $lef }
set stamp [list [file size $def_file] [file mtime $def_file]]
read_def $def_file
if {[list [file size $def_file] [file mtime $def_file]] ne $stamp} {
  puts "bus_plan: FAIL: $def_file changed while it was read, run again"
  exit 1
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "bus_plan: read $def_file ([llength [$block getNets]] nets)"

# Tell terminals apart
# A terminal is a dbITerm or a dbBTerm. A port drives the top's net when it is an input.
proc is_iterm {term} {
  string match *dbITerm* $term
}

proc drives {term} {
  set direction [$term getIoType]
  if {[is_iterm $term]} { return [expr {$direction eq "OUTPUT"}] }
  expr {$direction eq "INPUT"}
}

proc term_name {term} {
  if {[is_iterm $term]} {
    return "[plain_name [$term getInst]]/[[$term getMTerm] getName]"
  }
  plain_name $term
}

proc cell_of {term} {
  if {![is_iterm $term]} { return "" }
  [[$term getInst] getMaster] getName
}

proc net_driver {net} {
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    if {[drives $term]} { return $term }
  }
  return NULL
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} continue
    lappend nets [$iterm getNet]
  }
  return $nets
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      return $iterm
    }
  }
  return NULL
}

proc is_repeater {term} {
  expr {[is_iterm $term] && [regexp $::repeater_cells [cell_of $term]]}
}

# Find the regions
# The boxes must not overlap. The strip runs across the gaps at its own height, and each gap takes
# the rest of the SRAM rows' height between two pairs. Wire outside every box (the north band and
# the margins) counts as other.
proc box_of {inst} {
  set box [$inst getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

set lanes [lsort -index 1 -integer [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $lane_master} continue
  list $inst {*}[box_of $inst]
}]]
set srams [lsort -index 1 -integer [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  list $inst {*}[box_of $inst]
}]]
if {[llength $lanes] != 4 || [llength $srams] != 8} {
  puts "bus_plan: FAIL: [llength $lanes] lanes and [llength $srams] SRAMs, not 4 and 8"
  exit 1
}
set die [$block getDieArea]
set east_edge [tcl::mathfunc::max {*}[lmap lane $lanes { lindex $lane 3 }]]
set row_split [expr {([tcl::mathfunc::min {*}[lmap sram $srams { lindex $sram 2 }]] + \
  [tcl::mathfunc::max {*}[lmap sram $srams { lindex $sram 4 }]]) / 2}]
set lower_row [lmap sram $srams { if {[lindex $sram 4] <= $row_split} { set sram } else continue }]
set upper_row [lmap sram $srams { if {[lindex $sram 2] >= $row_split} { set sram } else continue }]
set strip_south [tcl::mathfunc::max {*}[lmap sram $lower_row { lindex $sram 4 }]]
set strip_north [tcl::mathfunc::min {*}[lmap sram $upper_row { lindex $sram 2 }]]
set row_south [tcl::mathfunc::min {*}[lmap sram $lower_row { lindex $sram 2 }]]
set row_north [tcl::mathfunc::max {*}[lmap sram $upper_row { lindex $sram 4 }]]
set pair_west [tcl::mathfunc::min {*}[lmap sram $srams { lindex $sram 1 }]]

set regions {}
foreach lane $lanes { lappend regions lane [lrange $lane 1 4] }
foreach sram $srams { lappend regions sram [lrange $sram 1 4] }
foreach west [lrange $lanes 0 end-1] east [lrange $lanes 1 end] {
  lappend regions channel [list [lindex $west 3] [expr {max([lindex $west 2], [lindex $east 2])}] \
    [lindex $east 1] [expr {min([lindex $west 4], [lindex $east 4])}]]
}
lappend regions strip [list $pair_west $strip_south $east_edge $strip_north]
set pairs [lsort -integer -index 0 [lmap sram $lower_row { list [lindex $sram 1] [lindex $sram 3] }]]
foreach west $pairs east [concat [lrange $pairs 1 end] [list [list $east_edge $east_edge]]] {
  if {[lindex $east 0] <= [lindex $west 1]} continue
  lappend regions gap [list [lindex $west 1] $row_south [lindex $east 0] $strip_south]
  lappend regions gap [list [lindex $west 1] $strip_north [lindex $east 0] $row_north]
}
lappend regions east [list $east_edge [$die yMin] [$die xMax] [$die yMax]]
set lane_south [tcl::mathfunc::min {*}[lmap lane $lanes { lindex $lane 2 }]]
set lane_north [tcl::mathfunc::max {*}[lmap lane $lanes { lindex $lane 4 }]]
lappend regions south [list [$die xMin] [$die yMin] $east_edge $lane_south]
lappend regions slot [list [$die xMin] $lane_north $east_edge $row_south]
set region_names {sram lane channel strip gap slot south east other}
puts [format "bus_plan: regions from %d lanes and %d SRAMs, strip %.2f to %.2f um, east part from %.2f um" \
  [llength $lanes] [llength $srams] [expr {double($strip_south) / $dbu}] [expr {double($strip_north) / $dbu}] \
  [expr {double($east_edge) / $dbu}]]

# Clip a segment to the regions
proc clip {x1 y1 x2 y2} {
  set shares [dict create]
  set rest [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
  foreach {name box} $::regions {
    lassign $box west south east north
    if {$y1 == $y2} {
      if {$y1 < $south || $y1 >= $north} continue
      set inside [expr {min(max($x1, $x2), $east) - max(min($x1, $x2), $west)}]
    } else {
      if {$x1 < $west || $x1 >= $east} continue
      set inside [expr {min(max($y1, $y2), $north) - max(min($y1, $y2), $south)}]
    }
    if {$inside <= 0} continue
    dict incr shares $name $inside
    incr rest -$inside
  }
  if {$rest > 0} { dict incr shares other $rest }
  return $shares
}

# Decode a net's wire
# Each net is decoded once into a graph of its wire points, with its length by layer and region.
set path_iterator [odb::dbWirePathItr]
set wire_path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]

proc wire_of {net} {
  global wires
  if {[info exists wires($net)]} { return $wires($net) }
  set graph [dict create]
  set layers [dict create]
  set places [dict create]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $::path_iterator begin $wire
    while {[$::path_iterator getNextPath $::wire_path]} {
      set point [$::wire_path cget -point]
      set from [list [$point getX] [$point getY]]
      while {[$::path_iterator getNextShape $::path_shape]} {
        set point [$::path_shape cget -point]
        set to [list [$point getX] [$point getY]]
        set shape [$::path_shape cget -shape]
        if {[$shape isSegment] && $to ne $from} {
          lassign $from x1 y1
          lassign $to x2 y2
          set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
          dict lappend graph $from $to $length
          dict lappend graph $to $from $length
          dict incr layers [[$::path_shape cget -layer] getName] $length
          dict for {name inside} [clip $x1 $y1 $x2 $y2] { dict incr places $name $inside }
        } elseif {![dict exists $graph $to]} {
          dict set graph $to {}
        }
        set from $to
      }
    }
  }
  set wires($net) [list $graph $layers $places]
}

# Find the wire point nearest a terminal
proc terminal_point {graph term} {
  set box [$term getBBox]
  set best {}
  set best_distance {}
  foreach point [dict keys $graph] {
    lassign $point x y
    set dx [expr {max([$box xMin] - $x, 0, $x - [$box xMax])}]
    set dy [expr {max([$box yMin] - $y, 0, $y - [$box yMax])}]
    if {$best_distance eq "" || $dx + $dy < $best_distance} {
      set best $point
      set best_distance [expr {$dx + $dy}]
    }
  }
  list $best $best_distance
}

# Measure the wire from a net's driver
proc distances {net} {
  global reach
  if {[info exists reach($net)]} { return $reach($net) }
  set graph [lindex [wire_of $net] 0]
  set driver [net_driver $net]
  set result [dict create]
  if {[dict size $graph] && $driver ne "NULL"} {
    set start [lindex [terminal_point $graph $driver] 0]
    dict set result $start 0
    set queue [list $start]
    for {set index 0} {$index < [llength $queue]} {incr index} {
      set point [lindex $queue $index]
      set here [dict get $result $point]
      foreach {next length} [dict get $graph $point] {
        set distance [expr {$here + $length}]
        if {![dict exists $result $next] || $distance < [dict get $result $next]} {
          dict set result $next $distance
          lappend queue $next
        }
      }
    }
  }
  set reach($net) $result
}

# Describe a terminal by kind, name and pin
proc describe {term} {
  global descriptions
  if {[info exists descriptions($term)]} { return $descriptions($term) }
  if {![is_iterm $term]} { return [set descriptions($term) [list port [plain_name $term] ""]] }
  set inst [$term getInst]
  set master [[$inst getMaster] getName]
  set kind cell
  if {[regexp $::register_cells $master]} {
    set kind register
  } elseif {$master in [list $::lane_master $::sram_master]} {
    set kind block
  } elseif {[regexp $::skipped_cells $master]} {
    set kind skipped
  }
  set descriptions($term) [list $kind [plain_name $inst] [[$term getMTerm] getName]]
}

proc sinks {net} {
  lmap term [concat [$net getITerms] [$net getBTerms]] {
    if {[drives $term] || [lindex [describe $term] 0] eq "skipped"} continue
    set term
  }
}

# Collect the landings of a net within one cycle
# A landing is a register data pin, block pin or port that the net reaches through logic, with the
# longest wire to it. Scan, clock and reset pins of a register are not data, so a scan chain never
# lands. A terminal that the wire misses counts as loose and lands at the driver's distance.
proc landings {net} {
  global cones
  if {[info exists cones($net)]} { return $cones($net) }
  set cones($net) {}
  set graph [lindex [wire_of $net] 0]
  set reached [distances $net]
  set result [dict create]
  foreach term [sinks $net] {
    lassign [terminal_point $graph $term] point gap
    if {[dict size $graph] && (![dict exists $reached $point] || $gap > $::loose_limit)} { incr ::loose }
    set distance [expr {[dict exists $reached $point] ? [dict get $reached $point] : 0}]
    lassign [describe $term] kind name pin
    if {$kind eq "cell"} {
      foreach out [output_nets [$term getInst]] {
        dict for {landing further} [landings $out] {
          set total [expr {$distance + $further}]
          if {![dict exists $result $landing] || $total > [dict get $result $landing]} {
            dict set result $landing $total
          }
        }
      }
    } elseif {$kind ne "register" || $pin eq "D"} {
      dict set result $term $distance
    }
  }
  set cones($net) $result
}

# Find the longest wire to a landing that passes a test
proc wire_length {net test} {
  set longest -1
  dict for {term distance} [landings $net] {
    if {$distance > $longest && [{*}$test {*}[describe $term]]} { set longest $distance }
  }
  return $longest
}

# List the nets on the way to those landings
proc path_nets {net test} {
  set found {}
  set seen [dict create]
  set stack [list $net]
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    if {[wire_length $net $test] < 0} continue
    lappend found $net
    foreach term [sinks $net] {
      if {[lindex [describe $term] 0] eq "cell"} { lappend stack {*}[output_nets [$term getInst]] }
    }
  }
  return $found
}

# Find a sink's driver behind any repeaters
proc source_of {sink} {
  set driver [net_driver [$sink getNet]]
  while {$driver ne "NULL" && [is_repeater $driver]} {
    set input [input_iterm [$driver getInst]]
    if {$input eq "NULL"} break
    set driver [net_driver [$input getNet]]
  }
  return $driver
}

# Count the register stages to a destination
# Returns {stages stations}, with -1 stages where the destination is out of reach. With through_sram
# set, an SRAM's write data goes on at its read data as one stage, because the pipeline leaves out
# the residence in between.
proc stages {driver destination {through_sram 0}} {
  set frontier [list [list [$driver getNet] {}]]
  set seen_registers [dict create]
  for {set stage 0} {$stage <= $::max_stages} {incr stage} {
    set next {}
    set seen_nets [dict create]
    set stack $frontier
    while {[llength $stack]} {
      lassign [lindex $stack end] net path
      set stack [lrange $stack 0 end-1]
      if {[dict exists $seen_nets $net]} continue
      dict set seen_nets $net 1
      foreach term [sinks $net] {
        lassign [describe $term] kind name pin
        if {[{*}$destination $kind $name $pin]} { return [list $stage $path] }
        if {$kind eq "port"} continue
        set inst [$term getInst]
        if {$kind eq "block"} {
          if {$through_sram && [[$inst getMaster] getName] eq $::sram_master && [string match A_DIN* $pin]} {
            foreach out [output_nets $inst] { lappend next [list $out [concat $path [list $name]]] }
          }
        } elseif {$kind eq "register"} {
          if {$pin ne "D" || [dict exists $seen_registers $name]} continue
          dict set seen_registers $name 1
          foreach out [output_nets $inst] { lappend next [list $out [concat $path [list $name]]] }
        } else {
          foreach out [output_nets $inst] { lappend stack [list $out $path] }
        }
      }
    }
    set frontier $next
  }
  list -1 {}
}

# Test destinations
proc lane_pin {pattern kind name pin} {
  expr {$kind eq "block" && [string match u_lane* $name] && [string match $pattern $pin]}
}

proc register_in {include exclude kind name pin} {
  expr {$kind eq "register" && $pin eq "D" && [regexp $include $name] && ($exclude eq "" || ![regexp $exclude $name])}
}

proc register_is {register kind name pin} {
  expr {$kind eq "register" && $pin eq "D" && $name eq $register}
}

proc port_named {pattern kind name pin} {
  expr {$kind eq "port" && [string match $pattern $name]}
}

proc port_is {port kind name pin} {
  expr {$kind eq "port" && $name eq $port}
}

proc sram_or_register {include exclude kind name pin} {
  if {$kind eq "block"} { return [expr {[string match g_deskew* $name] && [string match B_* $pin]}] }
  register_in $include $exclude $kind $name $pin
}

proc next_node {kind name pin} {
  expr {[lane_pin ring_*_in* $kind $name $pin] || [register_in {^u_ring_root\.} "" $kind $name $pin] || \
    [port_named ring_*_out* $kind $name $pin]}
}

proc lane_of {name} {
  if {[regexp {(?:u_lane|g_deskew\[|sample_l)(\d)} $name -> lane]} { return $lane }
  return shared
}

# Find the registers that land in a unit
proc registers_into {from_unit to_unit} {
  set found {}
  foreach inst [$::block getInsts] {
    if {![regexp $::register_cells [[$inst getMaster] getName]] || ![regexp $from_unit [plain_name $inst]]} continue
    foreach out [$inst getITerms] {
      if {[$out getIoType] ne "OUTPUT" || [$out getNet] eq "NULL"} continue
      if {[wire_length [$out getNet] [list register_in $to_unit ""]] >= 0} { lappend found $out }
    }
  }
  return $found
}

# Find the registers that a driver lands on
proc registers_after {driver} {
  set found {}
  dict for {term distance} [landings [$driver getNet]] {
    if {[lindex [describe $term] 0] ne "register"} continue
    foreach out [[$term getInst] getITerms] {
      if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} { lappend found $out }
    }
  }
  return $found
}

# Find the bits of each bus
# A bit is {group hops}, and each hop is {driver landing destination}. The wire of a hop runs from
# its driver to the farthest landing that passes the landing test, and the stations are counted
# from its driver to the destination. A hop with an empty driver takes the longest wire to its
# destination from the first of the driver lists in its landing field that reaches it.
set titles [dict create \
  samples "samples, each lane" \
  symbols "lane symbols to strip" \
  read_data "deskew read data to east quarter" \
  link "lane-order mux to output pins" \
  status "marker status, write count and fill, strip to east quarter" \
  commands "read and hold commands, east quarter to strips" \
  ring "register ring"]
set buses [dict create]
puts "bus_plan: finding the buses"

# Samples
set bits {}
foreach bterm [$block getBTerms] {
  if {![string match sample_l* [plain_name $bterm]] || [$bterm getNet] eq "NULL"} continue
  lappend bits [list [lane_of [plain_name $bterm]] [list [list $bterm {lane_pin sample_in*} {lane_pin sample_in*}]]]
}
dict set buses samples $bits

# Lane symbols
set bits {}
foreach lane $lanes {
  set inst [lindex $lane 0]
  foreach iterm [$inst getITerms] {
    if {![string match sym_* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    set strip {register_in {^g_deskew\[} ""}
    lappend bits [list [lane_of [plain_name $inst]] [list [list $iterm $strip $strip]]]
  }
}
dict set buses symbols $bits

# Read data from the registers on the SRAM outputs
set bits {}
set read_registers {}
foreach sram $srams {
  foreach iterm [[lindex $sram 0] getITerms] {
    if {![string match B_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    lappend read_registers {*}[registers_after $iterm]
  }
}
set stations {}
foreach out [lsort -unique $read_registers] {
  lappend bits [list [lane_of [plain_name [$out getInst]]] \
    [list [list $out {register_in {^u_order\.} ""} {register_in {^u_order\.link_} ""}]]]
  lappend stations {*}[registers_after $out]
}
dict set buses read_data $bits

# A link bit runs from the band station through the lane-order mux to the output register, and on
# from the register to its pin. The valid bits carry no read data, so theirs runs from the
# alignment control's slot pipeline. The reset distribution also reaches every output register
# through its synchronous reset and never counts.
set bits {}
set stations [lsort -unique [lmap out $stations { if {[string match u_order.* [plain_name [$out getInst]]]} { set out } else continue }]]
set pipeline [registers_into {^u_align\.} {^u_order\.link_}]
foreach bterm [$block getBTerms] {
  if {![string match link_* [plain_name $bterm]] || [$bterm getNet] eq "NULL"} continue
  set register [source_of $bterm]
  if {$register eq "NULL" || [lindex [describe $register] 0] ne "register"} {
    fail "no register drives [plain_name $bterm]"
    continue
  }
  set name [plain_name [$register getInst]]
  lappend bits [list shared [list [list {} [list $stations $pipeline] [list register_is $name]] \
    [list $register [list port_is [plain_name $bterm]] [list port_is [plain_name $bterm]]]]]
}
dict set buses link $bits

# Status and commands
# Each lands on a station in the unit at its far end, the alignment control's input registers or
# the strip's command registers, all named *_q. The destination is the logic behind the station.
set bits {}
foreach out [registers_into {^g_deskew\[} {^u_align\.}] {
  lappend bits [list [lane_of [plain_name [$out getInst]]] \
    [list [list $out {register_in {^u_align\.} ""} {register_in {^u_align\.} {_q(\[|\$|$)}}]]]
}
dict set buses status $bits

set bits {}
foreach out [registers_into {^u_align\.} {^g_deskew\[}] {
  lappend bits [list shared \
    [list [list $out {register_in {^g_deskew\[} ""} {sram_or_register {^g_deskew\[} {\.cmd_[a-z_]+_q(\[|\$|$)}}]]]
}
dict set buses commands $bits

# A ring bit passes the root and the four lanes. Each hop runs from one node's output to the next
# node's input, and the hops of one bit share the bit's pin name.
proc ring_bit {name} {
  regsub {^ring_(data|frame)_(in|out)} $name {\1}
}

set hops [dict create]
foreach bterm [$block getBTerms] {
  set name [plain_name $bterm]
  if {![regexp {^ring_(data|frame)_in} $name] || [$bterm getNet] eq "NULL"} continue
  dict lappend hops [ring_bit $name] $bterm
}
foreach lane $lanes {
  foreach iterm [[lindex $lane 0] getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^ring_(data|frame)_out} $pin] || [$iterm getNet] eq "NULL"} continue
    dict lappend hops [ring_bit $pin] $iterm
  }
}
foreach inst [$block getInsts] {
  if {![regexp $register_cells [[$inst getMaster] getName]] || ![string match u_ring_root.* [plain_name $inst]]} continue
  foreach out [$inst getITerms] {
    if {[$out getIoType] ne "OUTPUT" || [$out getNet] eq "NULL"} continue
    dict for {term distance} [landings [$out getNet]] {
      lassign [describe $term] kind name pin
      if {[lane_pin ring_*_in* $kind $name $pin]} {
        dict lappend hops [ring_bit $pin] $out
      } elseif {[port_named ring_*_out* $kind $name $pin]} {
        dict lappend hops [ring_bit $name] $out
      }
    }
  }
}
set bits {}
dict for {key drivers} $hops {
  lappend bits [list shared [lmap driver [lsort -unique $drivers] { list $driver next_node next_node }] "ring $key"]
}
dict set buses ring $bits

# Measure each bus
set results [dict create]
dict for {bus bits} $buses {
  puts "bus_plan: measuring $bus"
  set started [clock milliseconds]
  set nets [dict create]
  set lengths {}
  set labels {}
  set by_lane [dict create]
  set missed 0
  set stage_counts {}
  set station_names [dict create]
  foreach bit $bits {
    lassign $bit group hop_list label
    set length 0
    set reached 1
    set bit_stages 0
    foreach hop $hop_list {
      lassign $hop driver landing destination
      if {$driver eq ""} {
        set farthest -1
        foreach sources $landing {
          foreach source $sources {
            set wire [wire_length [$source getNet] $destination]
            if {$wire < 0} continue
            set farthest [expr {max($farthest, $wire)}]
            foreach net [path_nets [$source getNet] $destination] { dict set nets $net 1 }
          }
          if {$farthest >= 0} break
        }
        if {$farthest < 0} { set reached 0 } else { incr length $farthest }
        continue
      }
      set farthest [wire_length [$driver getNet] $landing]
      if {$farthest < 0} {
        set reached 0
        continue
      }
      incr length $farthest
      foreach net [path_nets [$driver getNet] $landing] { dict set nets $net 1 }
      lassign [stages $driver $destination] count path
      if {$count < 0} {
        set reached 0
      } else {
        set bit_stages [expr {max($bit_stages, $count)}]
        foreach name $path { dict set station_names [regsub -all {\[\d+\]} [regsub {\$.*$} $name ""] {[*]}] 1 }
      }
    }
    if {!$reached} {
      incr missed
      continue
    }
    lappend lengths $length
    set first [lindex $hop_list 0 0]
    if {$label eq ""} { set label [expr {$first eq "" ? [lindex $hop_list end 2 1] : [term_name $first]}] }
    lappend labels $label
    dict lappend by_lane $group $length
    lappend stage_counts $bit_stages
  }

  # Add up the wire by layer and region
  set total 0
  set layers [dict create]
  set places [dict create]
  set unrouted {}
  dict for {net flag} $nets {
    lassign [wire_of $net] graph net_layers net_places
    if {![dict size $net_layers]} { lappend unrouted [plain_name $net] }
    dict for {layer length} $net_layers {
      dict incr layers $layer $length
      incr total $length
    }
    dict for {name length} $net_places { dict incr places $name $length }
  }

  set title [dict get $titles $bus]
  if {![llength $bits] || ![dict size $nets]} {
    fail "$title: no nets found"
  } elseif {$total == 0} {
    fail "$title: no routed wire on [dict size $nets] nets"
  } elseif {[llength $unrouted]} {
    fail "$title: [llength $unrouted] nets without routed wire ([join [lrange $unrouted 0 4] {, }])"
  }
  if {$missed} { fail "$title: $missed of [llength $bits] bits do not reach their destination" }
  dict set results $bus [dict create bits [llength $bits] nets [dict size $nets] lengths $lengths labels $labels by_lane $by_lane \
    total $total layers $layers places $places stages [lsort -unique -integer $stage_counts] stations $station_names]
  puts [format "bus_plan: %s: %d bits, %d nets, %.0f um of wire, %.1f s" $bus [llength $bits] [dict size $nets] \
    [expr {double($total) / $dbu}] [expr {([clock milliseconds] - $started) / 1000.0}]]
}

# Count the symbol path's stages on the top
set top_stages {}
foreach lane $lanes {
  foreach iterm [[lindex $lane 0] getITerms] {
    if {![string match sym_data* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    lappend top_stages [lindex [stages $iterm {port_named link_sym*} 1] 0]
  }
}
set top_stages [lsort -unique -integer $top_stages]
if {![llength $top_stages] || [lindex $top_stages 0] < 0} {
  fail "symbol path: a lane's symbol pin does not reach link_sym within $max_stages stages"
}

# Write the tables
proc microns {value} {
  expr {double($value) / $::dbu}
}

proc share {part whole} {
  if {!$whole} { return "-" }
  format "%.0f%%" [expr {100.0 * $part / $whole}]
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc row {first values {width 10}} {
  format "%-10s%s" $first [join [lmap value $values { format "%${width}s" $value }] ""]
}

set cycles [dict create samples "%s (lane input register, through the hold latch)" symbols "%s (strip write register)" \
  read_data "%s (band station, output register)" link "%s (output register at the pins)" \
  status "not in the symbol path" commands "not in the symbol path" ring "1 a node on ring_clk"]
set layer_names {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
set lines {}
lappend lines [row Bus {Bits Nets "Min um" "Mean um" "Max um" "Wire mm" "Wire/bit" Stations} 9]
dict for {bus result} $results {
  set lengths [dict get $result lengths]
  set stage_list [dict get $result stages]
  set values [list [dict get $result bits] [dict get $result nets]]
  if {[llength $lengths]} {
    lappend values [format %.0f [microns [tcl::mathfunc::min {*}$lengths]]] [format %.0f [microns [mean $lengths]]] \
      [format %.0f [microns [tcl::mathfunc::max {*}$lengths]]]
  } else {
    lappend values - - -
  }
  lappend values [format %.2f [expr {[microns [dict get $result total]] / 1000}]] \
    [format %.0f [expr {[microns [dict get $result total]] / max(1, [dict get $result bits])}]] \
    [expr {[llength $stage_list] ? [join $stage_list " to "] : "-"}]
  lappend lines [row $bus $values 9]
}
lappend lines ""
lappend lines Cycles
dict for {bus result} $results {
  set stage_list [dict get $result stages]
  set text [dict get $cycles $bus]
  if {[string match *%s* $text]} {
    set text [format $text [expr {[llength $stage_list] ? [join [lmap count $stage_list { expr {$count + 1} }] " to "] : "-"}]]
  }
  lappend lines [format "%-10s%s" $bus $text]
}
lappend lines ""
lappend lines [row Layers $layer_names]
dict for {bus result} $results {
  set layers [dict get $result layers]
  lappend lines [row $bus [lmap layer $layer_names {
    share [expr {[dict exists $layers $layer] ? [dict get $layers $layer] : 0}] [dict get $result total]
  }]]
}
lappend lines ""
lappend lines [row Regions $region_names 8]
dict for {bus result} $results {
  set places [dict get $result places]
  lappend lines [row $bus [lmap name $region_names {
    share [expr {[dict exists $places $name] ? [dict get $places $name] : 0}] [dict get $result total]
  }] 8]
}
lappend lines ""
lappend lines [row "Mean/max" [lmap lane {0 1 2 3} { string cat "lane " $lane " um" }] 14]
dict for {bus result} $results {
  set by_lane [dict get $result by_lane]
  if {![dict exists $by_lane 0]} continue
  lappend lines [row $bus [lmap lane {0 1 2 3} {
    if {![dict exists $by_lane $lane]} { string cat - } else {
      set values [dict get $by_lane $lane]
      format "%.0f/%.0f" [microns [mean $values]] [microns [tcl::mathfunc::max {*}$values]]
    }
  }] 14]
}
lappend lines ""
lappend lines "Longest bit"
dict for {bus result} $results {
  set lengths [dict get $result lengths]
  if {![llength $lengths]} continue
  set index [lsearch -exact -integer $lengths [tcl::mathfunc::max {*}$lengths]]
  lappend lines [format "%-10s%6.0f um from %s" $bus [microns [lindex $lengths $index]] [lindex [dict get $result labels] $index]]
}
lappend lines ""
lappend lines "Stations found"
dict for {bus result} $results {
  set stations [dict get $result stations]
  if {![dict size $stations]} continue
  lappend lines [format "%-10s%s" $bus [join [lsort [dict keys $stations]] ", "]]
}
lappend lines ""
set top_text [join $top_stages " to "]
set path_text "not added up"
if {[llength $top_stages] == 1 && [lindex $top_stages 0] >= 0} {
  set shortest [expr {[lindex $lane_cycles 0] + $top_stages}]
  set longest [expr {[lindex $lane_cycles 1] + $top_stages}]
  set verdict [expr {$longest <= $pipeline_bound ? "within" : "over"}]
  if {$longest > $pipeline_bound} { fail "symbol path: $longest cycles against the bound of $pipeline_bound" }
  set path_text "$shortest to $longest cycles (bound $pipeline_bound)"
  lappend lines "Symbol path: $top_text register stages on the top and [join $lane_cycles { to }] cycles in the lane,\
    $shortest to $longest cycles against the bound of $pipeline_bound ($verdict)"
} else {
  lappend lines "Symbol path: $top_text register stages on the top, not added up"
}
if {$loose} { lappend lines "$loose terminals of the measured nets lie off their wire, and their lengths are short" }
lappend lines "Lengths follow the routed wire from the driver to the landing register or pin, through any\
  repeaters and logic, the longest way. A ring bit adds up its seven hops. Wire and its shares count every\
  branch of the bus's nets, so wire per bit above the mean length is wire that leads elsewhere."

# Write the report
set header [list "Bus plan of $def_file" "md5 [lindex [exec md5sum $def_file] 0]" ""]
set verdict [expr {[llength $failures] ? "FAIL: [llength $failures] failures" : "pass"}]
set bits_total [tcl::mathop::+ {*}[lmap {bus result} $results { dict get $result bits }]]
set longest_bus ""
set longest 0
dict for {bus result} $results {
  foreach length [dict get $result lengths] {
    if {$length > $longest} {
      set longest $length
      set longest_bus $bus
    }
  }
}
set final [format "bus_plan: %s: %d buses, %d bits, longest bit %.0f um (%s), symbol path %s" \
  $verdict [dict size $results] $bits_total [microns $longest] $longest_bus $path_text]
set bit_lines [list "" "Bits, longest first"]
dict for {bus result} $results {
  foreach {length label} [lsort -stride 2 -index 0 -integer -decreasing [concat {*}[lmap length [dict get $result lengths] label [dict get $result labels] { list $length $label }]]] {
    lappend bit_lines [format "%-10s%6.0f um  %s" $bus [microns $length] $label]
  }
}
file mkdir [file dirname $report_file]
set channel [open $report_file w]
puts $channel [join [concat $header $lines $bit_lines [list ""] [lmap text $failures { string cat "FAIL: " $text }] [list $final]] \n]
close $channel
foreach line $lines { puts $line }
puts $final
exit [expr {[llength $failures] ? 1 : 0}]
