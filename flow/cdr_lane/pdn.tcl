# Lane power grid

source $::env(FLOW_DIR)/common/flow.tcl
source $::env(FLOW_DIR)/cdr_lane/config.tcl

load_stage 2_2_scan_swap

# Connect the cells' supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and stripes
# The stripes end at Metal4 and carry the block's supply pins; the top joins them with Metal5 straps.
define_pdn_grid -name lane -voltage_domains CORE -pins Metal4
add_pdn_stripe -grid lane -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid lane -layer Metal4 -width $stripe_width -pitch $stripe_pitch -offset $stripe_offset
add_pdn_connect -grid lane -layers {Metal1 Metal4}
pdngen

check_supplies
save_stage 2_3_pdn
