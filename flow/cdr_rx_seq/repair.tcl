# Top ECO repair of release 1.3 on the extracted wires

source $::env(FLOW_DIR)/common/flow.tcl
source $::env(FLOW_DIR)/common/late.tcl
source $::env(FLOW_DIR)/common/eco.tcl
source $::env(FLOW_DIR)/cdr_rx_seq/config.tcl

load_stage_corners 3_1_detail_route
run_hook optimization
set_routing_layers -signal $min_routing_layer-$max_routing_layer
dict for {layer adjustment} $layer_adjustment { set_global_routing_layer_adjustment $layer $adjustment }
set report_dir $::build_dir/reports
eco_read_start
eco_read_netlist $::build_dir/1_netlist.tcl
set_thread_count $route_threads

# Time the routed top on its extracted wires
proc extract_and_time {name} {
  set spef $::build_dir/$name.spef
  source $::platform/setRC.tcl
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
  read_tree_constraints -spef $spef
  report_corners $name
  return [eco_new_slack [eco_new_insts]]
}
extract_and_time 3_2_repair_before

# Open the nets of the worst setup paths to buffering
# The start cells stay locked and untouched, so repair can only add buffers on these nets in free sites
# and resize the new cells.
proc open_worst_nets {slack_limit} {
  set block [ord::get_db_block]
  set opened {}
  foreach mode {func shift} {
    set_mode $mode
    foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $slack_limit] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        set db_net [$block findNet [get_full_name $net]]
        if {$db_net eq "NULL" || [$db_net getSigType] in {POWER GROUND CLOCK}} continue
        dict set opened [$db_net getName] $db_net
      }
    }
  }
  set_mode func
  dict for {name net} $opened { $net setDoNotTouch 0 }
  puts "eco: [dict size $opened] nets on setup paths under $slack_limit ns opened to buffering"
  return [dict keys $opened]
}

# Buffer the slow stages of the worst setup paths
# A weak gate of a released cone that drives a long wire takes most of its path's time, and repair
# does not split such wires where the driver itself may not change. A buffer beside the driver takes the
# wire over.
proc buffer_slow_stages {slack_limit delay_limit buffer} {
  set block [ord::get_db_block]
  set nets {}
  foreach path [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 -slack_max $slack_limit] {
    set previous ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$previous ne "" && [get_property $pin direction] eq "output"} {
        set cell [get_cells -of_objects $pin]
        set master [get_property [get_lib_cells -of_objects $cell] name]
        set net [get_nets -quiet -of_objects $pin]
        if {$arrival - $previous > $delay_limit && [regexp {_1$} $master] && $net ne ""} {
          dict set nets [get_full_name $net] [list [get_full_name $cell] [expr {$arrival - $previous}]]
        }
      }
      set previous $arrival
    }
  }
  set units [$block getDbUnitsPerMicron]
  dict for {name entry} $nets {
    lassign $entry cell delay
    lassign [[$block findInst $cell] getLocation] x y
    set driver [$block findInst $cell]
    [$block findNet $name] setDoNotTouch 0
    $driver setDoNotTouch 0
    insert_buffer -buffer_cell $buffer -net [get_nets $name] -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
      -buffer_name eco_wire_buffer -net_name eco_wire_net
    $driver setDoNotTouch 1
    puts [format "eco: buffered %s after %s, whose stage took %.2f ns" $name $cell $delay]
  }
  puts "eco: [dict size $nets] slow stages buffered"
}

# Repair the new logic and the worst paths
set before [eco_new_masters]
global_route -start_incremental
eco_hold_start 1
open_worst_nets $eco_route_setup_margin
buffer_slow_stages $eco_route_setup_margin $slow_stage_delay $wire_buffer
repair_design -cap_margin $eco_limit_margin -slew_margin $eco_limit_margin
repair_timing -setup -setup_margin $eco_route_setup_margin -skip_cell_moves -skip_last_gasp
repair_timing -hold -hold_margin $eco_route_hold_margin -skip_cell_moves -skip_last_gasp
eco_hold_start 0
eco_legalize [eco_new_insts]
eco_destroy_wires [eco_nets_changed_since $before]
global_route -end_incremental
detailed_route -output_drc $report_dir/3_2_repair.drc.rpt \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer -verbose 1
set violations [detailed_route_num_drvs]
puts "route: [expr {$violations ? "FAIL: " : ""}]$violations violations left by the router"
set antennas [check_antennas -report_file $report_dir/3_2_repair.antenna.rpt]
puts "route: [expr {$antennas ? "FAIL: " : ""}]$antennas antenna violations"
if {$violations || $antennas} { error "the route leaves $violations violations and $antennas antenna violations" }
eco_verify
extract_and_time 3_2_repair
check_placement -verbose
save_stage 3_2_repair
