# Top outline

# Read the partition and SRAM sizes from their LEF views
proc lef_size {file macro} {
  set text [read [set channel [open $file]]]
  close $channel
  if {![regexp "MACRO $macro\\s.*?SIZE\\s+(\[0-9.\]+)\\s+BY\\s+(\[0-9.\]+)\\s*;" $text -> width height]} {
    error "outline: no SIZE of $macro in $file"
  }
  return [list $width $height]
}

lassign [lef_size $lane_lef $lane_master] lane_width lane_height
lassign [lef_size $sram_lef $sram_master] sram_width sram_height

# Spacing between the blocks
# The south band carries the sample wires from the pins to the lanes and the samples' port buffers and
# hold cells, about 12,000 um2 under the four lanes. Its 20 um give five rows, which hold them at under a
# third of their area.
set margin 4.8
set margin_y 7.56
set south_band 20.0
set channel 20.16
set slot 20.0
set strip 80.0
set north_band 10.0
set aspect 2.5

# Snap to the site grid
set site_x 0.48
set row_y 3.78
proc snap_up {value grid} { expr {ceil($value / $grid - 1e-9) * $grid} }

# Stack the band over the lanes
set lane_y [snap_up $south_band $row_y]
set sram_low_y [expr {$lane_y + $lane_height + $slot}]
set sram_high_y [expr {$sram_low_y + $sram_height + $strip}]
set band_top [expr {$sram_high_y + $sram_height}]

# Fix the die at 2.5:1 from its height
set die_height [snap_up [expr {$band_top + $north_band}] 0.96]
set die_width [expr {$aspect * $die_height}]

# Place the lanes from the west core edge
set lane_pitch [expr {[snap_up $lane_width $site_x] + $channel}]
set lane_x {}
for {set lane 0} {$lane < 4} {incr lane} {
  lappend lane_x [expr {$margin + $lane * $lane_pitch}]
}
set east_x [expr {[lindex $lane_x 3] + $lane_width}]

set die_area [list 0 0 $die_width $die_height]
set core_area [list $margin $margin_y [expr {$die_width - $margin}] [expr {$die_height - $margin_y}]]

