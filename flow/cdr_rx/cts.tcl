# Top clock trees

source $::env(FLOW_DIR)/common/flow.tcl
source $::env(FLOW_DIR)/common/late.tcl
source $::env(FLOW_DIR)/cdr_rx/config.tcl
source $::env(FLOW_DIR)/cdr_rx/lane_clock.tcl
source $::env(FLOW_DIR)/cdr_rx/sample_clock.tcl

load_stage_corners 3_3_place_detail
read_constraints $sdc_file
set_routing_layers -signal $min_routing_layer-$max_routing_layer
run_hook optimization
set block [ord::get_db_block]
estimate_parasitics -placement

# Release the placement regions
# The units stand where placement put them. Clock, repair and hold buffers join no region, so the
# legalizer would keep them out of the east part and the strips. Leaf buffers of the east part's
# registers then stood 300 um away below the band, and their clock edges took 0.35 ns at the slow corner.
foreach region [$block getRegions] {
  foreach inst [$region getRegionInsts] { $region removeInst $inst }
  odb::dbRegion_destroy $region
}

# Buffer the ports
# Sign-off wants a buffer between each switching port and the logic, the lane pins included. The sample
# buffers stand in the south band under their lanes.
buffer_ports -inputs -outputs
detailed_placement

# Take the SRAMs' clock pins off the clock
# The tree builder gives macros leaf buffers of their own. The pins are hung on leaves of the register
# tree once it stands, so that each SRAM is clocked with the strip registers beside it.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {A_CLK B_CLK}} continue
    if {[$iterm getNet] eq "NULL"} { error "[$inst getName]/[[$iterm getMTerm] getName] is open" }
    dict set sram_clock_pins $iterm [[$iterm getNet] getName]
    $iterm disconnect
  }
}
puts "clock: [dict size $sram_clock_pins] SRAM clock pins taken off before the tree"

# Take the hold latches off the clock
# They get a branch of their own from the port once the main trees stand.
set sample_latch_pins [take_sample_latches_off $sample_latch_master]

# Build both trees
# Leaf clusters are held to 60 um across. Wider ones left leaves with 0.39 ns edges and SRAM clocks up to
# 1.2 ns late at the slow corner. No clock net gets a non-default rule. Because the lanes carry their own
# insertion delay, the builder would rule every level but the leaves (217 nets), and those trunks cross
# the strips, where the global route then overflowed by about 100 tracks, against 9 without the rule.
# The cells are named: left to choose, the builder once kept to buffers alone, and the tree came 0.3 to
# 0.5 ns later, which lengthened the samples' hold chains past the lane's budget (runs/cdr_rx_2_0_hier.rst).
clock_tree_synthesis -sink_clustering_size $clock_fanout -sink_clustering_max_diameter $cluster_diameter \
  -apply_ndr none -buf_list $clock_cells
file mkdir $::build_dir/reports

# Build the hold latches' branch
build_sample_branch core_clk $sample_latch_pins $sample_root_master $sample_trunk_master $sample_leaf_master \
  $sample_clock_net $sample_segment $clock_fanout
report_cts -out_file $::build_dir/reports/4_1_cts.cts.rpt

# Find the clock port behind a net through buffers and clock gates
proc clock_port {net} {
  foreach bterm [$net getBTerms] { return [$bterm getName] }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    foreach pin {A CLK} {
      set input [[$iterm getInst] findITerm $pin]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} { return [clock_port [$input getNet]] }
    }
  }
  return ""
}

# Tell whether a clock net lies behind a clock gate
proc clock_gated {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match {sg13g2_*lgcp*} [[$inst getMaster] getName]]} { return 1 }
    set input [$inst findITerm A]
    if {$input ne "NULL" && [$input getNet] ne "NULL"} { return [clock_gated [$input getNet]] }
  }
  return 0
}

