# Top scan chain stitching

source $::env(FLOW_DIR)/common/flow.tcl
source $::env(FLOW_DIR)/cdr_rx/config.tcl

load_stage 3_1_place_global
read_macro_libraries
read_constraints $sdc_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the port at the root of a clock net through buffers and clock gates
proc clock_root {net} {
  foreach bterm [$net getBTerms] { return [$bterm getName] }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} { return [clock_root [$input getNet]] }
    }
  }
  return ""
}

# Sort the top's scan flops by clock
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL" || [string match spare_* [$inst getName]]} continue
  set root [clock_root [[$inst findITerm CLK] getNet]]
  dict lappend flops $root $inst
}
dict for {root members} $flops { puts "scan: [llength $members] flops on $root" }

# Mark first synchronizer stages
# A flop whose data cone starts at a flop of the other clock, or at an asynchronous reset port, receives a
# crossing, and no segment may end on it.
set first_stages {}
set root_of {}
dict for {root members} $flops { foreach inst $members { dict set root_of [$inst getName] $root } }
dict for {root members} $flops {
  foreach inst $members {
    set data [get_pins -of_objects [get_cells [$inst getName]] -filter "name == D"]
    foreach start [get_fanin -to $data -startpoints_only -flat] {
      if {[get_property $start is_port]} {
        if {[get_full_name $start] in $async_resets} {
          dict set first_stages [$inst getName] 1
          break
        }
        continue
      }
      set source [get_name [get_property $start instance]]
      if {[dict exists $root_of $source] && [dict get $root_of $source] ne $root} {
        dict set first_stages [$inst getName] 1
        break
      }
    }
  }
}
puts "scan: [dict size $first_stages] flops receive a crossing"

# Order flops by nearest neighbour from a start point
proc order_nearest {members x y} {
  set left {}
  foreach inst $members { dict set left $inst [$inst getLocation] }
  set order {}
  while {[dict size $left]} {
    set best ""
    set best_distance Inf
    dict for {inst place} $left {
      lassign $place px py
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
    lappend order $best
    lassign [dict get $left $best] x y
    dict unset left $best
  }
  return $order
}

# Move a first stage off the end of a segment
proc safe_end {order} {
  for {set i [expr {[llength $order] - 1}]} {$i >= 0} {incr i -1} {
    if {![dict exists $::first_stages [[lindex $order $i] getName]]} {
      set last [lindex $order $i]
      return [concat [lreplace $order $i $i] [list $last]]
    }
  }
  error "every flop of a segment is a first synchronizer stage"
}

# Find the lanes in front-end order
set lanes [sample_lanes]

# Split each clock's flops into segments by x, east first
# Each segment starts at lane 3's scan output of its chain, which the netlist already routes to scan_out.
set segments {}
dict for {chain root} $scan_chains { dict lappend chains_of_root $root $chain }
dict for {root chain_ids} $chains_of_root {
  if {![dict exists $flops $root]} { error "no scan flops on $root" }
  set members [lsort -real -decreasing -index 0 [lmap inst [dict get $flops $root] { list [lindex [$inst getLocation] 0] $inst }]]
  set members [lmap item $members { lindex $item 1 }]
  set size [expr {([llength $members] + [llength $chain_ids] - 1) / [llength $chain_ids]}]
  set first 0
  foreach chain $chain_ids {
    set part [lrange $members $first [expr {$first + $size - 1}]]
    lassign [[[dict get $lanes 3] findITerm "scan_out\[$chain\]"] getAvgXY] - x y
    dict set segments $chain [safe_end [order_nearest $part $x $y]]
    incr first $size
  }
}
set listed [tcl::mathop::+ {*}[lmap {chain order} $segments { llength $order }]]
set total [tcl::mathop::+ {*}[lmap {root members} $flops { llength $members }]]
if {$listed != $total} { error "$total scan flops, but segments hold $listed" }

# Return the net on a flop's output, making one if it has none
proc output_net {inst} {
  set q [$inst findITerm Q]
  if {[$q getNet] eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]"]
    $q connect $net
  }
  return [$q getNet]
}

# Insert the top's segment between lane 3 and scan_out
# The netlist chains scan_in through lanes 0 to 3 to scan_out. The net that reaches scan_out now feeds the
# segment's first flop, and the segment's last flop drives scan_out. A net that keeps the port's name is
# renamed, because a netlist writer would take it for the port.
dict for {chain order} $segments {
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set net [$scan_out getNet]
  if {$net eq "NULL"} { error "scan_out\[$chain\] is not connected in the netlist" }
  $scan_out disconnect
  if {[$net getName] eq [$scan_out getName]} {
    $net rename "[[dict get $lanes 3] getName]_scan_out\[$chain\]"
  }
  foreach inst $order {
    [$inst findITerm SCD] connect $net
    set net [output_net $inst]
  }
  $scan_out connect $net
  puts "scan: chain $chain runs through lanes 0 to 3, then [llength $order] top flops, [[lindex $order 0] getName] to [[lindex $order end] getName]"
}

# Stop at lane scan pins left open or tied
dict for {lane lane_inst} $lanes {
  foreach iterm [$lane_inst getITerms] {
    if {![string match {scan_*} [[$iterm getMTerm] getName]] || [[$iterm getMTerm] getName] eq "scan_en"} continue
    set net [$iterm getNet]
    set tied [expr {$net ne "NULL" && [llength [lsearch -all -glob [lmap other [$net getITerms] { [[$other getInst] getMaster] getName }] sg13g2_tie*]]}]
    if {$net eq "NULL" || $tied} { error "[$lane_inst getName]/[[$iterm getMTerm] getName] is not on a chain" }
  }
}

save_stage 3_2_scan_stitch
