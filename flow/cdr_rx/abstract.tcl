# Top abstract and timing model

source $::env(FLOW_DIR)/common/flow.tcl
source $::env(FLOW_DIR)/cdr_rx/config.tcl

set view $::env(ABSTRACT_VIEW)
set out_dir $::env(ABSTRACT_DIR)
set stage [expr {[info exists ::env(ABSTRACT_STAGE)] ? $::env(ABSTRACT_STAGE) : "6_final"}]
file mkdir $out_dir

# Write the abstract
if {$view eq "lef"} {
  load_stage $stage
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set raw $out_dir/cdr_rx.raw.lef
  write_abstract_lef $raw
  puts "abstract: wrote $raw"

  # Collect the grid's TopMetal1 shapes
  set stripes {}
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "TopMetal1"} continue
        lappend stripes [lmap value [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]] { expr {double($value) / $dbu} }]
      }
    }
  }
  if {![llength $stripes]} { error "no TopMetal1 stripes in the grid" }

  # Rewrite the obstructions and the supply pins
  # The router's abstract closes each layer only where it holds shapes, and gives the supply pins the
  # stubs where the TopMetal1 stripes meet the edge. The chip must not route on Metal1 to Metal5 over
  # the block at all, and connects its grid to the TopMetal2 stripes, so Metal1 to Metal5 are closed
  # whole, the TopMetal1 stripes become obstructions, and the supply pins keep TopMetal2 alone.
  set die [$block getDieArea]
  set whole [format "%.3f %.3f %.3f %.3f" [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
    [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
  set channel [open $raw]
  set lines [split [read $channel] "\n"]
  close $channel
  set kept {}
  set pin ""
  set layer ""
  set dropped 0
  set in_obstruction 0
  foreach line $lines {
    if {[regexp {^  PIN (\S+)} $line -> pin]} { set layer "" }
    if {[regexp {^  END (\S+)} $line]} { set pin "" }
    if {[regexp {^      LAYER (\S+)} $line -> layer] && $pin in {VDD VSS} && $layer ne "TopMetal2"} {
      incr dropped
      continue
    }
    if {$pin in {VDD VSS} && $layer ne "" && $layer ne "TopMetal2" && [regexp {^\s+(RECT|POLYGON)} $line]} continue
    if {$line eq "  OBS"} {
      set in_obstruction 1
      lappend kept $line
      foreach name {Metal1 Metal2 Metal3 Metal4 Metal5} {
        lappend kept "    LAYER $name ;" "      RECT $whole ;"
      }
      lappend kept "    LAYER TopMetal1 ;"
      foreach box $stripes { lappend kept [format "      RECT %.3f %.3f %.3f %.3f ;" {*}$box] }
      continue
    }
    if {$in_obstruction} {
      if {$line eq "  END"} {
        set in_obstruction 0
        lappend kept $line
      }
      continue
    }
    lappend kept $line
  }
  set lef $out_dir/cdr_rx.lef
  set channel [open $lef w]
  puts -nonewline $channel [join $kept "\n"]
  close $channel
  puts "abstract: wrote $lef with Metal1 to Metal5 closed, [llength $stripes] TopMetal1 stripes as obstructions\
    and $dropped supply pin layers other than TopMetal2 dropped"
  exit
}

# Check the abstract and the timing models
# The ports and their shapes come from the routed layout. Each view is read as the chip reads it.
if {$view eq "check"} {
  set failures 0
  proc result {ok text} {
    puts "check: [expr {$ok ? "pass" : "FAIL"}]: $text"
    if {!$ok} { incr ::failures }
  }
  read_db $::build_dir/$stage.odb
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set ports {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set boxes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set ports [$bterm getName] [list [string tolower [$bterm getIoType]] [lsort $boxes]]
  }
  result [expr {[dict size $ports] > 0}] "[dict size $ports] signal ports in the routed layout"

  # Read the abstract
  set lef $out_dir/cdr_rx.lef
  read_lef $lef
  set master [[ord::get_db] findMaster cdr_rx]
  result [expr {$master ne "NULL" && [$master getType] eq "BLOCK"}] "cdr_rx.lef holds the block cdr_rx"
  if {$master eq "NULL"} { exit 1 }
  set die [$block getDieArea]
  result [expr {[$master getWidth] == [$die dx] && [$master getHeight] == [$die dy]}] \
    "cdr_rx.lef: size [expr {double([$master getWidth]) / $dbu}] x [expr {double([$master getHeight]) / $dbu}] um"

  # Compare the pins with the ports
  set missing {}
  set wrong {}
  set seen {}
  set supplies {}
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {[$mterm getSigType] in {POWER GROUND}} {
      dict set supplies $name [lsort -unique [lmap box $boxes { lindex $box 0 }]]
      continue
    }
    lappend seen $name
    if {![dict exists $ports $name]} {
      lappend wrong "$name (no such port)"
    } elseif {[dict get $ports $name] ne [list [string tolower [$mterm getIoType]] [lsort $boxes]]} {
      lappend wrong "$name ([string tolower [$mterm getIoType]] [llength $boxes] shapes)"
    }
  }
  foreach name [dict keys $ports] {
    if {$name ni $seen} { lappend missing $name }
  }
  result [expr {![llength $missing] && ![llength $wrong]}] "cdr_rx.lef: [llength $seen] signal pins,\
    [llength $missing] missing, [llength $wrong] with another direction or shape [join [lrange [concat $missing $wrong] 0 4] {, }]"
  foreach name {VDD VSS} {
    set layers [expr {[dict exists $supplies $name] ? [dict get $supplies $name] : {}}]
    result [expr {$layers eq "TopMetal2"}] "cdr_rx.lef: $name pins on {$layers}"
  }

  # Check that Metal1 to Metal5 are closed over the whole block and the TopMetal1 stripes are kept
  set closed {}
  set kept 0
  foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= [$master getWidth] && [$box yMax] >= [$master getHeight]} {
      lappend closed $layer
    }
    if {$layer eq "TopMetal1"} { incr kept }
  }
  foreach name {Metal1 Metal2 Metal3 Metal4 Metal5} {
    result [expr {$name in $closed}] "cdr_rx.lef: $name [expr {$name in $closed ? "closed" : "not closed"}] over the whole block"
  }
  set stripes 0
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "TopMetal1"} { incr stripes }
      }
    }
  }
  result [expr {$stripes > 0 && $kept == $stripes && "TopMetal1" ni $closed}] \
    "cdr_rx.lef: $kept TopMetal1 obstructions for the $stripes TopMetal1 stripes of the grid"

  # Compare each timing model with the ports
  foreach corner {slow typ fast} {
    set lib $out_dir/cdr_rx_$corner.lib
    if {![file exists $lib]} {
      result 0 "no timing model $lib"
      continue
    }
    read_liberty $lib
    result [expr {[llength [get_lib_cells -quiet cdr_rx_$corner/cdr_rx]] == 1}] "cdr_rx_$corner.lib holds the cell cdr_rx"
    set channel [open $lib]
    set text [read $channel]
    close $channel
    set pins {}
    foreach {match name direction} [regexp -all -inline {pin\("([^"]+)"\)\s*\{\s*direction : (\w+);} $text] {
      dict set pins $name $direction
    }
    set missing {}
    dict for {name port} $ports {
      if {![dict exists $pins $name] || [dict get $pins $name] ne [lindex $port 0]} { lappend missing $name }
    }
    result [expr {[dict size $pins] == [dict size $ports] && ![llength $missing]}] \
      "cdr_rx_$corner.lib: [dict size $pins] pins, [llength $missing] missing or turned [join [lrange $missing 0 4] {, }]"
    foreach clock {core_clk ring_clk} {
      set start [string first "pin(\"$clock\")" $text]
      set end [string first "pin(" $text [expr {$start + 1}]]
      set found [expr {$start >= 0 && [string first max_clock_tree_path [string range $text $start $end]] >= 0}]
      result $found "cdr_rx_$corner.lib: $clock [expr {$found ? "carries" : "lacks"}] its insertion delay"
    }
  }
  if {$failures} {
    puts "check: FAIL: $failures failures"
    exit 1
  }
  puts "check: PASS: the abstract and the three timing models match the routed layout"
  exit
}

