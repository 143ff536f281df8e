# Top global route trial

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(CDR_RX_FLOW)/outline.tcl
set report_dir $::env(REPORTS_DIR)

# Route the placed top
# The trial routes straight after placement, without a clock tree, to judge the floorplan. The router
# writes the congestion file only where overflow is left at the end.
set congestion_file $report_dir/global_route_trial_congestion.rpt
source $::env(FASTROUTE_TCL)
puts "global_route_trial: routing"
global_route -congestion_report_file $congestion_file -allow_congestion -verbose

# Save the routed trial
write_db $::env(RESULTS_DIR)/5_1_grt_trial.odb
write_def $::env(RESULTS_DIR)/5_1_grt_trial.def
write_guides $::env(RESULTS_DIR)/5_1_grt_trial.guide

# Time the routed top at both corners
estimate_parasitics -global_routing
set timing_file $report_dir/global_route_trial_timing.rpt
puts "global_route_trial: timing into $timing_file"
report_worst_slack -max > $timing_file
report_tns >> $timing_file
report_worst_slack -min >> $timing_file
report_checks -path_delay max -group_path_count 5 -format end >> $timing_file

# Report the long buses
# Each interface of the macros gets its own worst path.
set srams [get_cells -filter "ref_name == $::env(SRAM_MASTER)"]
set lanes [get_cells -filter "ref_name == cdr_lane"]
set sections [list \
    "SRAM read data" [list -through [get_pins -of_objects $srams -filter "direction == output"]] \
    "SRAM inputs" [list -to [get_pins -of_objects $srams -filter "direction == input"]] \
    "lane outputs" [list -through [get_pins -of_objects $lanes -filter "direction == output"]] \
    "lane inputs" [list -to [get_pins -of_objects $lanes -filter "direction == input"]] \
    "link outputs" [list -to [get_ports {link_sym[*] link_valid[*] link_err[*]}]]]
foreach {label selection} $sections {
    set channel [open $timing_file a]
    puts $channel "\n== $label"
    close $channel
    report_checks -path_delay max -fields {cap slew fanout} {*}$selection >> $timing_file
}

# Measure layer use in the strip and band tiles
# The strip is the row between the two SRAM rows, the band the two SRAM rows with the gaps between pairs.
# Demand is the guide length along each layer's direction. Capacity is the region's tracks less the
# global router's adjustment, and on Metal2 to Metal4 less the SRAMs, which block those layers.
set pitch {Metal2 0.48 Metal3 0.42 Metal4 0.48 Metal5 0.42}
set adjustment {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set horizontal {Metal3 Metal5}
set band_x0 [lindex $lane_x 0]
set regions [list \
    strip [list [list $band_x0 [expr {$sram_low_y + $sram_height}] $east_x $sram_high_y]] \
    band [list [list $band_x0 $sram_low_y $east_x [expr {$sram_low_y + $sram_height}]] \
              [list $band_x0 $sram_high_y $east_x $band_top]]]
set sram_area [expr {8 * $sram_width * $sram_height}]

set channel [open $::env(RESULTS_DIR)/5_1_grt_trial.guide]
set demand {}
while {[gets $channel line] >= 0} {
    if {[llength $line] != 5} continue
    lassign $line x0 y0 x1 y1 layer
    if {![dict exists $pitch $layer]} continue
    foreach {name boxes} $regions {
        foreach box $boxes {
            lassign $box rx0 ry0 rx1 ry1
            set ox [expr {min($x1 / 1000.0, $rx1) - max($x0 / 1000.0, $rx0)}]
            set oy [expr {min($y1 / 1000.0, $ry1) - max($y0 / 1000.0, $ry0)}]
            if {$ox <= 0 || $oy <= 0} continue
            set length [expr {$layer in $horizontal ? $ox : $oy}]
            if {![dict exists $demand "$name $layer"]} { dict set demand "$name $layer" 0.0 }
            dict set demand "$name $layer" [expr {[dict get $demand "$name $layer"] + $length}]
        }
    }
}
close $channel

set use_file $report_dir/global_route_trial_regions.rpt
set channel [open $use_file w]
puts $channel [format "%-6s %-7s %12s %12s %7s" region layer demand_um capacity_um use]
foreach {name boxes} $regions {
    set area 0.0
    foreach box $boxes {
        lassign $box rx0 ry0 rx1 ry1
        set area [expr {$area + ($rx1 - $rx0) * ($ry1 - $ry0)}]
    }
    foreach layer {Metal2 Metal3 Metal4 Metal5} {
        set free $area
        if {$name eq "band" && $layer ne "Metal5"} { set free [expr {$area - $sram_area}] }
        set capacity [expr {$free / [dict get $pitch $layer] * (1.0 - [dict get $adjustment $layer])}]
        set used [expr {[dict exists $demand "$name $layer"] ? [dict get $demand "$name $layer"] : 0.0}]
        puts $channel [format "%-6s %-7s %12.0f %12.0f %6.1f%%" $name $layer $used $capacity [expr {100.0 * $used / $capacity}]]
    }
}
close $channel
puts "global_route_trial: layer use by region in $use_file"
