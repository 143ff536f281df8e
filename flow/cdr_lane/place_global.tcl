# Lane global placement

source $::env(FLOW_DIR)/common/flow.tcl
source $::env(FLOW_DIR)/cdr_lane/config.tcl

load_stage 2_4_pins
read_constraints $sdc_file
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Place
# The tie nets are held while the placer repairs, which otherwise builds a tree of buffers behind the one
# tie cell that holds every register's RESET_B.
run_hook optimization
set ties [get_nets -of_objects [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_tie*" *] -filter "direction == output"]]
set_dont_touch $ties
global_placement -timing_driven -routability_driven -density $place_density
unset_dont_touch $ties

# Share the tie cells among nearby pins
source $::env(FLOW_DIR)/common/ties.tcl
foreach tie {sg13g2_tiehi sg13g2_tielo} {
  share_tie_cells $tie $tie_max_loads $tie_row $tie_span
}

report_timing_summary 3_1_place_global
save_stage 3_1_place_global
