# Top ECO settings of release 1.3

source $::env(FLOW_DIR)/cdr_rx_eco/config.tcl

# Changed registers
set register_list $::env(FLOW_DIR)/cdr_rx_seq/registers.txt
if {[info exists ::env(REGISTER_LIST)]} { set register_list $::env(REGISTER_LIST) }

# Cells that each spare group gains
set spare_additions {sg13g2_sdfrbpq_1 sg13g2_tiehi}

# Spare gates that new logic may take
# A new gate takes a spare of its own kind within this distance of its planned place. The nearest group
# lies 134 um and more from the new gates, and a trial that took four of its gates at a reach of 150 um
# left the sign-off's setup slack at +0.357 ns against +0.625 ns, so no spare is taken.
set spare_reach 60.0

# Repair on the extracted wires
# The setup target stands 1 ns above zero because the sign-off, which extracts at maximum RC, reads the
# worst paths about 0.25 ns worse than the router does. Paths under it are the lead comparison, the
# deskew lanes' counts after a marker and the new decision logic, which are buffered where their wires
# are long.
set eco_route_setup_margin 1.0

# A stage of a worst path that takes longer than this behind a weak gate gets a buffer
set slow_stage_delay 0.5
set wire_buffer sg13g2_buf_4
