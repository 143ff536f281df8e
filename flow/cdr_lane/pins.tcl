# Lane pins

source $::env(FLOW_DIR)/common/flow.tcl
source $::env(FLOW_DIR)/cdr_lane/config.tcl

load_stage 2_3_pdn
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set core [$block getCoreArea]
set core_west [expr {double([$core xMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]

# Snap to the pin layers' tracks
proc on_track {x} { expr {0.48 * round($x / 0.48)} }

# Place a row of pins west to east from a start and pitch
proc place_row {names x pitch y {layer ""}} {
  if {$layer eq ""} { set layer $::pin_layer }
  foreach name $names {
    place_pin -pin_name $name -layer $layer -location [list [on_track $x] $y] -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
  return $x
}

# Expand bus names, lowest bit first
proc bits {name width} {
  set names {}
  for {set i 0} {$i < $width} {incr i} { lappend names "$name\[$i\]" }
  return $names
}

# Samples on the south edge
# Bit 0 is at the west end, in the front end's order.
set sample_pitch [expr {$core_width * $sample_span / 48}]
set sample_start [expr {$core_west + $core_width * (1 - $sample_span) / 2 + $sample_pitch / 2}]
place_row [bits sample_in 48] $sample_start $sample_pitch 0

# Ring input at the west end of the north edge
# The input bits mirror the output bits of the lane to the west, so the top's wires nest without crossing.
place_row [list ring_frame_in {*}[lreverse [bits ring_data_in 8]]] $ring_in_from_west $north_pitch $die_height

# Straps, test controls and the ring clock's chain
place_row [list {*}[bits lane_id 2] test_mode scan_en {scan_in[4]} {scan_out[4]}] $statics_from_west $north_pitch $die_height

# Core chains above their strips
# The stitch cuts the core_clk flops into four strips by x and ends each chain at the north of its strip.
for {set chain 0} {$chain < 4} {incr chain} {
  set middle [expr {$core_west + ($chain + 0.5) * $core_width / 4}]
  place_row [list "scan_in\[$chain\]" "scan_out\[$chain\]"] [expr {$middle - $north_pitch / 2}] $north_pitch $die_height
}

# Find the Metal4 stripes
set stripes {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "Metal4"} continue
      lappend stripes [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
    }
  }
}
puts "pins: [llength $stripes] Metal4 stripes"

# Tell whether a Metal4 pin at x would stand over a stripe
proc over_stripe {x} {
  foreach stripe $::stripes {
    lassign $stripe west east
    if {$x > $west - $::stripe_clearance && $x < $east + $::stripe_clearance} { return 1 }
  }
  return 0
}

# East group
# These pins face the gap beside the SRAM pair, west to east: core clock and reset, slot 0, slot 1, lock,
# ring clock and reset, and the ring output with its frame bit at the east end. Neighbours alternate
# between Metal2 and Metal4 two tracks apart. A Metal4 place over a stripe takes Metal2 instead, because the
# stripe would block the wire's way south.
set slots {}
foreach slot {0 1} {
  lappend slots {*}[lrange [bits sym_data 16] [expr {8 * $slot}] [expr {8 * $slot + 7}]]
  foreach flag {sym_k sym_err sym_valid sym_marker} { lappend slots "$flag\[$slot\]" }
}
set east_group [list core_clk core_rst_n {*}$slots sym_lock ring_clk ring_rst_n {*}[bits ring_data_out 8] ring_frame_out]
set x [on_track [expr {$die_width - $east_end_from_east - ([llength $east_group] - 1) * $east_pitch}]]
set index 0
set moved 0
foreach name $east_group {
  set layer [lindex $east_layers [expr {$index % [llength $east_layers]}]]
  if {$layer eq "Metal4" && [over_stripe $x]} {
    set layer Metal2
    incr moved
  }
  place_row [list $name] $x $east_pitch $die_height $layer
  set x [expr {$x + $east_pitch}]
  incr index
}
puts [format "pins: east group of %d pins from %.2f to %.2f um, %d moved off Metal4 by stripes" \
  [llength $east_group] [expr {$x - [llength $east_group] * $east_pitch}] [expr {$x - $east_pitch}] $moved]

# Stop at any port left without a pin
set open 0
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    puts "pins: [$bterm getName] is not placed"
    incr open
  }
}
if {$open} { error "$open ports have no pin" }

save_stage 2_4_pins
