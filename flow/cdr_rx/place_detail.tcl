# Top detailed placement

source $::env(FLOW_DIR)/common/flow.tcl
source $::env(FLOW_DIR)/cdr_rx/config.tcl

load_stage 3_2_scan_stitch
read_macro_libraries
read_constraints $sdc_file
set_routing_layers -signal $min_routing_layer-$max_routing_layer
run_hook optimization

# Settle the scan wires
# As in global placement, the placer keeps none of its repairs: here it bought another 21,500 um2.
global_placement -incremental -timing_driven -routability_driven -density $place_density -keep_resize_below_overflow 0

# Repair slew, load and fanout
# Hold scan_en, which gets a tree of its own later, and through which repair chains buffers. The shared
# tie nets stay held since global placement.
estimate_parasitics -placement
set_dont_touch [get_nets scan_en]
repair_design
unset_dont_touch [get_nets scan_en]

# Legalize
detailed_placement
optimize_mirroring
global_connect

# Follow a chain from a net to its next scan input through any repair buffers
proc next_scan_pin {net chain} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in [list SCD "scan_in\[$chain\]"]} { return $iterm }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match {sg13g2_buf_*} [[$inst getMaster] getName]]} continue
    set found [next_scan_pin [[$inst findITerm X] getNet] $chain]
    if {$found ne ""} { return $found }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq "scan_out\[$chain\]"} { return $bterm }
  }
  return ""
}

# Check that repair left every chain whole, through lanes 0 to 3 in front-end order and then the top's flops
set block [ord::get_db_block]
set lane_order [lmap inst [dict values [lsort -stride 2 -index 0 [sample_lanes]]] { $inst getName }]
dict for {chain root} $scan_chains {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops 0
  set early 0
  set lanes {}
  while 1 {
    set pin [next_scan_pin $net $chain]
    if {$pin eq ""} { error "scan chain $chain breaks after $flops flops and [llength $lanes] lanes" }
    if {[string match *dbBTerm* $pin]} break
    set inst [$pin getInst]
    if {[[$inst getMaster] isBlock]} {
      lappend lanes [$inst getName]
      set net [[$inst findITerm "scan_out\[$chain\]"] getNet]
    } else {
      if {[llength $lanes] < 4} { incr early }
      incr flops
      set net [[$inst findITerm Q] getNet]
    }
  }
  if {$lanes ne $lane_order} { error "scan chain $chain passes the lanes as $lanes, not $lane_order" }
  if {$early} { error "scan chain $chain passes $early top flops before its last lane" }
  puts "scan: chain $chain runs through [join $lanes {, }], then reaches scan_out\[$chain\] through $flops flops"
}

# Check the placed design
check_placement -verbose
check_macros
check_supplies
check_constraints

estimate_parasitics -placement
report_timing_summary 3_3_place_detail
report_design_area
save_stage 3_3_place_detail

# Write the views for the checks and the picture
write_def $::build_dir/3_place.def
write_verilog $::build_dir/3_place.v
