# Lane metal-only ECO abstract

source $::env(FLOW_DIR)/common/flow.tcl
source $::env(FLOW_DIR)/cdr_lane_mo/config.tcl

load_stage 1_route
set views $::build_dir/views
file mkdir $views

# Write the abstract
# Metal1 to Metal4 are closed over the whole die, as in the released abstract.
write_abstract_lef -bloat_occupied_layers $views/cdr_lane.lef
puts "views: wrote $views/cdr_lane.lef"
