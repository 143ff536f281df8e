# Lane ECO settings

source $::env(FLOW_DIR)/cdr_lane/config.tcl

# Start and changed registers
set start_db $::env(START_DB)
set register_list $::env(FLOW_DIR)/cdr_lane_eco/registers.txt
if {[info exists ::env(REGISTER_LIST)]} { set register_list $::env(REGISTER_LIST) }

# Ports that the layout rewires
set ::eco_free_ports {scan_out*}

# Clock buffers of the new flops
set clock_buffer sg13g2_buf_8
set clock_group 6

# Spare cells
set spare_columns 3
set spare_rows 3
set spare_tie sg13g2_tielo
set spare_gates {sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_a21oi_1 sg13g2_mux2_1}
set spare_flop sg13g2_dfrbpq_1

# Repair of the new logic
set eco_limit_margin 10
# The new cones aim 0.9 ns above the period on estimated wires, because the sign-off
# read their setup about 0.5 ns lower once routed, and the released lane met 0.42 ns.
set eco_setup_margin 0.9
set eco_hold_margin $hold_margin

# Repair of the new logic on the extracted wires
# The sign-off's extraction at maximum RC read the new cones' setup up to 0.33 ns below the router's own
# extraction, so the margin covers that gap.
set eco_route_setup_margin 0.45
set eco_route_hold_margin $hold_margin

# Routing
set route_threads 8
