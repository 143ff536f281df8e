# Top floorplan check

source $::env(FLOW_DIR)/cdr_rx/config.tcl
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_lef
read_lef $lane_lef
read_def $::env(CHECK_DEF)
puts "check: $::env(CHECK_DEF)"

set block [ord::get_db_block]
set tech [$block getTech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

# Targets from the specification
# These are written out here and never read from the flow's settings, so that a changed setting
# cannot pass a layout that the specification refuses. The sample wires are planned at about 40 um,
# so a lane may stand up to 44 um above the die edge. Slot and strip may differ by half a micron from
# their targets, which is more than any grid snap yet far less than a row.
set target_aspect 2.5
set aspect_tolerance 0.005
set sample_wire_limit 44.0
set channel_limit 40.0
set target_slot 20.0
set target_strip 80.0
set gap_tolerance 0.5
set sample_share 0.75
set top_signal_layers {Metal1 Metal5}
set chain_clocks {0 core_clk 1 core_clk 2 core_clk 3 core_clk 4 ring_clk}

# Record a result
proc result {ok text} {
  if {$ok} {
    puts "check: pass: $text"
  } else {
    puts "check: FAIL: $text"
    incr ::failures
  }
}

# Return a box in microns
proc microns {box} {
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $::dbu} }
}

# Return up to five names for a message
proc listing {names} {
  if {![llength $names]} { return "" }
  set more [expr {[llength $names] > 5 ? ", ..." : ""}]
  return " ([join [lrange $names 0 4] {, }]$more)"
}

# Return an instance's name as written in the netlist
proc plain_name {inst} {
  string map {\\ ""} [$inst getName]
}

# Outline
lassign [microns [$block getDieArea]] die_west die_south die_east die_north
set die_width [expr {$die_east - $die_west}]
set die_height [expr {$die_north - $die_south}]
set ratio [expr {$die_width / $die_height}]
result [expr {abs($ratio - $target_aspect) <= $aspect_tolerance * $target_aspect}] \
  [format "outline %.2f x %.2f um, width over height %.4f (target %.1f within %.1f%%)" \
    $die_width $die_height $ratio $target_aspect [expr {100 * $aspect_tolerance}]]

# Lanes and the buses that feed them
set lane_count [llength [lmap inst [$block getInsts] { if {[[$inst getMaster] getName] eq $lane_master} { set inst } else continue }]]
set lanes {}
set fed {}
for {set lane 0} {$lane < 4} {incr lane} {
  set inst [$block findInst u_lane$lane]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $lane_master} continue
  dict set lanes $lane $inst
}
if {![catch {sample_lanes} found]} {
  dict for {lane inst} $found {
    if {[$inst getName] eq "u_lane$lane"} { lappend fed $lane }
  }
  set fed [lsort -integer $fed]
}
result [expr {$lane_count == 4 && [dict size $lanes] == 4 && $fed eq {0 1 2 3}}] \
  "$lane_count lanes, u_lane0 to u_lane3 found as [dict keys $lanes], fed in order by [llength $fed] sample buses"
if {[dict size $lanes] != 4} {
  puts "check: $failures failures, the rest needs all four lanes"
  exit 1
}

# Lane row on the south edge
set lane_box {}
dict for {lane inst} $lanes { dict set lane_box $lane [microns [$inst getBBox]] }
set souths [lsort -unique -real [lmap {lane box} $lane_box { lindex $box 1 }]]
set wests [lmap {lane box} $lane_box { lindex $box 0 }]
set orients [lsort -unique [lmap {lane inst} $lanes { $inst getOrient }]]
set lane_y [lindex $souths 0]
result [expr {[llength $souths] == 1 && $lane_y - $die_south <= $sample_wire_limit && $orients eq "R0" && $wests eq [lsort -real $wests]}] \
  [format "lanes R0 west to east in order u_lane0 to u_lane3, south edges at %s um (at most %.1f um from the die edge), orientations %s" \
    $souths $sample_wire_limit $orients]

