# Top global route

source $::env(FLOW_DIR)/common/flow.tcl
source $::env(FLOW_DIR)/common/late.tcl
source $::env(FLOW_DIR)/cdr_rx/config.tcl
source $::env(FLOW_DIR)/cdr_rx/outline.tcl
source $::env(FLOW_DIR)/cdr_rx/sample_clock.tcl

load_stage_corners 4_1_cts
read_tree_constraints -placement
run_hook optimization
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_dir $::build_dir/reports
file mkdir $report_dir

# Put a diode beside each lane input and beside each gate that a lane output drives
# The router judges the lane's pins by the antenna values of its abstract alone, which the placed lane's
# abstract lacked (and test_mode still lacks), and a lane output reaches the gates that it drives only
# through the top metal. An input's diode starts just outside the lane edge, or beside the net's driver
# where the pin faces the slot under an SRAM. A diode legalized from there landed in the strip and drew
# its net down the die edge beside lane 0, whose Metal2 then overflowed.
set diode [[ord::get_db] findMaster $antenna_cell]
set diodes 0
set sram_spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} { lappend sram_spans [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]] }
}
proc add_diode {net x y} {
  set inst [odb::dbInst_create [ord::get_db_block] $::diode "lane_antenna_$::diodes"]
  [$inst findITerm A] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr ::diodes
}
proc driver_place {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    if {[[[$iterm getInst] getMaster] isBlock]} { return [lrange [$iterm getAvgXY] 1 2] }
    return [[$iterm getInst] getLocation]
  }
  foreach bterm [$net getBTerms] {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [$box xMin] [$box yMin]]
  }
  return {}
}
foreach lane [$block getInsts] {
  if {[[$lane getMaster] getName] ne $lane_master} continue
  set box [$lane getBBox]
  foreach iterm [$lane getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] - x y
      set under_sram 0
      foreach span $sram_spans { if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} { set under_sram 1 } }
      if {$y < ([$box yMin] + [$box yMax]) / 2} {
        add_diode $net $x [expr {[$box yMin] - round(($row_y + $macro_halo) * $dbu)}]
      } elseif {$under_sram && [llength [driver_place $net]]} {
        add_diode $net {*}[driver_place $net]
      } else {
        add_diode $net $x [expr {[$box yMax] + round($macro_halo * $dbu)}]
      }
    } else {
      foreach load [$net getITerms] {
        if {$load eq $iterm || ![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} continue
        lassign [[$load getInst] getLocation] x y
        add_diode $net $x $y
      }
    }
  }
}
puts "antenna: $diodes diodes beside the lanes' pins"
global_connect
detailed_placement
check_placement -verbose

# Set the layers and their adjustments
# Metal2 holds the cells' pin access and is derated most. Metal5 carries the long buses over the SRAM rows
# and the lanes, so it keeps almost all of its tracks.
set_routing_layers -signal $min_routing_layer-$max_routing_layer
dict for {layer adjustment} $layer_adjustment { set_global_routing_layer_adjustment $layer $adjustment }

# Route the top
# The router writes the congestion file only where overflow is left at the end.
set congestion_file $report_dir/5_1_global_route.congestion.rpt
file delete $congestion_file
global_route -congestion_report_file $congestion_file -allow_congestion -verbose
estimate_parasitics -global_routing
report_corners 5_1_global_route_unrepaired

# Repair timing on the routed wires at both corners of both modes
global_route -start_incremental
hold_sample_paths $sample_latch_master 1
repair_design
repair_timing -setup -hold -hold_margin $hold_margin
hold_sample_paths $sample_latch_master 0
detailed_placement
file delete $congestion_file
utl::teeStringBegin
global_route -end_incremental -congestion_report_file $congestion_file
set route_log [utl::teeStringEnd]

# Repair antennas on the global routes
repair_antennas $antenna_cell -ratio_margin $antenna_margin
set antennas [check_antennas -report_file $report_dir/5_1_global_route.antenna.rpt]
puts "antenna: $antennas violations left on the global routes"
global_connect
check_placement -verbose

estimate_parasitics -global_routing
report_corners 5_1_global_route
write_guides $::build_dir/5_1_global_route.guide

# Report the worst path of each macro interface
set timing_file $report_dir/5_1_global_route.interfaces.rpt
set srams [get_cells -filter "ref_name == $sram_master"]
set lanes [get_cells -filter "ref_name == $lane_master"]
set sections [list \
  "SRAM read data" [list -through [get_pins -of_objects $srams -filter "direction == output"]] \
  "SRAM inputs" [list -to [get_pins -of_objects $srams -filter "direction == input"]] \
  "lane outputs" [list -through [get_pins -of_objects $lanes -filter "direction == output"]] \
  "lane inputs" [list -to [get_pins -of_objects $lanes -filter "direction == input"]] \
  "link outputs" [list -to [get_ports {link_sym[*] link_valid[*] link_err[*]}]]]
