# Top floorplan

source $::env(FLOW_DIR)/common/flow.tcl
source $::env(FLOW_DIR)/cdr_rx/config.tcl
source $::env(FLOW_DIR)/cdr_rx/outline.tcl

# Read the netlist
read_libraries
read_lef $sram_lef
read_lef $lane_lef
read_macro_libraries
read_verilog $netlist
link_design $design
read_constraints $sdc_file
check_constraints

# Make the rows
initialize_floorplan -site $site -die_area $die_area -core_area $core_area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {round($value * $::dbu)} }
puts [format "floorplan: die %.2f x %.2f um, lanes at y %.2f, SRAM rows at %.2f and %.2f" \
  $die_width $die_height $lane_y $sram_low_y $sram_high_y]

# Put the signal layers on the cell grid
# The platform's own tracks miss the cells' 0.48 um site and 0.42 um pin pitch, which slows the router.
# Metal5 runs half a pitch off the rails. The 0.62 um Metal5 pad of the rails' via stack under each
# TopMetal1 stripe then blocks two of its tracks, not three, and the strips overflowed at those stripes.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  set y_offset [expr {$layer eq "Metal5" ? 0.21 : 0.0}]
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset $y_offset -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Find the lanes in front-end order
# A lane's number is the sample bus that feeds it, so the order follows the netlist, not instance names.
set lanes [sample_lanes]

# Find the SRAM pair behind each lane
# Walk forward from the lane's outputs until SRAMs are reached. The symbol path reaches its own pair within
# a few cells, long before the alignment control leads to the other lanes' SRAMs.
proc srams_behind {lane sram_master} {
  set found {}
  set seen [dict create [$lane getName] 1]
  set frontier [list $lane]
  for {set depth 0} {$depth < 8 && [llength $found] < 2} {incr depth} {
    set next {}
    foreach inst $frontier {
      foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "OUTPUT"} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach sink [$net getITerms] {
          set cell [$sink getInst]
          if {[dict exists $seen [$cell getName]]} continue
          dict set seen [$cell getName] 1
          if {[[$cell getMaster] getName] eq $sram_master} {
            lappend found $cell
          } elseif {![[$cell getMaster] isBlock]} {
            lappend next $cell
          }
        }
      }
    }
    set frontier $next
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Place the lanes and their SRAM pairs
# The lower SRAM is mirrored so that both pin rows face the strip between the two macros. The even-slot
# SRAM (first by name) goes below.
set placed {}
for {set lane 0} {$lane < 4} {incr lane} {
  set lane_inst [dict get $lanes $lane]
  set x [lindex $lane_x $lane]
  place_macro -macro_name [$lane_inst getName] -location [list $x $lane_y] -orientation R0 -exact
  set pair [srams_behind $lane_inst $sram_master]
  if {[llength $pair] != 2} { error "floorplan: lane $lane reaches [llength $pair] SRAMs, expected 2" }
  lassign $pair low high
  place_macro -macro_name [$low getName] -location [list $x $sram_low_y] -orientation MX -exact
  place_macro -macro_name [$high getName] -location [list $x $sram_high_y] -orientation R0 -exact
  lappend placed $lane_inst $low $high
  puts "floorplan: lane $lane [$lane_inst getName] at [format %.2f $x], SRAMs [$low getName] (MX) and [$high getName] (R0)"
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && $inst ni $placed} { error "floorplan: [$inst getName] was not placed" }
}
foreach inst $placed { $inst setPlacementStatus LOCKED }
check_macros

# Cut the rows clear of every macro
# The SRAMs' pins sit on the edge that faces the strip, so no cell may abut that edge.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Give every tied pin a tie cell of its own until global placement, which then shares them
# Synthesis leaves one tie cell for each constant, with chains of buffers behind it where the constant
# enters a kept unit, so the net that holds every flop's RESET_B high spans the die. Those buffers go
# first. The new tie cells are left to the placer, because those beside the lanes' pins land off the rows.
set tie_buffers {}
set nets {}
foreach inst [$block getInsts] {
  if {[string match {sg13g2_tie*} [[$inst getMaster] getName]]} {
    foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { lappend nets [$iterm getNet] } }
  }
}
while {[llength $nets]} {
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {![string match {sg13g2_buf_*} [[$load getMaster] getName]] || [$iterm isOutputSignal]} continue
      lappend tie_buffers [get_cells [$load getName]]
      lappend next [[$load findITerm X] getNet]
    }
  }
  set nets $next
}
puts "floorplan: [llength $tie_buffers] buffers behind tie cells"
if {[llength $tie_buffers]} { remove_buffers $tie_buffers }
foreach tie {sg13g2_tiehi/L_HI sg13g2_tielo/L_LO} {
  repair_tie_fanout -separation 1.0 [get_lib_pins */$tie]
}
foreach inst [$block getInsts] {
  if {[string match {sg13g2_tie*} [[$inst getMaster] getName]]} { $inst setPlacementStatus NONE }
}