# Channels between lanes
for {set lane 1} {$lane < 4} {incr lane} {
  set channel [expr {[lindex [dict get $lane_box $lane] 0] - [lindex [dict get $lane_box [expr {$lane - 1}]] 2]}]
  result [expr {$channel > 0 && $channel <= $channel_limit}] \
    [format "channel between u_lane%d and u_lane%d %.2f um (at most %.1f um)" [expr {$lane - 1}] $lane $channel $channel_limit]
}

# SRAM pairs over the lanes
# A pair belongs to the lane whose deskew unit holds it, since g_deskew[n] takes the symbols of u_lane<n>.
set srams [lmap inst [$block getInsts] { if {[[$inst getMaster] getName] eq $sram_master} { set inst } else continue }]
set lower_souths {}
dict for {lane inst} $lanes {
  lassign [dict get $lane_box $lane] lane_west lane_south lane_east lane_north
  set pair {}
  foreach sram $srams {
    if {[string first "g_deskew\[$lane\]." [plain_name $sram]] == 0} { lappend pair [list [lindex [microns [$sram getBBox]] 1] $sram] }
  }
  if {[llength $pair] != 2} {
    result 0 "lane $lane has [llength $pair] SRAMs in g_deskew\[$lane\], not 2"
    continue
  }
  lassign [lmap item [lsort -real -index 0 $pair] { lindex $item 1 }] lower upper
  lassign [microns [$lower getBBox]] low_west low_south low_east low_north
  lassign [microns [$upper getBBox]] up_west up_south up_east up_north
  lappend lower_souths $low_south
  set slot [expr {$low_south - $lane_north}]
  set strip [expr {$up_south - $low_north}]
  set over [expr {$low_west >= $lane_west && $low_east <= $lane_east && $up_west >= $lane_west && $up_east <= $lane_east}]
  result [expr {$over && [$lower getOrient] eq "MX" && [$upper getOrient] eq "R0" \
      && abs($slot - $target_slot) <= $gap_tolerance && abs($strip - $target_strip) <= $gap_tolerance}] \
    [format "lane %d SRAM pair %s, lower %s, upper %s, slot %.2f um (target %.1f), strip %.2f um (target %.1f)" \
      $lane [expr {$over ? "over the lane" : "not over the lane"}] [$lower getOrient] [$upper getOrient] \
      $slot $target_slot $strip $target_strip]
}
result [expr {[llength $srams] == 8}] "[llength $srams] SRAMs, 8 expected"

# Return the cells that overlap a box
proc cells_in {cells west south east north} {
  set inside {}
  foreach inst $cells {
    lassign [microns [$inst getBBox]] x0 y0 x1 y1
    if {$x0 < $east && $x1 > $west && $y0 < $north && $y1 > $south} { lappend inside [plain_name $inst] }
  }
  return $inside
}

# Keep-outs
# The slot runs from the west edge of u_lane0 to the east edge of u_lane3.
set cells [lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} { set inst } else continue }]
if {[llength $lower_souths]} {
  set slot_box [list [lindex [dict get $lane_box 0] 0] [lindex [dict get $lane_box 0] 3] \
    [lindex [dict get $lane_box 3] 2] [tcl::mathfunc::min {*}$lower_souths]]
  set covered 0
  foreach blockage [$block getBlockages] {
    lassign [microns [$blockage getBBox]] x0 y0 x1 y1
    if {![$blockage isSoft] && $x0 <= [lindex $slot_box 0] && $y0 <= [lindex $slot_box 1] \
        && $x1 >= [lindex $slot_box 2] && $y1 >= [lindex $slot_box 3]} { set covered 1 }
  }
  set inside [cells_in $cells {*}$slot_box]
  result [expr {$covered && ![llength $inside]}] \
    [format "slot %.2f to %.2f um %s, %d cells in it%s" [lindex $slot_box 1] [lindex $slot_box 3] \
      [expr {$covered ? "under a placement blockage" : "without a placement blockage"}] [llength $inside] [listing $inside]]
}
for {set lane 1} {$lane < 4} {incr lane} {
  set west [lindex [dict get $lane_box [expr {$lane - 1}]] 2]
  set east [lindex [dict get $lane_box $lane] 0]
  set inside [cells_in $cells $west $lane_y $east [lindex [dict get $lane_box $lane] 3]]
  result [expr {![llength $inside]}] "[llength $inside] cells in the channel west of u_lane$lane[listing $inside]"
}

