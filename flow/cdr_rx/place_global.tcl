# Top global placement

source $::env(FLOW_DIR)/common/flow.tcl
source $::env(FLOW_DIR)/cdr_rx/config.tcl
source $::env(FLOW_DIR)/cdr_rx/outline.tcl

load_stage 2_3_pdn
read_macro_libraries
read_constraints $sdc_file
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
proc um {value} { expr {round($value * $::dbu)} }

# Put the cells whose names start with a prefix into a region, unless they have one
# Names are compared without their escapes, as written in the netlist.
proc fill_region {region prefixes} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getRegion] ne "NULL" || [[$inst getMaster] isBlock]} continue
    set name [string map {\\ ""} [$inst getName]]
    foreach prefix $prefixes {
      if {[string equal -length [string length $prefix] $prefix $name]} {
        $region addInst $inst
        incr count
        break
      }
    }
  }
  puts "place: [$region getName] holds $count cells"
  if {!$count} { error "region [$region getName] is empty" }
}

# Keep the link output register beside its pins
set link_first [[lindex [[$block findBTerm "link_sym\[0\]"] getBPins] 0] getBBox]
set link_last [[lindex [[$block findBTerm "link_err\[3\]"] getBPins] 0] getBBox]
set output [odb::dbRegion_create $block output]
odb::dbBox_create $output [expr {[$link_first xMin] - [um $output_margin]}] [$core yMin] \
  [expr {[$link_last xMax] + [um $output_margin]}] [expr {[$core yMin] + [um $output_height]}]
fill_region $output {u_order.link_}

# Keep the alignment control, lane order and ring root in the east part at the height of the band
# Left free, the placer spreads the alignment control's per-lane registers along the strips, whose Metal2
# and Metal3 then overflow. Their buses reach the east part over the SRAM rows on Metal5 instead.
set east [odb::dbRegion_create $block east]
odb::dbBox_create $east [um $east_x] [um $sram_low_y] [$core xMax] [$core yMax]
fill_region $east {u_align. u_order. u_ring_root. u_core_reset_sync. u_ring_reset_sync. core_reset_stage ring_reset_stage}

# Keep each deskew unit in the strip of its own SRAM pair
# Left free, the placer pulled the pointer, fill and sequence logic of lanes 0 and 1 into the strips of
# lanes 2 and 3, 1 to 1.5 mm from their SRAMs, and their nets then made up half of the wires that cross
# those strips. The unit is found from the SRAMs over each lane. The gaps between pairs stay outside
# the fence, because the buses to the east part turn there.
set strip_low [expr {$sram_low_y + $sram_height}]
for {set lane 0} {$lane < 4} {incr lane} {
  set west [lindex $lane_x $lane]
  set units {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master || [[$inst getBBox] xMin] != [um $west]} continue
    set name [string map {\\ ""} [$inst getName]]
    if {![regexp {^(.*\.)[^.]+\.[^.]+$} $name -> unit]} { error "no unit above the SRAM $name" }
    lappend units $unit
  }
  set units [lsort -unique $units]
  if {[llength $units] != 1} { error "the SRAMs over lane $lane belong to [llength $units] units" }
  set fence [odb::dbRegion_create $block strip$lane]
  odb::dbBox_create $fence [um $west] [um $strip_low] [um [expr {$west + $sram_width}]] [um $sram_high_y]
  fill_region $fence $units
}

# Place
# Hold the core reset, scan_en and the tie nets while the placer repairs. Its repair chained 26 buffers
# along the core reset, which then set the worst path, and the tie cells and scan_en are dealt with apart.
# The placer keeps none of its repairs: at an overflow of 0.28, before the cells had spread, it bought
# 20,700 um2 of buffers, about 2,800 of them, for slews that placement then ends by itself. The repairs
# after placement (place_detail.tcl) and after the tree fix what is left (runs/cdr_rx_2_0_hier.rst).
run_hook optimization
source $::env(FLOW_DIR)/common/ties.tcl
set held [concat [get_nets scan_en] [get_nets -of_objects [get_pins core_reset_stage*/Q]]]
set_dont_touch $held
hold_tie_nets 1
global_placement -timing_driven -routability_driven -density $place_density -keep_resize_below_overflow 0
unset_dont_touch $held
hold_tie_nets 0

# Put the placer's buffers into the region of the cells that they join
# Repair during placement joins no region, so a buffer on a strip's net was legalized outside the strip's
# fence, and its wires detoured out of the strip and back. A buffer whose other cells all lie in one region
# goes into that region.
set joined 0
foreach inst [$block getInsts] {
  if {[$inst getRegion] ne "NULL" || ![string match {sg13g2_buf_*} [[$inst getMaster] getName]]} continue
  set regions {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || [[$cell getMaster] isBlock]} continue
      lappend regions [$cell getRegion]
    }
  }
  set regions [lsort -unique $regions]
  if {[llength $regions] == 1 && $regions ne "NULL"} {
    $regions addInst $inst
    incr joined
  }
}
puts "place: $joined buffers joined the region of their cells"

# Share the tie cells among nearby pins
# The lanes' tied pins keep a tie cell each, because their nets take antenna diodes before routing. So do
# the SRAMs', whose shared nets ran along the pin edges and overflowed the global route there.
foreach tie {sg13g2_tiehi sg13g2_tielo} {
  share_tie_cells $tie $tie_max_loads $tie_row $tie_span [list $lane_master $sram_master]
}

estimate_parasitics -placement
report_timing_summary 3_1_place_global
save_stage 3_1_place_global
