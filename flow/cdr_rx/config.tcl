# Top layout settings

set design cdr_rx
set sdc_file $::env(SDC_FILE)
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
set layer_adjustment {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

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
set output_margin 20.0
set output_height 50.0
