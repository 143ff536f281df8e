# Top ECO settings

source $::env(FLOW_DIR)/cdr_rx/config.tcl

# Start and changed registers
set start_db $::env(START_DB)
set register_list $::env(FLOW_DIR)/cdr_rx_eco/registers.txt
if {[info exists ::env(REGISTER_LIST)]} { set register_list $::env(REGISTER_LIST) }

# Ports that the layout rewires
set ::eco_free_ports {scan_out*}

# Clock buffers of the new flops
set clock_buffer sg13g2_buf_8
set clock_group 6

# Spare cells
set spare_columns 6
set spare_rows 2
set spare_tie sg13g2_tielo
set spare_gates {sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_a21oi_1 sg13g2_mux2_1}
set spare_flop sg13g2_dfrbpq_1
set max_fanout $clock_fanout

# Repair of the new logic
set eco_limit_margin 10
# Repair works on estimated wires. The new counts cross the die from the deskew lanes to the alignment
# control, and their setup and hold read 0.8 ns and 0.04 ns worse once routed and extracted, so both
# margins stand above the flow's.
set eco_setup_margin 1.0
set eco_hold_margin 0.2

# Repair of the new logic on the extracted wires
set eco_route_setup_margin 0.3
set eco_route_hold_margin $eco_hold_margin

# Routing
set route_threads 8
