# Lane abstract

source $::env(FLOW_DIR)/common/flow.tcl
source $::env(FLOW_DIR)/cdr_lane/config.tcl

load_stage 3_3_place_detail
set views $::build_dir/views
file mkdir $views

# Write the abstract
# Metal1 to Metal4 are closed over the whole die, so the top routes over the lane on Metal5 alone.
write_abstract_lef -bloat_occupied_layers $views/cdr_lane.lef

# Mark the abstract as an estimate
set channel [open $views/cdr_lane.lef]
set text [read $channel]
close $channel
set channel [open $views/cdr_lane.lef w]
puts $channel "# Estimate: abstract of the placed lane, before clock tree and routing"
puts -nonewline $channel $text
close $channel
puts "views: wrote $views/cdr_lane.lef"
