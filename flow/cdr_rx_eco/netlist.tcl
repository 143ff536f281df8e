# Patched top netlist values

source $::env(FLOW_DIR)/common/flow.tcl
source $::env(FLOW_DIR)/common/eco.tcl
source $::env(FLOW_DIR)/cdr_rx_eco/config.tcl

# Read the patched netlist with the macros' views
read_libraries
read_lef $sram_lef
read_lef $lane_lef
read_macro_libraries
read_verilog $::env(ECO_NETLIST)
link_design $design

# Write its cells and net values
eco_write_netlist $::build_dir/1_netlist.tcl
