# Lane metal-only ECO: rewire the spares and route the touched nets

source $::env(FLOW_DIR)/common/flow.tcl
source $::env(FLOW_DIR)/common/late.tcl
source $::env(FLOW_DIR)/common/eco.tcl
source $::env(FLOW_DIR)/common/mo.tcl
source $::env(FLOW_DIR)/cdr_lane_mo/config.tcl
set report_dir $::build_dir/reports
file mkdir $report_dir

# Open the release 1.1 layout, fill included
define_corners {*}[dict keys $corner_libraries]
dict for {corner files} $corner_libraries {
  foreach file $files { read_liberty -corner $corner $file }
}
read_db $start_db
puts "flow: loaded $start_db"
mo_mark_cells

# Open an incremental route
set_routing_layers -signal $route_min_layer-$max_routing_layer
dict for {layer adjustment} $layer_adjustment { set_global_routing_layer_adjustment $layer $adjustment }
global_route -start_incremental

# Rewire the spares
source $::env(FLOW_DIR)/cdr_lane_mo/gates.tcl
mo_report_spares $report_dir/1_route.spares.rpt
mo_check_cells

# Route the touched nets
eco_destroy_wires $::mo_touched
global_route -end_incremental -verbose
set_thread_count $route_threads
detailed_route -output_drc $report_dir/1_route.drc.rpt \
  -bottom_routing_layer $route_min_layer -top_routing_layer $max_routing_layer -verbose 1
set violations [count_route_violations $report_dir/1_route.drc.rpt]
puts "route: [expr {$violations ? "FAIL: " : ""}]$violations violations left by the router"
set antennas [check_antennas -report_file $report_dir/1_route.antenna.rpt]
puts "route: [expr {$antennas ? "FAIL: " : ""}]$antennas antenna violations"
mo_check_cells

# Count the nets whose wiring differs from the start DEF
# The router also rips up a few neighbours of the touched nets, so the touched list alone undercounts.
set result_def $::build_dir/1_route.wires.def
write_def $result_def
set start_wires [mo_def_wires $::env(START_DEF)]
set wires [mo_def_wires $result_def]
file delete $result_def
set touched [lsort -unique $::mo_touched]
set rerouted {}
set untouched 0
foreach name [lsort -unique [concat [dict keys $start_wires] [dict keys $wires]]] {
  set before [expr {[dict exists $start_wires $name] ? [dict get $start_wires $name] : {}}]
  set after [expr {[dict exists $wires $name] ? [dict get $wires $name] : {}}]
  if {$before eq $after} continue
  lappend rerouted $name
  if {$name ni $touched} { incr untouched }
}
puts "mo: [llength $touched] nets touched by the gate list"
puts "mo: [llength $rerouted] nets rerouted, $untouched of them not touched by the gate list"

# List the rerouted nets
set channel [open $report_dir/1_route.nets.rpt w]
foreach name $rerouted {
  puts $channel "$name [expr {$name in $touched ? "touched" : "untouched"}]"
}
close $channel
if {$violations || $antennas} { error "the route leaves $violations violations and $antennas antenna violations" }
save_stage 1_route
