# Patched netlist values

source $::env(FLOW_DIR)/common/flow.tcl
source $::env(FLOW_DIR)/common/eco.tcl
source $::env(FLOW_DIR)/cdr_lane_eco/config.tcl

# Read the patched netlist
read_libraries
read_verilog $::env(ECO_NETLIST)
link_design $design

# Write its cells and net values
eco_write_netlist $::build_dir/1_netlist.tcl
