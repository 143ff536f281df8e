# Top pictures

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x16_c2_bm_bist.lef
set_thread_count 4

# Read the views and the placement
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_lef
read_lef $::env(LANE_VIEWS)/cdr_lane.lef
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# Show the cells and macros without the grid
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/Names" visible true

# Colour the top's units
# Groups: 0 alignment control, 1 lane order and output register, 2 deskew strips, 3 ring root.
foreach {pattern group} {u_align.* 0 u_order.* 1 g_deskew* 2 u_ring_root.* 3} {
  select -type Inst -name $pattern -highlight $group
}

# Draw the whole die
# Without a window the viewer has no size of its own, so the area and width are given.
set die [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { ord::dbu_to_microns $value }]
set file $::env(PICTURE_DIR)/3_place.png
save_image -area $area -width 2400 $file
puts "picture: $file"

# Mark the gcells that the global route left over capacity
# The router writes its congestion report in the detailed router's marker format, and only where overflow
# is left, so a clean route gives no markers.
set report $::env(PICTURE_CONGESTION)
if {[file exists $report]} {
  set markers [odb::dbMarkerCategory_fromTR [[ord::get_db] getChip] overflow $report]
  gui::select_marker_category $markers
  puts "picture: [$markers getMarkerCount] overflow markers"
} else {
  puts "picture: no overflow left by the global route"
}
set file $::env(PICTURE_DIR)/5_1_global_route.png
save_image -area $area -width 2400 $file
puts "picture: $file"
exit
