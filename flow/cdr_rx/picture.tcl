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

# Draw the whole die
# Without a window the viewer has no size of its own, so the area and width are given.
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { ord::dbu_to_microns $value }]
set file $::env(PICTURE_DIR)/3_place.png
save_image -area $area -width 3000 $file
puts "picture: $file"
