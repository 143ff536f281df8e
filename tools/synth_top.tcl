# Top synthesis

# Read the arguments
lassign $argv top netlist stages sdc_file partition
set sources [lrange $argv 5 end]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram RM_IHPSG13_2P_256x16_c2_bm_bist
puts "synth: $top from [llength $sources] files, $partition as a black box"

# Load the libraries
# The cell library goes first because it sets the time unit, and the SRAM follows as a macro.
set_thread_count 4
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef
read_lef -library $sram_dir/lef/$sram.lef
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram_dir/lib/${sram}_slow_1p08V_125C.lib

# Keep scan candidates out of the mapping
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dl* sg13g2_ebufn* sg13g2_einvn*}
unset_dont_use sg13g2_slgcp_1
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# Keep every register of the source
set_reset_inputs {core_rst_n ring_rst_n}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Gate registers that share an enable
# A gate drives at most eight flops, the library's fan-out limit, so no buffer is needed behind it.
# Sets of fewer than four bits keep their multiplexers.
set_clock_gating -cells sg13g2_slgcp_1 -min_bits 4 -max_bits 8

# Keep the units that the floorplan places apart
# Their cells then carry the unit's name in the flat netlist, which the layout's regions go by.
set_keep_hierarchy cdr_deskew_lane cdr_align_ctrl cdr_lane_order cdr_ring_root

# Read the design with the partition as a black box
# Only the partition's own file is read, for its ports. Its body is never built here.
read_rtl -top $top -blackbox $partition {*}$sources
link_design $top
read_sdc -read_dir /opt/signoff $sdc_file

# Build the netlist
synthesize -effort high -stages $stages
write_hints $stages

# Report
report_results
report_cell_usage -flat
report_design_area
report_wns
report_tns
report_checks -path_count 5 -format end
report_checks -path_count 1

# Write the netlist
write_netlist -flat -paths $netlist
source [file join [file dirname [info script]] gate_test_enable.tcl]
connect_gate_test_enables $netlist scan_en
puts "synth: wrote $netlist"