# Return a port's pin as its centre x in microns and its edge
proc pin_place {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} { return {} }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set die [$::block getDieArea]
  set edge inside
  if {[$box yMin] <= [$die yMin]} {
    set edge south
  } elseif {[$box yMax] >= [$die yMax]} {
    set edge north
  } elseif {[$box xMin] <= [$die xMin]} {
    set edge west
  } elseif {[$box xMax] >= [$die xMax]} {
    set edge east
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] $edge]
}

# Return the pins of a list of ports that are on another edge or missing
proc off_edge {names edge} {
  lmap name $names {
    set place [pin_place $name]
    if {[llength $place] && [lindex $place 1] eq $edge} continue
    set name
  }
}

# Return the x of each port in a list and the ports not east of the one before
proc row_x {names} {
  set xs [lmap name $names { lindex [pin_place $name] 0 }]
  set disorder {}
  for {set i 1} {$i < [llength $xs]} {incr i} {
    set x [lindex $xs $i]
    set previous [lindex $xs [expr {$i - 1}]]
    if {$x eq "" || $previous eq "" || $x <= $previous} { lappend disorder [lindex $names $i] }
  }
  list $xs $disorder
}

# Sample buses
set samples {}
for {set lane 0} {$lane < 4} {incr lane} {
  for {set bit 0} {$bit < 48} {incr bit} { lappend samples "sample_l$lane\[$bit\]" }
}
set wrong [off_edge $samples south]
lassign [row_x $samples] sample_xs disorder
result [expr {![llength $wrong] && ![llength $disorder]}] \
  "[llength $samples] sample pins on the south edge, bit 0 west and lanes 0 to 3 west to east, [llength $wrong] off the edge[listing $wrong], [llength $disorder] out of order[listing $disorder]"
set sample_east [tcl::mathfunc::max {*}[lmap x $sample_xs { if {$x eq ""} continue; set x }] 0]
set share_limit [expr {$die_west + $sample_share * $die_width}]
result [expr {$sample_east <= $share_limit}] \
  [format "sample pins end at %.2f um, within the west three quarters (%.2f um)" $sample_east $share_limit]
set strays {}
for {set lane 0} {$lane < 4} {incr lane} {
  lassign [dict get $lane_box $lane] lane_west lane_south lane_east
  foreach x [lrange $sample_xs [expr {48 * $lane}] [expr {48 * $lane + 47}]] {
    if {$x eq "" || $x < $lane_west || $x > $lane_east} { lappend strays $lane }
  }
}
result [expr {![llength $strays]}] "each sample bus under its own lane, [llength $strays] pins outside"

# Link output
# The link layer takes link_sym, then link_valid, then link_err, each from bit 0, west to east.
set links {}
foreach {name width} {link_sym 72 link_valid 8 link_err 4} {
  for {set bit 0} {$bit < $width} {incr bit} { lappend links "$name\[$bit\]" }
}
set wrong [off_edge $links south]
lassign [row_x $links] link_xs disorder
result [expr {![llength $wrong] && ![llength $disorder]}] \
  "[llength $links] link pins on the south edge in the link layer's order, [llength $wrong] off the edge[listing $wrong], [llength $disorder] out of order[listing $disorder]"
set link_west [tcl::mathfunc::min {*}[lmap x $link_xs { if {$x eq ""} continue; set x }] $die_east]
set east_others {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {$name in $links} continue
  set place [pin_place $name]
  if {[lindex $place 1] eq "south" && [lindex $place 0] >= $link_west} { lappend east_others $name }
}
result [expr {$link_west >= $share_limit && ![llength $east_others]}] \
  [format "link pins from %.2f um, in the east quarter and at the east end of the south edge%s" $link_west [listing $east_others]]

