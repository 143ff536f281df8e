# Lane metal-only ECO timing view

source $::env(FLOW_DIR)/common/flow.tcl
source $::env(FLOW_DIR)/cdr_lane_mo/config.tcl

set corner $::env(VIEW_CORNER)
set views $::build_dir/views
file mkdir $views

# Load one corner
# Each corner gets a run of its own, because with several loaded every view takes the slow corner's
# clock-to-output delays.
read_lef $::platform/lef/sg13g2_tech.lef
read_lef $::platform/lef/sg13g2_stdcell.lef
read_liberty $::platform/lib/[dict get $view_libraries $corner]
read_db $::build_dir/1_route.odb
puts "flow: loaded 1_route at the $corner corner"

# Copy the constraints without the port drivers
# A driving cell on the clock ports would be counted into every arc of the view.
set sdc_in [open $sdc_file]
set sdc_copy $views/cdr_lane_$corner.sdc
set sdc_out [open $sdc_copy w]
set dropped 0
foreach line [split [read $sdc_in] "\n"] {
  if {[regexp {^\s*set_driving_cell\M} $line]} {
    incr dropped
    continue
  }
  puts $sdc_out $line
}
close $sdc_in
close $sdc_out
if {!$dropped} { error "$sdc_file has no set_driving_cell line to drop" }
puts "views: dropped $dropped set_driving_cell lines in $sdc_copy"
set ::clock_tree_built 1
read_constraints $sdc_copy
set_propagated_clock [all_clocks]

# Write the timing view
# The clocks are propagated, so the view carries the tree's insertion delay for the top's tree builder.
read_spef $::build_dir/final.spef
report_worst_slack -max
report_worst_slack -min
set lib $views/cdr_lane_$corner.lib
write_timing_model -library_name cdr_lane_$corner $lib
puts "views: wrote $lib"
