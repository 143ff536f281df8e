# Metal-only ECO steps

# The new logic is built from placed spare cells by rewiring their pins. No cell is added, removed,
# moved or resized, so these steps only change connections and the routing of the touched nets.

set ::mo_touched {}
set ::mo_used {}

# Remember every cell with its master, place and orientation
proc mo_mark_cells {} {
  set ::mo_cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set ::mo_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  puts "mo: [dict size $::mo_cells] cells at the start"
}

# Stop at any cell that was added, removed, moved or resized since the start
proc mo_check_cells {} {
  set now {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set now [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set changed 0
  dict for {name cell} $::mo_cells {
    if {![dict exists $now $name]} {
      puts "mo: FAIL: $name was removed"
      incr changed
    } elseif {[dict get $now $name] ne $cell} {
      puts "mo: FAIL: $name changed from $cell to [dict get $now $name]"
      incr changed
    }
  }
  dict for {name cell} $now {
    if {![dict exists $::mo_cells $name]} {
      puts "mo: FAIL: $name was added"
      incr changed
    }
  }
  if {$changed} { error "mo: $changed cells added, removed, moved or resized" }
  puts "mo: all [dict size $now] cells stand as they stood, with their masters"
}

# Find a net by name or stop
proc mo_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} { error "mo: no net $name" }
  return $net
}

# Find an instance by name or stop
proc mo_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "mo: no cell $name" }
  return $inst
}

# Move one pin to another net and note both nets for routing
proc mo_move {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend ::mo_touched [$old getName]
    $old setDoNotTouch 0
    $iterm disconnect
  }
  $iterm connect $net
  lappend ::mo_touched [$net getName]
}

# Create the nets of the new logic
proc mo_new_nets {names} {
  set block [ord::get_db_block]
  foreach name $names {
    if {[$block findNet $name] ne "NULL"} { error "mo: net $name exists already" }
    odb::dbNet_create $block $name
  }
}

# Connect the pins of a spare cell
# Every pin must still hang on its group's tie net, so that a spare is used once.
proc mo_spare {name pins} {
  set inst [mo_inst $name]
  if {![string match spare_* $name]} { error "mo: $name is not a spare cell" }
  if {[lsearch -exact $::mo_used $name] >= 0} { error "mo: $name is used twice" }
  $inst setDoNotTouch 0
  dict for {pin net_name} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "mo: $name has no pin $pin" }
    set old [$iterm getNet]
    if {![$iterm isOutputSignal] && ($old eq "NULL" || ![string match spare_*_low_* [$old getName]])} {
      error "mo: $name/$pin is not tied low, so the spare is not free"
    }
    mo_move $iterm [mo_net $net_name]
  }
  lappend ::mo_used $name
}

# Move one pin of a design cell from an expected net to another
proc mo_rewire {name pin from to} {
  set iterm [[mo_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} { error "mo: $name has no pin $pin" }
  if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $from} {
    error "mo: $name/$pin is not on $from"
  }
  mo_move $iterm [mo_net $to]
  puts "mo: $name/$pin moves from $from to $to"
}

# Return the net on a pin
proc mo_pin_net {name pin} {
  set iterm [[mo_inst $name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "mo: $name/$pin is not connected" }
  return [$iterm getNet]
}

# Count the input pins on a net
proc mo_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { incr loads }
  }
  return [expr {$loads + [llength [$net getBTerms]]}]
}

# Return the cell that drives a net, or NULL
proc mo_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

# Distance between two cells in microns
proc mo_distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {(abs($ax - $bx) + abs($ay - $by)) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Walk up a net through buffers and inverters to the net that the last other cell or a port drives
proc mo_clock_source {net} {
  while {1} {
    set driver [mo_driver $net]
    if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} { return $net }
    set net [[$driver findITerm A] getNet]
  }
}

# Hang a flop's clock on the nearest leaf net that has room for one more load
# A leaf net drives flop clock pins, and it must come from the clock source, a port or a clock gate, of
# one of the flops whose names begin with the prefix.
proc mo_clock {flop prefix max_fanout} {
  set sources {}
  foreach other [[ord::get_db_block] getInsts] {
    if {[string first $prefix [string map {\\ {}} [$other getName]]] != 0 || [$other findITerm CLK] eq "NULL" || [$other findITerm D] eq "NULL"} continue
    dict set sources [[mo_clock_source [mo_pin_net [$other getName] CLK]] getName] 1
  }
  if {![dict size $sources]} { error "mo: no flop name begins with $prefix" }
  set inst [mo_inst $flop]
  set best NULL
  set best_distance Inf
  foreach net [[ord::get_db_block] getNets] {
    if {![string match clknet_* [$net getName]]} continue
    set driver [mo_driver $net]
    if {$driver eq "NULL" || [mo_loads $net] >= $max_fanout} continue
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "CLK" && [[[$iterm getInst] getMaster] getName] ne "sg13g2_slgcp_1"} { incr sinks }
    }
    if {!$sinks || ![dict exists $sources [[mo_clock_source $net] getName]]} continue
    set distance [mo_distance $driver $inst]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} { error "mo: no leaf net of [dict keys $sources] with room for $flop" }
  mo_move [$inst findITerm CLK] $best
  puts [format "mo: %s clocked from %s, a leaf of %s with %d loads, its driver %.1f um away" $flop [$best getName] \
    [[mo_clock_source $best] getName] [mo_loads $best] $best_distance]
}