# Core clock between the samples and the link
lassign [pin_place core_clk] clock_x clock_edge
result [expr {$clock_edge eq "south" && $clock_x > $sample_east && $clock_x < $link_west}] \
  [format "core_clk on the %s edge at %s um, between the samples (%.2f um) and the link (%.2f um)" \
    [expr {$clock_edge eq "" ? "no" : $clock_edge}] $clock_x $sample_east $link_west]

# North edge
set north {core_rst_n ring_rst_n ring_clk scan_en test_mode ring_frame_in ring_frame_out}
for {set bit 0} {$bit < 8} {incr bit} { lappend north "ring_data_in\[$bit\]" "ring_data_out\[$bit\]" }
for {set bit 0} {$bit < 5} {incr bit} { lappend north "scan_in\[$bit\]" "scan_out\[$bit\]" }
set wrong [off_edge $north north]
result [expr {![llength $wrong]}] "[llength $north] ring, reset, ring_clk and test pins on the north edge, [llength $wrong] elsewhere[listing $wrong]"

# Ports outside the plan
set planned [concat $samples $links core_clk $north VDD VSS]
set unplanned [lmap bterm [$block getBTerms] { if {[$bterm getName] ni $planned} { $bterm getName } else continue }]
result [expr {![llength $unplanned]}] "[llength $unplanned] ports outside the pin plan[listing $unplanned]"

# Routing layers
lassign [lmap name $top_signal_layers { [$tech findLayer $name] getRoutingLevel }] lowest_level highest_level
set flow_levels [lmap name [list $min_routing_layer $max_routing_layer] {
  set layer [$tech findLayer $name]
  expr {$layer eq "NULL" ? -1 : [$layer getRoutingLevel]}
}]
result [expr {[lindex $flow_levels 0] >= $lowest_level && [lindex $flow_levels 1] <= $highest_level \
    && [lindex $flow_levels 0] <= [lindex $flow_levels 1]}] \
  "flow routes top signals on $min_routing_layer to $max_routing_layer (allowed [join $top_signal_layers { to }])"
set high {}
set wires 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $highest_level} { lappend high [$bterm getName] }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr wires
  foreach shape [$wire getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $highest_level} { lappend high [$net getName] }
  }
}
set high [lsort -unique $high]
result [expr {![llength $high]}] \
  "signal pins and the wires of $wires routed nets at or below [lindex $top_signal_layers 1], [llength $high] above[listing $high]"

# Sample hold latches
# Each sample pin feeds its lane through one latch of the lane's hold group, which scan leaves as it is.
set latches [lmap inst $cells { if {[[$inst getMaster] getName] eq $sample_latch_master} { set inst } else continue }]
set latched 0
foreach inst $latches {
  if {![regexp {^u_hold([0-3])\.} [plain_name $inst] -> lane]} continue
  set source [[$inst findITerm D] getNet]
  while {$source ne "NULL" && ![llength [$source getBTerms]]} {
    set next "NULL"
    foreach iterm [$source getITerms] {
      if {[$iterm isOutputSignal] && [string match {sg13g2_[bd][ul][fy]*} [[[$iterm getInst] getMaster] getName]]} {
        set next [[[$iterm getInst] findITerm A] getNet]
      }
    }
    set source $next
  }
  if {$source ne "NULL" && [string match "sample_l$lane\\\[*" [[lindex [$source getBTerms] 0] getName]]} { incr latched }
}
result [expr {[llength $latches] == 192 && $latched == 192}] \
  "[llength $latches] sample hold latches, $latched fed by a sample pin of their own lane (192 expected)"

