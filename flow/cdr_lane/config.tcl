# Lane layout settings

set design cdr_lane
set sdc_file $::env(SDC_FILE)
set shift_sdc_file $::env(SHIFT_SDC_FILE)

# Floorplan
set utilization 0.52
set growth 1.22
set placement_allowance 0.06
set height_per_width 1.6
set core_margin_x 4.8
set core_margin_y 3.78

# Core frozen with the RTL
# The core was sized from the synthesized area at the RTL freeze. It stays at that size, so that the top's
# outline holds, and the floorplan only checks that the netlist still fits at the planned utilization.
set frozen_core {481.92 771.12}
set site CoreSite
set site_width 0.48
set row_height 3.78

# Routing layers
set min_routing_layer Metal1
set max_routing_layer Metal4
set pin_layer Metal2

# Pins
# The east group faces the gap between the top's SRAM pairs, so it must stay within east_span of the east edge.
set sample_span 0.9
set north_pitch 2.88
set ring_in_from_west 9.6
set statics_from_west 40.0
set east_pitch 0.96
set east_layers {Metal2 Metal4}
set east_end_from_east 2.4
set east_span 42.0
set stripe_clearance 0.48

# Power grid
set rail_width 0.44
set stripe_width 2.2
set stripe_pitch 50.4
set stripe_offset 12.0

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
set scan_band 20.0

# Placement
set place_density 0.62

# Spare groups
# Nine groups on a 3 x 3 grid, each of five gates and a scan flop with their tie cells, for metal-only ECOs.
set spare_grid {3 3}
set spare_gates {sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_a21oi_1 sg13g2_mux2_1}
set spare_flop sg13g2_sdfrbpq_1
set spare_fanout 8

# Shared tie cells
# A tie cell holds at most eight pins, the library's fanout limit, within 60 um of its first pin.
set tie_max_loads 8
set tie_row 20.0
set tie_span 60.0

# Views
set view_libraries {
  slow sg13g2_stdcell_slow_1p08V_125C.lib
  typ sg13g2_stdcell_typ_1p20V_25C.lib
  fast sg13g2_stdcell_fast_1p32V_m40C.lib
}

# Timing corners
# The slow corner sets setup and the fast one hold.
set corner_libraries [dict create \
  slow [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib] \
  fast [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]]

# Clock trees and repair
# In shift mode both clocks are one tester clock, so the crossings between them are timed for hold. The
# core_clk tree is deeper than the ring_clk tree, and the top's trees add to that difference, so the
# hold margin covers a flat run as well as the lane alone.
set cts_cluster_size 8
set cts_max_skew 0.15
set max_fanout 8
set setup_margin 0.05
set hold_margin 0.15
set area_recovery 100
set recovery_margin 0.25

# Routing
set route_min_layer Metal2
set layer_adjustment {Metal2 0.65 Metal3 0.15 Metal4 0.15}
set antenna_cell sg13g2_antennanp
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set antenna_margin 10
