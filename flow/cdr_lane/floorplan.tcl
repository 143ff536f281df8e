# Lane floorplan

source $::env(FLOW_DIR)/common/flow.tcl
source $::env(FLOW_DIR)/cdr_lane/config.tcl

# Read the netlist
read_libraries
read_verilog $::build_dir/1_synth.v
link_design $design
read_constraints $sdc_file
check_constraints

# Size the core from the synthesized area
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core_area [expr {$cell_area * $growth / $utilization}]
set sized_width [expr {$site_width * ceil(sqrt($core_area / $height_per_width) / $site_width)}]
set sized_height [expr {$row_height * ceil($sized_width * $height_per_width / $row_height)}]
lassign $frozen_core core_width core_height
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
puts [format "floorplan: cells %.0f um2, sized core %.2f x %.2f um, frozen core %.2f x %.2f um, die %.2f x %.2f um" \
  $cell_area $sized_width $sized_height $core_width $core_height $die_width $die_height]

# Stop where the netlist has outgrown the frozen core
set planned [expr {$cell_area * $growth / ($core_width * $core_height)}]
puts [format "floorplan: planned utilization %.1f%% in the frozen core" [expr {100 * $planned}]]
if {$planned > $utilization + 0.01} { error "floorplan: the netlist needs more than the frozen core at [expr {100 * $utilization}]%" }

# Make the rows
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]

# Make the routing tracks
make_tracks Metal1 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal2 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal3 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
make_tracks Metal4 -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# No tap cells are placed, because the kit's cells carry their own well ties.

# Place the spare groups
source $::env(FLOW_DIR)/common/spares.tcl
spare_place_groups {*}$spare_grid $spare_gates $spare_flop $spare_fanout core_clk

report_design_area
save_stage 2_1_floorplan
