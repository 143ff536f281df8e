# Top layout settings

set design cdr_rx
set sdc_file $::env(SDC_FILE)
set shift_sdc_file $::env(SHIFT_SDC_FILE)
set netlist $::env(NETLIST)

# Macro views
set sram_master RM_IHPSG13_2P_256x16_c2_bm_bist
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_lef $sram_dir/lef/$sram_master.lef
set sram_lib $sram_dir/lib/${sram_master}_slow_1p08V_125C.lib
set lane_master cdr_lane
set lane_lef $::env(LANE_VIEWS)/cdr_lane.lef
set lane_lib $::env(LANE_VIEWS)/cdr_lane_slow.lib

# Read the macros' timing views after a stage is loaded
proc read_macro_libraries {} {
  foreach file [list $::sram_lib $::lane_lib] {
    if {![file exists $file]} { error "no timing view $file" }
    read_liberty $file
  }
}

# Floorplan
set site CoreSite
set macro_halo 2.0

# Routing layers
# Metal1 is left to the rails and the cells' pins.
set min_routing_layer Metal2
set max_routing_layer Metal5
set layer_adjustment {Metal2 0.65 Metal3 0.1 Metal4 0.15 Metal5 0.05}

# Pins
set pin_length 1.0
set link_pitch 4.8
set link_from_east 60.0
set north_pitch 9.6

# Power grid
set rail_width 0.44
set top_stripe_width 2.2
set top_stripe_pitch 75.6
set top_stripe_offset 13.6
set lane_strap_width 2.0
set lane_strap_pitch 30.24
set lane_strap_offset 8.0
set sram_strap_width 2.0
set sram_strap_pitch 20.16
set sram_strap_offset 6.0
set strip_feed_end 80.0

# Scan
set scan_flops {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set scan_chains {
  0 core_clk
  1 core_clk
  2 core_clk
  3 core_clk
  4 ring_clk
}
set async_resets {core_rst_n ring_rst_n}

# Placement
set place_density 0.55

# Spare groups
# Twelve groups on a 6 x 2 grid, each of five gates and a scan flop with their tie cells. A grid point over
# a macro or a keep-out takes the nearest free stretch of a row.
set spare_grid {6 2}
set spare_gates {sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_a21oi_1 sg13g2_mux2_1}
set spare_flop sg13g2_sdfrbpq_1
set spare_fanout 8

# Shared tie cells
# A tie cell holds at most eight pins, the library's fanout limit, within 60 um of its first pin.
set tie_max_loads 8
set tie_row 20.0
set tie_span 60.0

set output_margin 20.0
set output_height 50.0

# Timing corners
# The slow corner sets setup and the fast one hold. The SRAM has no fast view at -40 C, so its -55 C view
# stands in.
set corner_libraries [dict create \
  slow [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $sram_dir/lib/${sram_master}_slow_1p08V_125C.lib $::env(LANE_VIEWS)/cdr_lane_slow.lib] \
  fast [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $sram_dir/lib/${sram_master}_fast_1p32V_m55C.lib $::env(LANE_VIEWS)/cdr_lane_fast.lib]]

# Clock tree and repair
# The pin mode times the ports from the core_clk port as well, so that repair adds the sample inputs' hold
# delay that the trees' insertion delay calls for.
set pin_mode 1
set clock_fanout 8
set clock_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4
  sg13g2_inv_8 sg13g2_inv_16}
set cluster_diameter 60
set hold_margin 0.1
# Balance of the lanes against the top's registers (lane_clock.tcl): the transition bound at a lane's
# clock pin and at a branch head's loads, the lanes' mean difference above which the top's branch heads
# are sized, the mean difference past which the flow stops, and the lag of a lane's core_clk pin behind
# its ring_clk pin that the lane's shift constraints allow
set lane_clock_slew 0.15
set lane_clock_within 0.025
set lane_clock_bound 0.05
set lane_clock_lag 0.45
set eco_hold_margin 0.12