# Keep the channels between lanes free of cells
for {set lane 0} {$lane < 3} {incr lane} {
  set left [expr {[lindex $lane_x $lane] + $lane_width}]
  set right [lindex $lane_x [expr {$lane + 1}]]
  odb::dbBlockage_create $block [um $left] [um $lane_y] [um $right] [um [expr {$lane_y + $lane_height}]]
}

# Keep the slot above the lanes free of cells
# The slot carries the ring and the wires from the lanes' north pins. Cells placed there pull the strips'
# east-west buses into it, which then overflow its 20 um.
odb::dbBlockage_create $block [um [lindex $lane_x 0]] [um [expr {$lane_y + $lane_height}]] [um $east_x] [um $sram_low_y]

# Keep the band above the SRAM rows free of cells
# A cell there reaches the strips only around the SRAMs, which block Metal2 to Metal4, so repair buffers
# placed there drew their wires down the 4.8 um gap at the die's west edge, which overflowed.
odb::dbBlockage_create $block [um [lindex $lane_x 0]] [um $band_top] [um $east_x] [um $die_height]

# Read the lane's pin geometry
set lane_cell [[dict get $lanes 0] getMaster]
proc pin_center_x {master name} {
  set box [[$master findMTerm $name] getBBox]
  expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}
}
proc pin_layer {master name} {
  set mpin [lindex [[$master findMTerm $name] getMPins] 0]
  [[lindex [$mpin getGeometry] 0] getTechLayer] getName
}

# Place the sample buses under their lanes' pins
# Each top pin stands exactly below the lane pin that it feeds, so every sample wire is one straight run.
set previous -1
for {set bit 0} {$bit < 48} {incr bit} {
  set offset [pin_center_x $lane_cell "sample_in\[$bit\]"]
  if {$offset <= $previous} { error "floorplan: the lane's sample_in pins do not ascend from west to east" }
  set previous $offset
}
set sample_layer [pin_layer $lane_cell "sample_in\[0\]"]
if {$sample_layer ni {Metal2 Metal4}} { set sample_layer Metal2 }
for {set lane 0} {$lane < 4} {incr lane} {
  for {set bit 0} {$bit < 48} {incr bit} {
    set x [expr {[lindex $lane_x $lane] + [pin_center_x $lane_cell "sample_in\[$bit\]"]}]
    place_pin -pin_name "sample_l$lane\[$bit\]" -layer $sample_layer -location [list $x 0] \
      -pin_size [list 0.2 $pin_length] -force_to_die_boundary
  }
}

# Place the link output at the east end of the south edge
# Order: link_sym[0] westmost, then ascending, then link_valid and link_err, each ascending.
set link_pins {}
foreach {name width} {link_sym 72 link_valid 8 link_err 4} {
  for {set bit 0} {$bit < $width} {incr bit} { lappend link_pins "$name\[$bit\]" }
}
set link_east [expr {$die_width - $link_from_east}]
set link_west [expr {$link_east - ([llength $link_pins] - 1) * $link_pitch}]
set x $link_west
foreach name $link_pins {
  place_pin -pin_name $name -layer Metal2 -location [list $x 0] -pin_size [list 0.2 $pin_length] -force_to_die_boundary
  set x [expr {$x + $link_pitch}]
}

# Place core_clk between the sample buses and the output
set last_sample [expr {[lindex $lane_x 3] + [pin_center_x $lane_cell "sample_in\[47\]"]}]
set clock_x [expr {round(($last_sample + $link_west) / 2.0 / $site_x) * $site_x}]
place_pin -pin_name core_clk -layer Metal2 -location [list $clock_x 0] -pin_size [list 0.2 $pin_length] -force_to_die_boundary

# Place the ring, resets, ring_clk and test pins on the north edge over the east part
# The scan inputs lead, since each chain starts in the top's segment here, and the scan outputs close
# the row next to the ring output.
set north_pins {}
for {set bit 0} {$bit < 5} {incr bit} { lappend north_pins "scan_in\[$bit\]" }
lappend north_pins scan_en test_mode core_rst_n ring_rst_n ring_clk
for {set bit 0} {$bit < 8} {incr bit} { lappend north_pins "ring_data_in\[$bit\]" }
lappend north_pins ring_frame_in
for {set bit 0} {$bit < 8} {incr bit} { lappend north_pins "ring_data_out\[$bit\]" }
lappend north_pins ring_frame_out
for {set bit 0} {$bit < 5} {incr bit} { lappend north_pins "scan_out\[$bit\]" }
set north_span [expr {([llength $north_pins] - 1) * $north_pitch}]
set x [expr {round(($east_x + $die_width - $north_span) / 2.0 / $site_x) * $site_x}]
foreach name $north_pins {
  place_pin -pin_name $name -layer Metal2 -location [list $x $die_height] -pin_size [list 0.2 $pin_length] -force_to_die_boundary
  set x [expr {$x + $north_pitch}]
}

# Stop at any port left without a place
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} continue
  if {[$port getFirstPinPlacementStatus] in {NONE UNPLACED}} { error "floorplan: [$port getName] has no place" }
}

# Place the spare groups
source $::env(FLOW_DIR)/common/spares.tcl
spare_place_groups {*}$spare_grid $spare_gates $spare_flop $spare_fanout core_clk

report_design_area
save_stage 2_1_floorplan