# Load one corner
# Each corner gets a session of its own, as the lane's views do, so that every model keeps its own
# corner's clock-to-output delays.
set corner_files [dict create \
  slow [list sg13g2_stdcell_slow_1p08V_125C.lib ${sram_master}_slow_1p08V_125C.lib cdr_lane_slow.lib] \
  typ [list sg13g2_stdcell_typ_1p20V_25C.lib ${sram_master}_typ_1p20V_25C.lib cdr_lane_typ.lib] \
  fast [list sg13g2_stdcell_fast_1p32V_m40C.lib ${sram_master}_fast_1p32V_m55C.lib cdr_lane_fast.lib]]
if {![dict exists $corner_files $view]} { error "no corner $view" }
lassign [dict get $corner_files $view] cell_lib sram_corner_lib lane_corner_lib
read_lef $::platform/lef/sg13g2_tech.lef
read_lef $::platform/lef/sg13g2_stdcell.lef
foreach file [list $::platform/lib/$cell_lib $sram_dir/lib/$sram_corner_lib $::env(LANE_VIEWS)/$lane_corner_lib] {
  if {![file exists $file]} { error "no timing view $file" }
  read_liberty $file
}
read_db $::build_dir/$stage.odb
puts "flow: loaded $stage at the $view corner"

# Copy the constraints without the port drivers and derates
# A driving cell on the clock ports would be counted into every arc of the model, and the chip applies
# its own derates to the block's arcs.
set sdc_in [open $sdc_file]
set sdc_copy $out_dir/cdr_rx_$view.sdc
set sdc_out [open $sdc_copy w]
set drivers 0
set derates 0
foreach line [split [read $sdc_in] "\n"] {
  if {[regexp {^\s*set_driving_cell\M} $line]} {
    incr drivers
    continue
  }
  if {[regexp {^\s*set_timing_derate\M} $line]} {
    incr derates
    continue
  }
  puts $sdc_out $line
}
close $sdc_in
close $sdc_out
if {!$drivers} { error "$sdc_file has no set_driving_cell line to drop" }
if {!$derates} { error "$sdc_file has no set_timing_derate line to drop" }
puts "abstract: dropped $drivers set_driving_cell and $derates set_timing_derate lines in $sdc_copy"
set ::clock_tree_built 1
read_constraints $sdc_copy
set_propagated_clock [all_clocks]

# Write the timing model
# The clocks are propagated, so the model carries the insertion delay of both trees.
read_spef $::build_dir/final.spef
report_worst_slack -max
report_worst_slack -min
report_clock_latency -include_internal_latency
set lib $out_dir/cdr_rx_$view.lib
write_timing_model -library_name cdr_rx_$view $lib
puts "abstract: wrote $lib"
