# Scan chain stitching

source $::env(FLOW_DIR)/common/flow.tcl
source $::env(FLOW_DIR)/cdr_lane/config.tcl

load_stage 3_1_place_global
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

# Sort the scan flops by clock
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL" || [string match spare_* [$inst getName]]} continue
  set root [clock_root [[$inst findITerm CLK] getNet]]
  dict lappend flops $root $inst
}
dict for {root members} $flops { puts "scan: [llength $members] flops on $root" }

# Mark first synchronizer stages
# A flop whose data cone starts at a flop of the other clock receives a crossing, and no chain may end on it.
set first_stages {}
set root_of {}
dict for {root members} $flops { foreach inst $members { dict set root_of [$inst getName] $root } }
dict for {root members} $flops {
  foreach inst $members {
    foreach start [get_fanin -to [get_pins -of_objects [get_cells [$inst getName]] -filter "name == D"] -startpoints_only -flat] {
      set source [get_name [get_property $start instance]]
      if {[dict exists $root_of $source] && [dict get $root_of $source] ne $root} {
        dict set first_stages [$inst getName] 1
        break
      }
    }
  }
}
puts "scan: [dict size $first_stages] flops receive a crossing"

# Order flops in a U from the north edge
# The west half of a strip is walked south in bands and the east half back north, so both ends of the
# chain lie near the north pins.
proc order_strip {members band} {
  set xs [lsort -real [lmap inst $members { lindex [$inst getLocation] 0 }]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set west {}
  set east {}
  foreach inst $members {
    lassign [$inst getLocation] x y
    set row [expr {int($y / $band)}]
    if {$x < $middle} {
      lappend west [list [expr {-$row}] [expr {$row % 2 ? $x : -$x}] $inst]
    } else {
      lappend east [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
  }
  set order {}
  foreach half [list $west $east] {
    foreach item [lsort -real -index 0 [lsort -real -index 1 $half]] { lappend order [lindex $item 2] }
  }
  return $order
}

# Move a first stage off the end of a chain
proc safe_end {order} {
  for {set i [expr {[llength $order] - 1}]} {$i >= 0} {incr i -1} {
    if {![dict exists $::first_stages [[lindex $order $i] getName]]} {
      set last [lindex $order $i]
      return [concat [lreplace $order $i $i] [list $last]]
    }
  }
  error "every flop of a chain is a first synchronizer stage"
}

# Split each clock's flops into chains by x
set chains {}
dict for {chain root} $scan_chains { dict lappend chains_of_root $root $chain }
dict for {root chain_ids} $chains_of_root {
  if {![dict exists $flops $root]} { error "no scan flops on $root" }
  set members [lsort -real -index 0 [lmap inst [dict get $flops $root] { list [lindex [$inst getLocation] 0] $inst }]]
  set members [lmap item $members { lindex $item 1 }]
  set size [expr {([llength $members] + [llength $chain_ids] - 1) / [llength $chain_ids]}]
  set first 0
  foreach chain $chain_ids {
    set strip [lrange $members $first [expr {$first + $size - 1}]]
    dict set chains $chain [safe_end [order_strip $strip [expr {int($scan_band * $dbu)}]]]
    incr first $size
  }
}
set listed [tcl::mathop::+ {*}[lmap {chain order} $chains { llength $order }]]
set total [tcl::mathop::+ {*}[lmap {root members} $flops { llength $members }]]
if {$listed != $total} { error "$total scan flops, but chains hold $listed" }

# Return the net on a flop's output, making one if it has none
proc output_net {inst} {
  set q [$inst findITerm Q]
  if {[$q getNet] eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]"]
    $q connect $net
  }
  return [$q getNet]
}

# Stitch each chain from scan_in to scan_out
dict for {chain order} $chains {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  foreach inst $order {
    [$inst findITerm SCD] connect $net
    set net [output_net $inst]
  }

  # Free scan_out from its tie cell
  set tied [$scan_out getNet]
  if {$tied ne "NULL"} {
    $scan_out disconnect
    foreach iterm [$tied getITerms] {
      set inst [$iterm getInst]
      if {[string match {sg13g2_tie*} [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
    }
    if {![llength [$tied getITerms]] && ![llength [$tied getBTerms]]} { odb::dbNet_destroy $tied }
  }
  $scan_out connect $net
  puts "scan: chain $chain has [llength $order] flops, [[lindex $order 0] getName] to [[lindex $order end] getName]"
}

save_stage 3_2_scan_stitch
