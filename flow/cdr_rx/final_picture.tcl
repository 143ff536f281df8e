# Top final picture

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x16_c2_bm_bist.lef
set_thread_count 4

# Read the views and the routed top
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_lef
read_lef $::env(LANE_VIEWS)/cdr_lane.lef
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# Draw the whole die with cells and signal wires, without the power grid
# Without a window the viewer has no size of its own, so the area and width are given.
gui::fit
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
set die [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { ord::dbu_to_microns $value }]
save_image -area $area -width 2400 $::env(PICTURE_FILE)
puts "picture: $::env(PICTURE_FILE)"
exit