file delete $timing_file
foreach {label selection} $sections {
  set channel [open $timing_file a]
  puts $channel "\n== $label"
  close $channel
  report_checks -path_delay max -fields {cap slew fanout} {*}$selection >> $timing_file
}

# Define the strip and band regions
# The strip is the row between the two SRAM rows, the band the two SRAM rows with the gaps between pairs.
# Both run from lane 0's west edge to the east edge of lane 3.
set band_west [lindex $lane_x 0]
set regions [list \
  strip [list [list $band_west [expr {$sram_low_y + $sram_height}] $east_x $sram_high_y]] \
  band [list [list $band_west $sram_low_y $east_x [expr {$sram_low_y + $sram_height}]] \
    [list $band_west $sram_high_y $east_x $band_top]]]

# Measure layer use in the regions
# A guide box is one gcell wide across its layer's direction, and its wire runs from the centre of its first
# gcell to the centre of its last, so demand is counted as tracks crossing gcell edges, as the router does.
# Capacity is the region's tracks less the router's adjustment, and on Metal2 to Metal4 less the SRAMs,
# which block those layers. Power straps are not taken off.
set pitch {Metal2 0.48 Metal3 0.42 Metal4 0.48 Metal5 0.42}
set horizontal {Metal3 Metal5}
set sram_area [expr {8 * $sram_width * $sram_height}]
set measured_spans [lsort -integer -index 0 -unique $sram_spans]
lset measured_spans 0 0 [expr {[lindex $measured_spans 0 0] + round($strip_feed_end * $dbu)}]
proc between_srams {x} {
  foreach span $::measured_spans {
    if {$x * $::dbu > [lindex $span 0] && $x * $::dbu < [lindex $span 1]} { return 1 }
  }
  return 0
}
set channel [open $::build_dir/5_1_global_route.guide]
set demand {}
set edge_use {}
lassign [lindex $regions 1 0] strip_x0 strip_y0 strip_x1 strip_y1
while {[gets $channel line] >= 0} {
  if {[llength $line] != 5} continue
  lassign [lmap value [lrange $line 0 3] { expr {$value / double($dbu)} }] x0 y0 x1 y1
  set layer [lindex $line 4]
  if {![dict exists $pitch $layer]} continue
  if {$layer in $horizontal} {
    set half [expr {($y1 - $y0) / 2.0}]
    set across [expr {$y0 + $half}]
    set from [expr {$x0 + $half}]
    set to [expr {$x1 - $half}]
    # Count the gcell edges between the SRAMs of a pair that the wire crosses
    if {$across > $strip_y0 && $across < $strip_y1} {
      set gcell_size [expr {2 * $half}]
      set row [expr {round($y0 / $gcell_size)}]
      for {set edge [expr {round($x0 / $gcell_size) + 1}]} {$edge < round($x1 / $gcell_size)} {incr edge} {
        if {[between_srams [expr {$edge * $gcell_size}]]} { dict incr edge_use "$layer $row $edge" }
      }
    }
  } else {
    set half [expr {($x1 - $x0) / 2.0}]
    set across [expr {$x0 + $half}]
    set from [expr {$y0 + $half}]
    set to [expr {$y1 - $half}]
  }
  foreach {name boxes} $regions {
    foreach box $boxes {
      lassign $box rx0 ry0 rx1 ry1
      if {$layer in $horizontal} {
        if {$across < $ry0 || $across > $ry1} continue
        set length [expr {min($to, $rx1) - max($from, $rx0)}]
      } else {
        if {$across < $rx0 || $across > $rx1} continue
        set length [expr {min($to, $ry1) - max($from, $ry0)}]
      }
      if {$length <= 0} continue
      set key "$name $layer"
      set before [expr {[dict exists $demand $key] ? [dict get $demand $key] : 0.0}]
      dict set demand $key [expr {$before + $length}]
    }
  }
}
close $channel