# Scan flops
set plain [lmap inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match {sg13g2_d[fl]*} $master] && $master ne $sample_latch_master} { plain_name $inst } else continue
}]
set scan_flops [lmap inst $cells { if {[$inst findITerm SCD] eq "NULL" || [string match spare_* [$inst getName]]} continue; set inst }]
set spare_flops [lmap inst $cells { if {[$inst findITerm SCD] eq "NULL" || ![string match spare_* [$inst getName]]} continue; set inst }]
result [expr {[llength $spare_flops] > 0}] "[llength $spare_flops] spare scan flops, out of the chains"
result [expr {![llength $plain] && [llength $scan_flops]}] \
  "[llength $scan_flops] scan flops, [llength $plain] flops or latches without scan[listing $plain]"

# Return the scan stops that a net reaches through buffers and inverter pairs
# Repair puts buffers on the chains, so a stop counts only where the path to it is not inverted.
proc scan_stops {net {inverted 0}} {
  set stops {}
  if {$net eq "NULL"} { return $stops }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[[$inst getMaster] isBlock]} {
      if {[string match {scan_in*} $pin] && !$inverted} { lappend stops [list lane $inst $pin] }
    } elseif {$pin eq "SCD"} {
      if {!$inverted} { lappend stops [list flop $inst $pin] }
    } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
      lappend stops {*}[scan_stops [[$inst findITerm X] getNet] $inverted]
    } elseif {[string match {sg13g2_inv_*} $master]} {
      lappend stops {*}[scan_stops [[$inst findITerm Y] getNet] [expr {!$inverted}]]
    }
  }
  if {!$inverted} {
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out*} [$bterm getName]]} { lappend stops [list port $bterm [$bterm getName]] }
    }
  }
  return $stops
}

# Return the port at the root of a clock net
proc clock_root {net} {
  if {$net eq "NULL"} { return "" }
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

# Scan chains
# Each chain must pass u_lane0 to u_lane3 first and then its top flops, entering and leaving every
# lane on its own chain's pins.
set lane_names [lmap {lane inst} $lanes { $inst getName }]
set visited {}
dict for {chain clock} $chain_clocks {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$scan_in eq "NULL" ? "NULL" : [$scan_in getNet]}]
  set top_flops 0
  set passed {}
  set clocks {}
  set early 0
  set ended 0
  set broken ""
  while {$net ne "NULL"} {
    set stops [scan_stops $net]
    if {[llength $stops] != 1} {
      set broken ", [llength $stops] scan loads on net [$net getName]"
      break
    }
    lassign [lindex $stops 0] kind object pin
    if {$kind eq "port"} {
      set ended [expr {$pin eq "scan_out\[$chain\]"}]
      if {!$ended} { set broken ", ends at $pin" }
      break
    }
    if {$kind eq "lane"} {
      lappend passed [$object getName]
      if {$pin ne "scan_in\[$chain\]" || [$object getName] in [lrange $passed 0 end-1]} {
        set broken ", enters [$object getName] at $pin"
        break
      }
      set net [[$object findITerm "scan_out\[$chain\]"] getNet]
      continue
    }
    if {[dict exists $visited [$object getName]]} {
      set broken ", meets [plain_name $object] twice"
      break
    }
    dict set visited [$object getName] 1
    dict set clocks [clock_root [[$object findITerm CLK] getNet]] 1
    if {[llength $passed] == [llength $lane_names]} { incr top_flops } else { incr early }
    set net [[$object findITerm Q] getNet]
  }
  if {$net eq "NULL" && $broken eq ""} { set broken ", open net" }
  result [expr {$ended && $top_flops > 0 && !$early && $passed eq $lane_names && [dict keys $clocks] eq $clock}] \
    "chain $chain: scan_in\[$chain\], $early top flops before the last lane, then [join $passed {, }], then $top_flops top flops on [dict keys $clocks] (target $clock)$broken"
}
result [expr {[dict size $visited] == [llength $scan_flops]}] "chains hold [dict size $visited] of [llength $scan_flops] scan flops"

if {$failures} {
  puts "check: $failures failures"
  exit 1
}
puts "check: floorplan and scan targets met"