# Tie a spare flop's asynchronous reset inactive on the nearest high net of the design's own flops
# The design resets synchronously, so every flop's RESET_B hangs on nets that tie cells hold high.
proc mo_reset_inactive {flop max_fanout} {
  set inst [mo_inst $flop]
  set best NULL
  set best_distance Inf
  foreach other [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$other getName]]} continue
    set pin [$other findITerm RESET_B]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
    set net [$pin getNet]
    if {[mo_loads $net] >= $max_fanout} continue
    set distance [mo_distance $other $inst]
    if {$distance >= $best_distance} continue
    set tie [mo_driver [mo_clock_source $net]]
    if {$tie eq "NULL" || [[$tie getMaster] getName] ne "sg13g2_tiehi"} continue
    set best $net
    set best_distance $distance
  }
  if {$best eq "NULL"} { error "mo: no high net with room for $flop" }
  set old [[$inst findITerm RESET_B] getNet]
  if {$old eq "NULL" || ![string match spare_*_low_* [$old getName]]} { error "mo: $flop/RESET_B is not tied low" }
  mo_move [$inst findITerm RESET_B] $best
  puts [format "mo: %s RESET_B held high by %s, %.1f um away" $flop [$best getName] $best_distance]
}

# Make a scan flop of a spare flop and the multiplexer ahead of its D input
# The pair goes into the chain of the nearest scan flop on the same clock port, ahead of that flop, and
# the select takes that flop's scan enable net.
proc mo_scan_flop {flop mux function d_net max_fanout} {
  set inst [mo_inst $flop]
  set port [eco_clock_root [mo_pin_net $flop CLK]]
  set best NULL
  set best_distance Inf
  foreach other [[ord::get_db_block] getInsts] {
    set scan_in [$other findITerm SCD]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} continue
    if {[mo_loads [[$other findITerm SCE] getNet]] >= $max_fanout} continue
    set distance [mo_distance $other $inst]
    if {$distance >= $best_distance} continue
    if {[eco_clock_root [[$other findITerm CLK] getNet]] ne $port} continue
    set best $other
    set best_distance $distance
  }
  if {$best eq "NULL"} { error "mo: no scan flop on $port near $flop" }
  set chain [[$best findITerm SCD] getNet]
  mo_new_nets [list $d_net]
  mo_spare $mux [list A0 $function A1 [$chain getName] S [[[$best findITerm SCE] getNet] getName] X $d_net]
  set d [$inst findITerm D]
  if {[$d getNet] eq "NULL" || ![string match spare_*_low_* [[$d getNet] getName]]} { error "mo: $flop/D is not tied low" }
  mo_move $d [mo_net $d_net]
  mo_move [$best findITerm SCD] [mo_pin_net $flop Q]
  puts [format "mo: %s with %s joins the chain of %s ahead of %s, %.1f um away" $flop $mux $port \
    [$best getName] $best_distance]
}

# List the spare cells that stay free
proc mo_report_spares {file} {
  set channel [open $file w]
  set free {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name] || [[$inst getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}} continue
    if {[lsearch -exact $::mo_used $name] >= 0} {
      puts $channel "used $name [[$inst getMaster] getName]"
    } else {
      puts $channel "free $name [[$inst getMaster] getName]"
      dict incr free [[$inst getMaster] getName]
    }
  }
  close $channel
  puts "mo: [llength $::mo_used] spare cells used, free: $free"
}

# Read the wiring of every signal net in a DEF
# A net's wiring is its ROUTED, FIXED and COVER statements with their NEW parts, in the order written.
proc mo_def_wires {file} {
  set wires {}
  set channel [open $file r]
  set in_nets 0
  set name {}
  while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {!$in_nets} {
      set in_nets [string match "NETS *" $line]
      continue
    }
    if {[string match "END NETS*" $line]} break
    if {[string match "- *" $line]} {
      set name [lindex [split $line " "] 1]
      dict set wires $name {}
    }
    if {[regexp {\+ (?:ROUTED|FIXED|COVER) (.*)$} $line -> wire] || [regexp {^NEW (.*)$} $line -> wire]} {
      dict lappend wires $name [string trimright $wire " ;"]
    }
  }
  close $channel
  if {!$in_nets} { error "mo: $file has no NETS section" }
  return $wires
}
