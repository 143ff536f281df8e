# Top ECO patch of release 1.3

source $::env(FLOW_DIR)/common/flow.tcl
source $::env(FLOW_DIR)/common/late.tcl
source $::env(FLOW_DIR)/common/eco.tcl
source $::env(FLOW_DIR)/common/spares.tcl
source $::env(FLOW_DIR)/cdr_rx_seq/config.tcl
file mkdir $::build_dir/reports

# Open the released layout
define_corners {*}[dict keys $corner_libraries]
dict for {corner files} $corner_libraries {
  foreach file $files { read_liberty -corner $corner $file }
}
read_db $start_db
set block [ord::get_db_block]
puts "flow: loaded $start_db"
remove_fillers
eco_mark_start

# Compare the registers with the patched netlist
eco_simulate
eco_read_netlist $::build_dir/1_netlist.tcl
set changed [eco_compare]
set changed [eco_check_registers [eco_read_registers $register_list] $changed]
eco_cone_sizes $changed

# Open an incremental route
set_routing_layers -signal $min_routing_layer-$max_routing_layer
dict for {layer adjustment} $layer_adjustment { set_global_routing_layer_adjustment $layer $adjustment }
global_route -start_incremental

# Bring in the changed cones
eco_patch $changed $scan_flops
eco_plan_places $::eco_added
eco_clock_new_flops $clock_buffer $clock_group $max_fanout
set scan_enable $::old_by_shape([eco_hash port:scan_en])
foreach flop $::eco_new_flops { lappend ::eco_pending [list [$flop findITerm SCE] $scan_enable ""] }
eco_connect_pending $max_fanout
eco_plan_places $::eco_added

# Sweep the dead gates and chain the new flops
eco_sweep
foreach flop $::eco_new_flops { eco_stitch $flop }

# Take spares for new gates that have one of their kind nearby
set ::eco_spares_used {}
spare_take $::eco_added $spare_reach
eco_plan_places $::eco_added
eco_verify
eco_report $::build_dir/reports/2_1_patch.cells.rpt
set channel [open $::build_dir/reports/2_1_patch.spares.rpt w]
foreach inst $::eco_spares_used { puts $channel "used [$inst getName] [[$inst getMaster] getName]" }
close $channel
save_stage 2_1_patch

# Add a scan flop and a tie-high to every spare group and place the new cells
set additions [spare_add_to_groups $spare_additions]
set channel [open $::build_dir/reports/2_1_patch.spares.rpt a]
foreach inst $additions { puts $channel "added [$inst getName] [[$inst getMaster] getName]" }
close $channel
eco_legalize [concat $::eco_added $additions]
check_placement -verbose
save_stage 2_2_place

# Repair the new logic's limits, and its timing if it misses
read_tree_constraints -placement
report_corners 2_2_place
set slack [eco_new_slack [eco_new_insts]]
set repair 0
dict for {mode slacks} $slack {
  lassign $slacks setup hold
  if {$setup < $eco_setup_margin || $hold < $eco_hold_margin} { set repair 1 }
}
eco_hold_start 1
repair_design -cap_margin $eco_limit_margin -slew_margin $eco_limit_margin
if {$repair} {
  repair_timing -setup -setup_margin $eco_setup_margin -skip_cell_moves -skip_last_gasp
  repair_timing -hold -hold_margin $eco_hold_margin -skip_cell_moves -skip_last_gasp
}
eco_hold_start 0
eco_legalize [eco_new_insts]
estimate_parasitics -placement
eco_new_slack [eco_new_insts]
eco_verify
check_placement -verbose
save_stage 2_3_repair

# Route the changed nets globally
eco_destroy_wires [eco_changed_nets]
global_route -end_incremental -verbose
estimate_parasitics -global_routing
report_corners 2_4_global_route
eco_new_slack [eco_new_insts]
save_stage 2_4_global_route
