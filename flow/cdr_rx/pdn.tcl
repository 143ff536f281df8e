# Top power grid

source $::env(FLOW_DIR)/common/flow.tcl
source $::env(FLOW_DIR)/cdr_rx/config.tcl

load_stage 2_2_scan_swap

# Connect the supply pins
# The SRAM's array and periphery supplies both join VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
# TopMetal1 and TopMetal2 carry power only and run over the whole die. TopMetal2 is the pin layer that the
# chip's grid lands on.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top_stripe_width -pitch $top_stripe_pitch -offset $top_stripe_offset -extend_to_boundary
add_pdn_stripe -grid core -layer TopMetal2 -width $top_stripe_width -pitch $top_stripe_pitch -offset $top_stripe_offset -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Lane partitions
# Metal5 straps cross the lane's Metal4 stripes and carry them up to TopMetal1. The rest of Metal5 over the
# lanes stays free for the top's east-west wiring.
define_pdn_grid -name lanes -macro -cells $lane_master -voltage_domains CORE
add_pdn_stripe -grid lanes -layer Metal5 -width $lane_strap_width -pitch $lane_strap_pitch -offset $lane_strap_offset
add_pdn_connect -grid lanes -layers {Metal4 Metal5}
add_pdn_connect -grid lanes -layers {Metal5 TopMetal1}

# Deskew SRAMs
# The SRAM's supply pins run upright on Metal4, where the cell grid never reaches them. The straps are
# sparse because Metal5 over the SRAM rows carries the long read-data and command buses.
define_pdn_grid -name srams -macro -cells $sram_master -voltage_domains CORE
add_pdn_stripe -grid srams -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch -offset $sram_strap_offset
add_pdn_connect -grid srams -layers {Metal4 Metal5}
add_pdn_connect -grid srams -layers {Metal5 TopMetal1}
pdngen

check_supplies
save_stage 2_3_pdn
