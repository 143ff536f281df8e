# Layout picture

# Read the views and the DEF
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef $::env(VIEW_LEFS) { read_lef $lef }
read_def $::env(STAGE_DEF)

# Draw the whole die
# Without a window the viewer has no size of its own, so the area and width are given.
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { ord::dbu_to_microns $value }]
save_image -area $area -width $::env(IMAGE_WIDTH) $::env(IMAGE_FILE)
puts "save_image: $::env(IMAGE_FILE)"