# Find the fullest gcell edges of the strips
# No power shape lies in a strip between Metal2 and Metal5, so an edge's capacity is the layer's tracks in
# its gcell row less the router's adjustment. The gaps between the pairs, and the west end of lane 0's
# strip, keep their rail stacks and are not measured.
set strip_shapes 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] ni {Metal2 Metal3 Metal4 Metal5}} continue
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      if {[between_srams $x] && $y > $strip_y0 && $y < $strip_y1} { incr strip_shapes }
    }
  }
}
proc row_tracks {layer row gcell_size} {
  set grid [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
  set count 0
  foreach y [$grid getGridY] {
    set y [expr {$y / double($::dbu)}]
    if {$y >= $row * $gcell_size && $y < ($row + 1) * $gcell_size} { incr count }
  }
  return $count
}
set worst {}
set both {}
dict for {key used} $edge_use {
  lassign $key layer row edge
  set capacity [expr {[row_tracks $layer $row $gcell_size] * (1.0 - [dict get $layer_adjustment $layer])}]
  dict lappend both "$row $edge" $used $capacity
  set share [expr {$used / $capacity}]
  if {![dict exists $worst $layer] || $share > [lindex [dict get $worst $layer] 0]} {
    dict set worst $layer [list $share $used $capacity [expr {$edge * $gcell_size}] [expr {$row * $gcell_size}]]
  }
}
set full_edges 0
dict for {key figures} $both {
  lassign $key row edge
  set used 0
  set capacity 0.0
  foreach {layer_used layer_capacity} $figures {
    incr used $layer_used
    set capacity [expr {$capacity + $layer_capacity}]
  }
  set share [expr {$used / $capacity}]
  if {$share > 0.9} { incr full_edges }
  if {![dict exists $worst both] || $share > [lindex [dict get $worst both] 0]} {
    dict set worst both [list $share $used $capacity [expr {$edge * $gcell_size}] [expr {$row * $gcell_size}]]
  }
}

# Sum the overflow left in each region
# Each marker of the congestion report is one gcell edge, with the tracks that it lacks.
set overflow {}
if {[file exists $congestion_file]} {
  set channel [open $congestion_file]
  set text [read $channel]
  close $channel
  set pattern {congestion:([0-9]+)\s*bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)}
  foreach {- tracks x0 y0 x1 y1} [regexp -all -inline $pattern $text] {
    set x [expr {($x0 + $x1) / 2.0}]
    set y [expr {($y0 + $y1) / 2.0}]
    foreach {name boxes} $regions {
      foreach box $boxes {
        lassign $box rx0 ry0 rx1 ry1
        if {$x < $rx0 || $x > $rx1 || $y < $ry0 || $y > $ry1} continue
        dict incr overflow "$name edges"
        dict incr overflow "$name tracks" $tracks
      }
    }
  }
}

# Write the region report
set use_file $report_dir/5_1_global_route.regions.rpt
set channel [open $use_file w]
puts $channel [format "%-6s %-7s %12s %12s %7s" region layer demand_um capacity_um use]
foreach {name boxes} $regions {
  set area 0.0
  foreach box $boxes {
    lassign $box rx0 ry0 rx1 ry1
    set area [expr {$area + ($rx1 - $rx0) * ($ry1 - $ry0)}]
  }
  foreach layer {Metal2 Metal3 Metal4 Metal5} {
    set free $area
    if {$name eq "band" && $layer ne "Metal5"} { set free [expr {$area - $sram_area}] }
    set capacity [expr {$free / [dict get $pitch $layer] * (1.0 - [dict get $layer_adjustment $layer])}]
    set used [expr {[dict exists $demand "$name $layer"] ? [dict get $demand "$name $layer"] : 0.0}]
    puts $channel [format "%-6s %-7s %12.0f %12.0f %6.1f%%" $name $layer $used $capacity [expr {100.0 * $used / $capacity}]]
  }
  set edges [expr {[dict exists $overflow "$name edges"] ? [dict get $overflow "$name edges"] : 0}]
  set tracks [expr {[dict exists $overflow "$name tracks"] ? [dict get $overflow "$name tracks"] : 0}]
  puts $channel [format "%-6s overflow of %d tracks on %d gcell edges" $name $tracks $edges]
}
if {$strip_shapes} {
  puts $channel "strip  $strip_shapes power shapes between Metal2 and Metal5, edge capacities not measured"
  puts "route: FAIL: $strip_shapes power shapes between Metal2 and Metal5 in the strip"
} else {
  dict for {layer figures} $worst {
    lassign $figures share used capacity x y
    set line [format "strip  fullest gcell edge on %s %.0f%% (%d of %.1f tracks) at x %.1f, y %.1f" \
      [string map {both "Metal3 and Metal5"} $layer] [expr {100 * $share}] $used $capacity $x $y]
    puts $channel $line
    puts "route: $line"
  }
  puts $channel "strip  $full_edges gcell edges over 90% of their adjusted capacity on Metal3 and Metal5"
}
close $channel
puts "route: layer use by region in $use_file"

# Report overflow left for the detailed router
# Overflow here is against the adjusted capacity, so the detailed router may still find tracks. It is
# reported and left to the route check of the next stage.
if {[regexp {GRT-9010\] ([^\n]*)} $route_log -> overflow]} {
  puts "route: FAIL: $overflow"
} else {
  puts "route: no overflow"
}
save_stage 5_1_global_route
