# Top global route

source $::env(FLOW_DIR)/common/flow.tcl
source $::env(FLOW_DIR)/cdr_rx/config.tcl
source $::env(FLOW_DIR)/cdr_rx/outline.tcl

load_stage 3_3_place_detail
read_macro_libraries
read_constraints $sdc_file
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set report_dir $::build_dir/reports
file mkdir $report_dir

# Set the layers and their adjustments
# Metal2 holds the cells' pin access and is derated most. Metal5 carries the long buses over the SRAM rows
# and the lanes, so it keeps almost all of its tracks.
set_routing_layers -signal $min_routing_layer-$max_routing_layer
dict for {layer adjustment} $layer_adjustment { set_global_routing_layer_adjustment $layer $adjustment }

# Route the placed top
# The route follows placement directly, without a clock tree, to judge the floorplan. The router writes the
# congestion file only where overflow is left at the end.
set congestion_file $report_dir/5_1_global_route.congestion.rpt
file delete $congestion_file
global_route -congestion_report_file $congestion_file -allow_congestion -verbose
save_stage 5_1_global_route
write_guides $::build_dir/5_1_global_route.guide

# Time the routed top
estimate_parasitics -global_routing
report_timing_summary 5_1_global_route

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
set channel [open $::build_dir/5_1_global_route.guide]
set demand {}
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
close $channel
puts "route: layer use by region in $use_file"
