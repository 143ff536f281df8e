# Lane view check

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
source $::env(FLOW_DIR)/cdr_lane/config.tcl
set views $::env(VIEWS_DIR)
set failures 0

# Record a result
proc result {ok text} {
  if {$ok} {
    puts "check: pass: $text"
  } else {
    puts "check: FAIL: $text"
    incr ::failures
  }
}

# Read the RTL ports, one entry a bit
set rtl {}
set channel [open $::env(PORTS_FILE)]
foreach line [split [read $channel] "\n"] {
  if {![regexp {^(input|output|inout)\s+\[(\d+):(\d+)\]\s+(\S+)$} [string trim $line] -> direction msb lsb name]} continue
  if {$msb == 0 && $lsb == 0} {
    dict set rtl $name $direction
  } else {
    for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} { dict set rtl "$name\[$bit\]" $direction }
  }
}
close $channel
result [expr {[dict size $rtl] > 0}] "[dict size $rtl] port bits in the RTL of $design"

# Compare a view's ports with the RTL
proc compare_ports {view ports} {
  set missing {}
  set turned {}
  dict for {name direction} $::rtl {
    if {![dict exists $ports $name]} {
      lappend missing $name
    } elseif {[dict get $ports $name] ne $direction} {
      lappend turned "$name ([dict get $ports $name])"
    }
  }
  set extra [lmap name [dict keys $ports] { if {![dict exists $::rtl $name]} { set name } else continue }]
  result [expr {![llength $missing] && ![llength $turned] && ![llength $extra]}] \
    "$view: [dict size $ports] pins, [llength $missing] missing, [llength $turned] turned, [llength $extra] extra\
    [join [lrange [concat $missing $turned $extra] 0 4] {, }]"
}

# Tell whether a view begins with the estimate mark
proc marked {file} {
  set channel [open $file]
  set first [gets $channel]
  close $channel
  return [string match "*Estimate:*" $first]
}

# Abstract
read_lef $platform/lef/sg13g2_tech.lef
read_lef $views/$design.lef
set master [[ord::get_db] findMaster $design]
result [expr {$master ne "NULL" && [$master getType] eq "BLOCK"}] "$design.lef holds the block $design"
if {$master ne "NULL"} {
  set ports {}
  set supplies {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] { dict lappend supplies [$mterm getName] [[$box getTechLayer] getName] }
      }
      continue
    }
    dict set ports [$mterm getName] [string tolower [$mterm getIoType]]
  }
  compare_ports $design.lef $ports
  foreach name {VDD VSS} {
    set layers [expr {[dict exists $supplies $name] ? [lsort -unique [dict get $supplies $name]] : {}}]
    result [expr {$layers eq $max_routing_layer}] "$design.lef: $name pins on {$layers}"
  }

  # Obstructions over the whole block
  set closed {}
  foreach box [$master getObstructions] {
    if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= [$master getWidth] && [$box yMax] >= [$master getHeight]} {
      lappend closed [[$box getTechLayer] getName]
    }
  }
  set closed [lsort -unique $closed]
  result [expr {$closed eq {Metal1 Metal2 Metal3 Metal4}}] "$design.lef: layers closed over the block {$closed}"
  result [expr {![marked $views/$design.lef]}] "$design.lef is the routed lane's"
}

# Timing views
foreach corner [dict keys $view_libraries] {
  set file $views/${design}_$corner.lib
  if {![file exists $file]} {
    result 0 "no $file"
    continue
  }
  read_liberty $file
  set cell [get_lib_cells -quiet ${design}_$corner/$design]
  if {![llength $cell]} {
    result 0 "${design}_$corner.lib has no cell $design"
    continue
  }
  set ports {}
  foreach pin [get_lib_pins ${design}_$corner/$design/*] {
    if {[$pin is_bus]} continue
    dict set ports [get_name $pin] [get_property $pin direction]
  }
  compare_ports ${design}_$corner.lib $ports
  result [expr {![marked $file]}] "${design}_$corner.lib is the routed lane's"

  # Check the insertion delay of each clock
  set channel [open $file]
  set text [read $channel]
  close $channel
  foreach clock {core_clk ring_clk} {
    set start [string first "pin(\"$clock\")" $text]
    set end [string first "pin(" $text [expr {$start + 4}]]
    set found [expr {$start >= 0 && [string first max_clock_tree_path [string range $text $start $end]] >= 0}]
    result $found "${design}_$corner.lib: $clock carries its insertion delay"
  }
}

if {$failures} {
  puts "check: $failures failures"
  exit 1
}
puts "check: the views match the RTL"
