# Lane abstract

source $::env(FLOW_DIR)/common/flow.tcl
source $::env(FLOW_DIR)/cdr_lane/config.tcl

load_stage 5_3_fill
set views $::build_dir/views
file mkdir $views

# Write the abstract
# Metal1 to Metal4 are closed over the whole die, so the top routes over the lane on Metal5 alone.
write_abstract_lef -bloat_occupied_layers $views/cdr_lane.lef
puts "views: wrote $views/cdr_lane.lef"