# Hang each SRAM on the nearest register leaf with room for its two clock pins
# A leaf qualifies if it drives scan flops alone, and only from the clock that the SRAM had, and never
# behind a clock gate, since the SRAM must see every edge. A leaf driver of size 1 or 2 gets size 4, since
# the two clock pins and their wire slowed its edge to 0.47 ns.
set free {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {[dict exists $free [$net getName]]} continue
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      incr loads
    } else {
      set loads $clock_fanout
    }
  }
  if {$driver ne "" && $loads <= $clock_fanout - 2 && ![clock_gated $net]} {
    dict set free [$net getName] [list $driver $loads [clock_port $net]]
  }
}
set srams [lsort -unique [lmap iterm [dict keys $sram_clock_pins] { $iterm getInst }]]
foreach inst $srams {
  set pins [lmap iterm [dict keys $sram_clock_pins] { if {[$iterm getInst] ne $inst} continue; set iterm }]
  set source [lsort -unique [lmap iterm $pins { dict get $sram_clock_pins $iterm }]]
  lassign [[lindex $pins 0] getAvgXY] - px py
  set best ""
  set best_distance Inf
  dict for {name entry} $free {
    lassign $entry driver loads port
    if {$port ne $source} continue
    lassign [$driver getLocation] dx dy
    set distance [expr {abs($dx - $px) + abs($dy - $py)}]
    if {$distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "no register leaf of $source has room for [$inst getName]" }
  foreach iterm $pins { $iterm connect [$block findNet $best] }
  lassign [dict get $free $best] driver loads port
  if {[regexp {^(sg13g2_(buf|inv))_[12]$} [[$driver getMaster] getName] -> family]} {
    replace_cell [$driver getName] ${family}_4
  }
  incr loads [llength $pins]
  if {$loads > $clock_fanout - 2} { dict unset free $best } else { dict set free $best [list $driver $loads $port] }
  puts [format "clock: %s on %s, %.0f um from its driver" [$inst getName] $best [expr {$best_distance / 1000.0}]]
}
foreach iterm [dict keys $sram_clock_pins] {
  if {[clock_gated [$iterm getNet]]} { error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is behind a clock gate" }
}

# Buffer scan_en
# The functional constraints hold the test ports by case analysis, which keeps repair off their nets, so
# the case is lifted here. The constraints are read again below. The shared tie nets stay held since
# global placement. No later repair reaches these nets, and routed, the test_mode net to the four lanes
# came to 1.09 ns against the 1.0 ns bound, so they are repaired with a fifth in hand.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 20

# Time the ports against the built tree
read_tree_constraints -placement

# Balance the lanes against the top's registers at both corners
# The drivers of the lanes' clock pins are sized in lane_clock.tcl, and the constraints are read again,
# since the port budgets count from the register nearest the mean.
balance_lane_clocks {core_clk ring_clk} $::env(LANE_VIEWS) $lane_clock_slew $lane_clock_within $lane_clock_bound \
  $lane_clock_lag
read_tree_constraints -placement
report_corners 4_1_cts_unrepaired

# Put the samples' hold delay in before the repair
add_sample_delay $sample_latch_master $sample_delay_cell $hold_margin $sample_delay_limit
hold_sample_paths $sample_latch_master 1

# Repair setup and hold at both corners of both modes
repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring

# Repair hold again against the new reference registers
# Repair moved the clock arrivals a little, and with them the registers that the port budgets count from.
read_tree_constraints -placement
repair_timing -hold -hold_margin $hold_margin
hold_sample_paths $sample_latch_master 0
detailed_placement
global_connect
check_placement -verbose

# Check the trees
check_tree_fanout core_clk $clock_fanout
check_tree_fanout ring_clk $clock_fanout
check_tree_fanout scan_en $clock_fanout

estimate_parasitics -placement
report_corners 4_1_cts
report_clock_arrivals 4_1_cts
report_sample_branch $sample_latch_master
report_cell_usage
save_stage 4_1_cts
