# Lane floorplan check

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
source $::env(FLOW_DIR)/cdr_lane/config.tcl
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_def $::env(CHECK_DEF)
puts "check: $::env(CHECK_DEF)"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

# Record a result
proc result {ok text} {
  if {$ok} {
    puts "check: pass: $text"
  } else {
    puts "check: FAIL: $text"
    incr ::failures
  }
}

# Outline
set die [$block getDieArea]
set core [$block getCoreArea]
set ratio [expr {double([$die dy]) / [$die dx]}]
result [expr {abs($ratio - $height_per_width) <= 0.02 * $height_per_width}] \
  [format "outline %.2f x %.2f um, height over width %.3f (target %.2f)" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] $ratio $height_per_width]

# Utilization and keep-outs
# Placed cells may fill the core up to the target less the room kept for the clock tree and hold repair.
set cell_area 0.0
set outside 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} { incr outside }
}
set placed [expr {$cell_area / ([$core dx] * double([$core dy]))}]
set least [expr {$utilization - $placement_allowance}]
result [expr {$placed >= $least && $placed <= $utilization}] \
  [format "placed utilization %.3f (from %.3f to %.2f)" $placed $least $utilization]
result [expr {$outside == 0}] "$outside cells outside the core"
result [expr {[llength [$block getBlockages]] == 0 && [llength [$block getObstructions]] == 0}] "no blockages or obstructions"
set macros [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]
result [expr {[llength $macros] == 0}] "[llength $macros] macros"

# Return the centre of a port's pin in microns and its edge
proc pin_place {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} { return {} }
  set pins [$bterm getBPins]
  if {![llength $pins]} { return {} }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set die [[ord::get_db_block] getDieArea]
  set edge [expr {$y < [$die dy] / 2.0 / $dbu ? "south" : "north"}]
  if {[$box yMin] > [$die yMin] && [$box yMax] < [$die yMax]} { set edge [expr {$x < [$die dx] / 2.0 / $dbu ? "west" : "east"}] }
  return [list $x $y $edge [[$box getTechLayer] getName]]
}

# Pin sides and order
set south_order {}
set north {}
set layers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {$name in {VDD VSS}} continue
  set place [pin_place $name]
  if {![llength $place]} {
    result 0 "$name has no pin"
    continue
  }
  lassign $place x y edge layer
  dict set layers $layer 1
  if {[string match {sample_in*} $name]} {
    if {$edge ne "south"} { result 0 "$name is on the $edge edge" }
    lappend south_order [list [scan $name {sample_in[%d]}] $x]
  } else {
    if {$edge ne "north"} { result 0 "$name is on the $edge edge" }
    dict set north $name [list $x $layer]
  }
}
set xs [lmap item [lsort -integer -index 0 $south_order] { lindex $item 1 }]
result [expr {[llength $xs] == 48 && $xs eq [lsort -real $xs]}] "48 sample pins on the south edge, bit 0 at the west end"

# List the east group west to east
set east_group {core_clk core_rst_n}
foreach slot {0 1} {
  for {set bit [expr {8 * $slot}]} {$bit < 8 * $slot + 8} {incr bit} { lappend east_group "sym_data\[$bit\]" }
  foreach flag {sym_k sym_err sym_valid sym_marker} { lappend east_group "$flag\[$slot\]" }
}
lappend east_group sym_lock ring_clk ring_rst_n
for {set bit 0} {$bit < 8} {incr bit} { lappend east_group "ring_data_out\[$bit\]" }
lappend east_group ring_frame_out

# East group order, span and layers
set die_width [expr {double([$die dx]) / $dbu}]
set east_xs {}
set east_layers_used {}
foreach name $east_group {
  if {![dict exists $north $name]} {
    result 0 "$name is not on the north edge"
    continue
  }
  lassign [dict get $north $name] x layer
  lappend east_xs $x
  dict set east_layers_used $layer 1
}
set ordered [expr {[llength $east_xs] == [llength $east_group]}]
for {set i 1} {$ordered && $i < [llength $east_xs]} {incr i} {
  if {[lindex $east_xs $i] - [lindex $east_xs [expr {$i - 1}]] < $east_pitch - 0.001} { set ordered 0 }
}
result $ordered "[llength $east_group] east group pins in order, each at least $east_pitch um east of the last"
set east_west [expr {[llength $east_xs] ? [tcl::mathfunc::min {*}$east_xs] : 0.0}]
result [expr {[llength $east_xs] && $east_west >= $die_width - $east_span}] \
  [format "east group from %.2f um, within %.1f um of the east edge at %.2f um" $east_west $east_span $die_width]
set wrong [lmap layer [dict keys $east_layers_used] { if {$layer ni $east_layers} { set layer } else continue }]
result [expr {![llength $wrong] && [dict size $east_layers_used] == [llength $east_layers]}] \
  "east group on [lsort [dict keys $east_layers_used]] (allowed $east_layers)"