# Hold latches of the samples, on a branch of their own from the core_clk port
# The branch (sample_clock.tcl) has a root buffer at the port, a trunk of inverters with segments of at
# most sample_segment um, which Metal5 carries in about 0.04 ns a stage at the fast corner, and a leaf
# inverter for each eight latches. Each latch gets at most sample_delay_limit delay cells at the tree: two
# give 0.46 ns at the fast corner, more than the farthest lane's latches need on extracted wires with the
# ECO's margin (gate 0.315 ns, plus 0.005 ns of uncertainty less hold time, plus 0.12, less 0.04 ns of port
# buffer), while the tree's wire estimate puts that lane's gates up to 0.1 ns late.
set sample_latch_master sg13g2_dllrq_1
set sample_root_master sg13g2_buf_16
set sample_trunk_master sg13g2_inv_16
set sample_leaf_master sg13g2_inv_4
set sample_segment 700.0
set sample_delay_cell sg13g2_dlygate4sd3_1
set sample_delay_limit 2
set sample_clock_net sample_clock

# Antennas
set antenna_cell sg13g2_antennanp
set antenna_margin 10

# Fill
set filler_pattern sg13g2_fill_*

# Return the lanes by the number of the sample bus that feeds each
# The walk from a lane's first sample pin passes its hold latch and any buffers to the port.
proc sample_lanes {} {
  set lanes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $::lane_master} continue
    set net [[$inst findITerm "sample_in\[0\]"] getNet]
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
      set next "NULL"
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        foreach pin {D A} {
          set input [$driver findITerm $pin]
          if {$input ne "NULL"} { set next [$input getNet] }
        }
      }
      set net $next
    }
    set port [expr {$net eq "NULL" ? "" : [lindex [$net getBTerms] 0]}]
    if {$port eq "" || ![regexp {^sample_l([0-3])\[0\]$} [$port getName] -> lane]} {
      error "[$inst getName] is not fed by a sample bus"
    }
    dict set lanes $lane $inst
  }
  if {[dict size $lanes] != 4} { error "found [dict size $lanes] lanes, expected 4" }
  return $lanes
}

# Return the mean of early and late rising clock arrival at a pin, for each corner
proc clock_arrival {pin} {
  set found {}
  foreach corner [dict keys $::corner_libraries] {
    with_output_to_variable text { report_arrival -scene $corner $pin }
    if {[regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
      dict set found $corner [expr {($early + $late) / 2.0}]
    }
  }
  return $found
}

# Report the clock arrival at registers, SRAMs and lane pins
# Arrival is the mean of early and late, as the port budgets count it. A lane pin is reached early by the
# lane's own insertion delay, which the skew report with internal latency adds back.
proc report_clock_arrivals {name} {
  set file $::build_dir/reports/$name.clocks.rpt
  set channel [open $file w]
  puts $channel [format "%-9s %-5s %-22s %6s %8s %8s %8s" clock corner sinks count min_ns mean_ns max_ns]
  foreach clock {core_clk ring_clk} {
    set groups {}
    set slews {}
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
      set master [get_property [get_cells -of_objects $pin] ref_name]
      if {$master eq $::sram_master} {
        set group "SRAM [get_name $pin]"
      } elseif {$master eq $::lane_master || [string match *gcp* $master]} {
        continue
      } else {
        set group registers
        lappend slews [get_property $pin slew_max]
      }
      dict for {corner time} [clock_arrival $pin] { dict lappend groups "$corner,$group" $time }
    }
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $::lane_master"] -filter "name == $clock"] {
      dict for {corner time} [clock_arrival $pin] { dict lappend groups "$corner,lane pin" $time }
    }
    set line [format "%-9s slowest edge at a register %.0f ps" $clock [expr {1000 * [tcl::mathfunc::max {*}$slews]}]]
    puts $channel $line
    puts "clock: $line"
    foreach corner [dict keys $::corner_libraries] {
      foreach group {registers "SRAM A_CLK" "SRAM B_CLK" "lane pin"} {
        if {![dict exists $groups "$corner,$group"]} continue
        set times [dict get $groups "$corner,$group"]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set line [format "%-9s %-5s %-22s %6d %8.3f %8.3f %8.3f" $clock $corner $group [llength $times] \
          [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
        puts $channel $line
        puts "clock: $line"
      }
    }
  }
  close $channel
  foreach corner [dict keys $::corner_libraries] {
    report_clock_skew -scenes $corner >> $file
    report_clock_skew -scenes $corner -include_internal_latency >> $file
    report_clock_latency -scenes $corner -include_internal_latency >> $file
  }
}
