# Timing view of one corner

source $::env(FLOW_DIR)/common/flow.tcl

set design $::env(VIEW_DESIGN)
set corner $::env(VIEW_CORNER)
set layout $::env(VIEW_LAYOUT)
set spef $::env(VIEW_SPEF)
set out_dir $::env(VIEW_DIR)
set view_name [expr {[info exists ::env(VIEW_NAME)] ? $::env(VIEW_NAME) : $design}]
file mkdir $out_dir

# Load one corner
# Each corner gets a session of its own, because with several loaded every view takes the slow corner's
# clock-to-output delays.
read_lef $::platform/lef/sg13g2_tech.lef
read_lef $::platform/lef/sg13g2_stdcell.lef
foreach file $::env(VIEW_LIBS) {
  if {![file exists $file]} { error "no timing view $file" }
  read_liberty $file
}
if {[file extension $layout] eq ".def"} {
  foreach lef [expr {[info exists ::env(VIEW_LEFS)] ? $::env(VIEW_LEFS) : {}}] { read_lef $lef }
  read_def $layout
} else {
  read_db $layout
}
puts "views: loaded $design from $layout at the $corner corner"

# Copy the constraints without the listed commands
# A driving cell on the clock ports would be counted into every arc of the view. The top's models also
# leave out its derates, which the chip applies to the block's arcs itself.
set dropped [dict create {*}[concat {*}[lmap command $::env(VIEW_DROP) { list $command 0 }]]]
set derates {}
set sdc_in [open $::env(VIEW_SDC)]
set sdc_copy $out_dir/${view_name}_$corner.sdc
set sdc_out [open $sdc_copy w]
foreach line [split [read $sdc_in] "\n"] {
  if {[regexp {^\s*(\w+)} $line -> command] && [dict exists $dropped $command]} {
    dict incr dropped $command
    continue
  }
  if {[regexp {^\s*set_timing_derate\M} $line]} {
    if {![regexp {^\s*set_timing_derate\s+-(early|late)\s+([0-9.]+)\s+-(cell_delay|net_delay)\s*$} $line -> side value]} {
      error "the view's tables cannot carry this derate: $line"
    }
    if {[dict exists $derates $side] && [dict get $derates $side] != $value} {
      error "$::env(VIEW_SDC) derates cells and nets apart, which one table cannot carry"
    }
    dict set derates $side $value
  }
  puts $sdc_out $line
}
close $sdc_in
close $sdc_out
dict for {command count} $dropped {
  if {!$count} { error "$::env(VIEW_SDC) has no $command line to drop" }
  puts "views: dropped $count $command lines in $sdc_copy"
}
if {[dict size $derates] && [dict size $derates] != 2} { error "$::env(VIEW_SDC) sets only the [dict keys $derates] derate" }

set ::clock_tree_built 1
read_constraints $sdc_copy
set_propagated_clock [all_clocks]

# Read the corner's parasitics
# A driver without parasitics is allowed only where its net has no load, as on unread SRAM outputs.
read_spef $spef
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated [lmap line [lrange [split $annotation "\n"] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set name
}]
set loaded {}
foreach name $unannotated {
  set driver [get_pins -quiet $name]
  if {![llength $driver]} { set driver [get_ports -quiet $name] }
  if {[llength $driver] != 1} { error "cannot find the unannotated driver $name" }
  set net [get_nets -quiet -of_objects $driver]
  if {![llength $net]} continue
  set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
    [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {[llength $loads]} { lappend loaded $name }
}
if {[llength $loaded]} {
  error "[llength $loaded] loaded drivers lack parasitics in $spef: [join [lrange $loaded 0 4] {, }]"
}
puts "views: read $spef, [llength $unannotated] drivers without parasitics, none of them loaded"

# Write the timing view
# The clocks are propagated, so the view carries the insertion delay of every tree for the level above.
# The view is written and derated under a name of this run's own and renamed at the end, so that a run
# reading the folder meanwhile never takes a partial or underated view.
report_worst_slack -max
report_worst_slack -min
report_clock_latency -include_internal_latency
set view $out_dir/${view_name}_$corner.lib
set lib $view.[pid].partial
write_timing_model -library_name ${view_name}_$corner $lib
puts "views: wrote $view from $corner parasitics"

# Scale the delay tables of one timing group
# Returns the group's lines and whether it is a delay arc.
proc scale_timing_group {group early late} {
  set text [join $group "\n"]
  if {![regexp {timing_type\s*:\s*(\w+)} $text -> type]} { set type combinational }
  if {$type ni {rising_edge falling_edge combinational max_clock_tree_path min_clock_tree_path}} {
    return [list $group 0]
  }
  set factor [expr {[string match *sdf_cond* $text] || $type eq "min_clock_tree_path" ? $early : $late}]
  set out {}
  set inside 0
  foreach line $group {
    if {[regexp {^\s*cell_(rise|fall)\s*\(} $line]} { set inside 1 }
    if {$inside && [string first "\"" $line] >= 0 && ![regexp {^\s*index_} $line]} {
      set pieces [split $line "\""]
      for {set index 1} {$index < [llength $pieces]} {incr index 2} {
        set numbers [lmap number [split [lindex $pieces $index] ,] { format %.5f [expr {[string trim $number] * $factor}] }]
        lset pieces $index [join $numbers ,]
      }
      set line [join $pieces "\""]
    }
    if {$inside && [regexp {^\s*\}\s*$} $line]} { set inside 0 }
    lappend out $line
  }
  return [list $out 1]
}

# Derate the delay arcs
# The router's model takes the derates into its setup, hold and pulse width checks but not into its
# clock-to-output and clock tree delays, which it writes without them. Where the constraints keep
# their derates, those tables are scaled here, late groups by the late derate and early groups (those
# with an sdf_cond, and the minimum clock tree paths) by the early one, so that every arc carries them.
if {[dict size $derates]} {
  set early [dict get $derates early]
  set late [dict get $derates late]
  set channel [open $lib]
  set lines [split [read $channel] "\n"]
  close $channel
  set out {}
  set group {}
  set depth 0
  set scaled 0
  foreach line $lines {
    if {![llength $group] && [regexp {^\s*timing\(\)\s*\{} $line]} { set depth 0 }
    if {[llength $group] || [regexp {^\s*timing\(\)\s*\{} $line]} {
      lappend group $line
      incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
      if {$depth == 0} {
        lassign [scale_timing_group $group $early $late] text count
        lappend out {*}$text
        incr scaled $count
        set group {}
      }
      continue
    }
    lappend out $line
  }
  set channel [open $lib w]
  puts -nonewline $channel [join $out "\n"]
  close $channel
  if {!$scaled} { error "$view has no delay arc to derate" }
  puts "views: derated $scaled delay arcs in $view, early $early and late $late"
}

# Put the view in place
file rename -force $lib $view
puts "views: $view in place"