# Ring inputs and the rest of the north edge
set ring_in [lmap {name place} $north { if {[string match ring_*_in* $name]} { lindex $place 0 } else continue }]
set rest [lmap {name place} $north { if {![string match ring_*_in* $name] && $name ni $east_group} { lindex $place 0 } else continue }]
result [expr {[llength $ring_in] == 9 && [tcl::mathfunc::max {*}$ring_in] < [tcl::mathfunc::min {*}$rest $east_west]}] \
  "ring inputs at the west end of the north edge"
result [expr {[llength $rest] && [tcl::mathfunc::max {*}$rest] < $east_west}] "[llength $rest] static and scan pins west of the east group"

# Spacing on each layer
set crowded {}
foreach layer [lsort -unique [lmap {name place} $north { lindex $place 1 }]] {
  set row [lsort -real -index 0 [lmap {name place} $north { if {[lindex $place 1] eq $layer} { list [lindex $place 0] $name } else continue }]]
  for {set i 1} {$i < [llength $row]} {incr i} {
    if {[lindex $row $i 0] - [lindex $row [expr {$i - 1}] 0] < $east_pitch - 0.001} { lappend crowded [lindex $row $i 1] }
  }
}
result [expr {![llength $crowded]}] "north pins at least $east_pitch um apart on each layer $crowded"

# Routing layers
set top_level [[[$block getTech] findLayer $max_routing_layer] getRoutingLevel]
set high {}
foreach layer [dict keys $layers] {
  if {[[[$block getTech] findLayer $layer] getRoutingLevel] > $top_level} { lappend high $layer }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} { lappend high [$layer getName] }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} { lappend high [[$shape getTechLayer] getName] }
    }
  }
}
result [expr {![llength $high]}] "pins, grid and wires at or below $max_routing_layer [lsort -unique $high]"
set supply_pins {}
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { result 0 "no $name port"; continue }
  foreach bpin [$bterm getBPins] { foreach box [$bpin getBoxes] { lappend supply_pins [[$box getTechLayer] getName] } }
}
result [expr {[llength $supply_pins] && [lsort -unique $supply_pins] eq $max_routing_layer}] "supply pins on [lsort -unique $supply_pins]"

# Return the scan loads of a net through buffers and inverter pairs
# Repair moves loads behind buffers and inverters, so a scan path counts only where it is not inverted.
proc scan_loads {net {inverted 0}} {
  set loads {}
  if {$net eq "NULL"} { return $loads }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SCD" && !$inverted} {
      lappend loads $inst
    } elseif {[string match {sg13g2_buf_*} $master]} {
      lappend loads {*}[scan_loads [[$inst findITerm X] getNet] $inverted]
    } elseif {[string match {sg13g2_inv_*} $master]} {
      lappend loads {*}[scan_loads [[$inst findITerm Y] getNet] [expr {!$inverted}]]
    }
  }
  if {!$inverted} {
    foreach bterm [$net getBTerms] { if {[string match scan_out* [$bterm getName]]} { lappend loads [$bterm getName] } }
  }
  return $loads
}

# Return the port at the root of a clock net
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

# Scan flops and chains
set plain [lmap inst [$block getInsts] { if {[string match {sg13g2_d[fl]*} [[$inst getMaster] getName]]} { set inst } else continue }]
set scan_flops [lmap inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL" || [string match spare_* [$inst getName]]} continue
  set inst
}]
set spare_flops [lmap inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL" || ![string match spare_* [$inst getName]]} continue
  set inst
}]
result [expr {![llength $plain]}] "[llength $scan_flops] scan flops, [llength $plain] flops or latches without scan"
result [expr {[llength $spare_flops] > 0}] "[llength $spare_flops] spare scan flops, out of the chains"
set visited {}
dict for {chain clock} $scan_chains {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$scan_in eq "NULL" ? "NULL" : [$scan_in getNet]}]
  set length 0
  set clocks {}
  set ended 0
  while {$net ne "NULL" && $length <= [llength $scan_flops]} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} { break }
    set load [lindex $loads 0]
    if {$load eq "scan_out\[$chain\]"} { set ended 1; break }
    if {[string match scan_out* $load] || [dict exists $visited [$load getName]]} { break }
    dict set visited [$load getName] 1
    dict set clocks [clock_root [[$load findITerm CLK] getNet]] 1
    incr length
    set net [[$load findITerm Q] getNet]
  }
  result [expr {$ended && [dict keys $clocks] eq $clock}] "chain $chain: $length flops from scan_in\[$chain\] to scan_out\[$chain\] on [dict keys $clocks]"
}
result [expr {[dict size $visited] == [llength $scan_flops]}] "chains hold [dict size $visited] of [llength $scan_flops] scan flops"

if {$failures} {
  puts "check: $failures failures"
  exit 1
}
puts "check: floorplan and scan targets met"
