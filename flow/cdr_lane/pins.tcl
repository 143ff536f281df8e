# Lane pins

source $::env(FLOW_DIR)/common/flow.tcl
source $::env(FLOW_DIR)/cdr_lane/config.tcl

load_stage 2_2_scan_swap
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set core [$block getCoreArea]
set core_west [expr {double([$core xMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]

# Snap to the pin layer's tracks
proc on_track {x} { expr {0.48 * round($x / 0.48)} }

# Place a row of pins west to east from a start and pitch
proc place_row {names x pitch y} {
  foreach name $names {
    place_pin -pin_name $name -layer $::pin_layer -location [list [on_track $x] $y] -force_to_die_boundary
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

# Straps, test controls, resets and scan inputs
set controls [list {*}[bits lane_id 2] test_mode scan_en core_rst_n ring_rst_n {*}[bits scan_in 5]]
place_row $controls $controls_from_west $north_pitch $die_height

# Clocks at the middle of the north edge
place_row {core_clk ring_clk} [expr {$die_width / 2}] [expr {4 * $north_pitch}] $die_height

# Scan outputs and symbols in the east part
set symbols [list {*}[bits scan_out 5] {*}[bits sym_data 16] {*}[bits sym_k 2] {*}[bits sym_err 2] \
  {*}[bits sym_valid 2] {*}[bits sym_marker 2] sym_lock]
place_row $symbols [expr {$die_width - $symbols_from_east}] $north_pitch $die_height

# Ring output at the east end
set ring_out [list {*}[bits ring_data_out 8] ring_frame_out]
place_row $ring_out [expr {$die_width - $ring_out_from_east - ([llength $ring_out] - 1) * $north_pitch}] $north_pitch $die_height

# Stop at any port left without a pin
set open 0
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    puts "pins: [$bterm getName] is not placed"
    incr open
  }
}
if {$open} { error "$open ports have no pin" }

save_stage 2_3_pins
