# Spare groups of the top ECOs

# Return the spare groups by name, each with its members
proc spare_groups {} {
  set groups {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(spare_[0-9]+_[0-9]+)_[0-9]+_} [$inst getName] -> group]} continue
    dict lappend groups $group $inst
  }
  return $groups
}

# Return the inputs of a cell, supplies left out
proc spare_inputs {inst} {
  lmap iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set iterm
  }
}

# Tell whether a spare is still unused, every input on a tie net and no output load
proc spare_unused {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL" && [llength [$net getITerms]] > 1} { return 0 }
      continue
    }
    if {$net eq "NULL" || ![string match spare_*_low_* [$net getName]] && ![string match spare_*_high* [$net getName]]} {
      return 0
    }
  }
  return 1
}

# Add a scan flop and a tie-high cell to each spare group
# The group's tie-low nets are full, so the tie-high holds every input of the flop, its reset inactive and
# its clock still. The cells are planned at the group's first cell and placed in free sites by the
# legalizer with every start cell locked.
proc spare_add_to_groups {masters} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set added {}
  dict for {group members} [spare_groups] {
    set index 0
    foreach inst $members {
      regexp {^spare_[0-9]+_[0-9]+_([0-9]+)_} [$inst getName] -> number
      set index [expr {max($index, $number)}]
    }
    set high [odb::dbNet_create $block ${group}_high]
    set new {}
    foreach master $masters {
      set inst [odb::dbInst_create $block [$db findMaster $master] ${group}_[incr index]_[regsub {^sg13g2_} $master {}]]
      lappend new $inst
    }
    foreach inst $new {
      foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set output [expr {[$mterm getIoType] eq "OUTPUT"}]
        set tie [string match *tiehi [[$inst getMaster] getName]]
        if {$output == $tie} { [$inst findITerm [$mterm getName]] connect $high }
      }
      set ::eco_plan($inst) [[lindex $members 0] getLocation]
      if {[string match *tiehi [[$inst getMaster] getName]]} { $inst setDoNotTouch 1 }
    }
    $high setDoNotTouch 1
    lappend added {*}$new
    puts "spares: $group gains [join [lmap inst $new {$inst getName}] {, }]"
  }
  puts "eco: [llength $added] spare cells in [dict size [spare_groups]] groups"
  return $added
}

# Let new gates take unused spares of their own kind nearby
# The spare takes over every connection of the new gate, which is then removed, so the spare keeps its
# place and only its wiring changes.
proc spare_take {insts reach} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set free {}
  dict for {group members} [spare_groups] {
    foreach inst $members {
      if {[[$inst getMaster] getType] ne "CORE" || [llength [spare_inputs $inst]] == 0} continue
      if {[string match *tie* [[$inst getMaster] getName]] || [eco_is_state $inst]} continue
      if {[spare_unused $inst]} { dict lappend free [[$inst getMaster] getName] $inst }
    }
  }
  set taken {}
  foreach inst $insts {
    set master [[$inst getMaster] getName]
    if {![dict exists $free $master]} continue
    lassign [eco_location $inst] x y
    set best ""
    set best_distance Inf
    foreach spare [dict get $free $master] {
      lassign [$spare getLocation] sx sy
      set distance [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$distance < $best_distance} {
        set best $spare
        set best_distance $distance
      }
    }
    if {$best eq "" || $best_distance > $reach * $units} continue
    $best setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      set net [$iterm getNet]
      set spare_pin [$best findITerm [[$iterm getMTerm] getName]]
      set tie [$spare_pin getNet]
      if {$tie ne "NULL"} {
        lappend ::eco_orphans [$tie getName]
        $tie setDoNotTouch 0
      }
      $spare_pin disconnect
      if {$tie ne "NULL" && [string match spare_* [$tie getName]]} { $tie setDoNotTouch 1 }
      $iterm disconnect
      if {$net ne "NULL"} {
        $spare_pin connect $net
        lappend ::eco_orphans [$net getName]
      }
    }
    puts [format "spares: %s takes %s (%s), %.1f um from its planned place" [$best getName] [$inst getName] \
      $master [expr {$best_distance / double($units)}]]
    lappend taken [list [$inst getName] [$best getName] $master]
    set ::eco_added [lsearch -all -inline -not -exact $::eco_added $inst]
    array unset ::eco_plan $inst
    odb::dbInst_destroy $inst
    dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $best]
    lappend ::eco_spares_used $best
  }
  puts "spares: [llength $taken] new gates taken by spares"
  return $taken
}
