# Functional ECO steps

# Registers, macros and ports are the sources of a random simulation, each with patterns drawn from its own
# name, so that the released design and the patched netlist see the same patterns. The simulation finds
# the state elements whose inputs change and checks the patched design. Logic is matched by structure.
set ::eco_bits 8192
set ::eco_mask [expr {(1 << $::eco_bits) - 1}]
set ::eco_free_ports {}
interp recursionlimit {} 20000
namespace eval ::eco {}

# Scramble a 64-bit word
proc eco_mix {word} {
  set mask 0xFFFFFFFFFFFFFFFF
  set word [expr {($word + 0x9E3779B97F4A7C15) & $mask}]
  set word [expr {(($word ^ ($word >> 30)) * 0xBF58476D1CE4E5B9) & $mask}]
  set word [expr {(($word ^ ($word >> 27)) * 0x94D049BB133111EB) & $mask}]
  return [expr {$word ^ ($word >> 31)}]
}

# Draw the patterns of a source from its name
proc eco_source_value {key} {
  append key $::eco_salt
  set seed [expr {([zlib crc32 $key] << 32) | [zlib crc32 [string reverse $key]]}]
  set value 0
  for {set word 0} {$word < $::eco_bits / 64} {incr word} {
    set value [expr {($value << 64) | [eco_mix [expr {$seed + 0x632BE59BD9B4E019 * ($word + 1)}]]}]
  }
  return $value
}

# Name a state element by its register, without the synthesis suffix
proc eco_state_key {name} {
  return [lindex [split $name {$}] 0]
}

# Turn an output's Liberty function into a proc over the input pins
# A function that names anything but the cell's inputs holds state, and its output is a source.
proc eco_function {master pin} {
  set key $master/$pin
  if {[info exists ::eco_functions($key)]} { return $::eco_functions($key) }
  set ::eco_functions($key) ""
  set db_master [[ord::get_db] findMaster $master]
  if {$db_master eq "NULL" || [$db_master isBlock]} { return "" }
  set lib_pin [lindex [get_lib_pins -quiet */$master/$pin] 0]
  if {$lib_pin eq ""} { return "" }
  set function [get_property $lib_pin function]
  if {$function eq ""} { return "" }
  set inputs {}
  foreach mterm [$db_master getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} { lappend inputs [$mterm getName] }
  }
  foreach name [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $function] {
    if {$name ni $inputs} { return "" }
  }
  if {[regexp {['\s]} [string trim $function]]} {
    regsub -all {\s*([*+^!()])\s*} $function {\1} function
    if {[regexp {['\s]} $function]} { error "eco: cannot read the function $function of $key" }
  }
  set body [string map {! ~ * & + |} $function]
  regsub -all {\m1\M} $body {$::eco_mask} body
  regsub -all {[A-Za-z_][A-Za-z0-9_]*} $body {$&} body
  regsub -all {\$::\$eco_mask} $body {$::eco_mask} body
  set used [lsort -unique [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $function]]
  set name ::eco::${master}_$pin
  proc $name $used "expr {($body) & \$::eco_mask}"
  set ::eco_functions($key) [list $name $used]
  return $::eco_functions($key)
}

# Tell whether an instance holds state or is a macro
proc eco_is_state {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} { return 1 }
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT" && [eco_function [$master getName] [$mterm getName]] eq ""} { return 1 }
  }
  return 0
}

# Simulate every net of the design
# The check patterns are drawn apart from the matching ones, so that they judge the matches afresh.
proc eco_simulate {{salt ""}} {
  set ::eco_salt $salt
  array unset ::eco_value
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    eco_net_value $net
  }
}

# Return the patterns of one net
proc eco_net_value {net} {
  set name [$net getName]
  if {[info exists ::eco_value($name)]} { return $::eco_value($name) }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
      break
    }
  }
  if {$driver eq ""} {
    set value 0
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { set value [eco_source_value "port:[$bterm getName]"] }
    }
  } else {
    set inst [$driver getInst]
    set pin [[$driver getMTerm] getName]
    set function [eco_function [[$inst getMaster] getName] $pin]
    if {$function eq ""} {
      set value [eco_source_value "[eco_state_key [$inst getName]]/$pin"]
    } else {
      lassign $function command inputs
      set arguments {}
      foreach input $inputs {
        set input_net [[$inst findITerm $input] getNet]
        lappend arguments [expr {$input_net eq "NULL" ? 0 : [eco_net_value $input_net]}]
      }
      set value [$command {*}$arguments]
    }
  }
  set ::eco_value($name) $value
  return $value
}

# Hash a net's logic cone by its structure
# Buffers, inverter pairs and cell sizes are looked through, and the inputs of symmetric gates are sorted.
# Equal hashes mean equal logic, so the cones of changed registers are matched by hash, never by value:
# values can agree on every pattern and still part at a boundary case, such as a sum that just saturates.
proc eco_hash {text} {
  return [format %016llx%016llx [eco_mix [expr {([zlib crc32 $text] << 32) | [zlib crc32 "<$text>"]}]] \
    [eco_mix [expr {([zlib crc32 [string reverse $text]] << 32) | [zlib crc32 "$text|"]}]]]
}
proc eco_net_shape {net} {
  set name [$net getName]
  if {[info exists ::eco_shape($name)]} { return $::eco_shape($name) }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
      break
    }
  }
  if {$driver eq ""} {
    set shape open
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { set shape [eco_hash "port:[$bterm getName]"] }
    }
  } else {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set pin [[$driver getMTerm] getName]
    set function [eco_function $master $pin]
    if {$function eq ""} {
      set shape [eco_hash "state:[eco_state_key [$inst getName]]/$pin"]
    } else {
      lassign $function command inputs
      set body [info body $command]
      set children {}
      foreach input $inputs {
        set input_net [[$inst findITerm $input] getNet]
        lappend children $input [expr {$input_net eq "NULL" ? "open" : [eco_net_shape $input_net]}]
      }
      if {[llength $inputs] == 1 && [regexp {^expr \{\(\$[A-Za-z0-9_]+\) & \$::eco_mask\}$} $body]} {
        set shape [lindex $children 1]
      } elseif {[llength $inputs] == 1 && [regexp {^expr \{\(~\$[A-Za-z0-9_]+\) & \$::eco_mask\}$} $body] && \
          [info exists ::eco_inverted([lindex $children 1])]} {
        set shape $::eco_inverted([lindex $children 1])
      } else {
        set family [regsub {_[0-9]+$} $master {}]
        set short [regsub {^sg13g2_} $family {}]
        if {[regexp {^(and|or|nand|nor|xor|xnor)[0-9]$} $short]} {
          set children [lsort [dict values $children]]
        } elseif {[regexp {^[ao][0-9]+[ao]i?$} $short]} {
          set groups {}
          foreach {input child} $children { dict lappend groups [regsub {[0-9]+$} $input {}] $child }
          set children [lmap {group members} $groups { list $group [lsort $members] }]
        }
        set shape [eco_hash "$family/$pin $children"]
        if {[llength $inputs] == 1 && [regexp {^expr \{\(~\$[A-Za-z0-9_]+\) & \$::eco_mask\}$} $body]} {
          set ::eco_inverted($shape) [lindex $children end]
        }
      }
    }
  }
  set ::eco_shape($name) $shape
  return $shape
}

# Hash every net of the design
proc eco_shapes {} {
  array unset ::eco_shape
  array unset ::eco_inverted
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    eco_net_shape $net
  }
}

# Write a netlist's instances, ports and net values for the patch stage
proc eco_write_netlist {file} {
  eco_simulate check
  array set check [array get ::eco_value]
  eco_simulate
  eco_shapes
  set block [ord::get_db_block]
  set channel [open $file w]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    puts $channel [list eco_port [$bterm getName] [$bterm getIoType] [expr {$net eq "NULL" ? "" : [$net getName]}]]
  }
  foreach inst [$block getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
      lappend pins [[$iterm getMTerm] getName] [[$iterm getNet] getName]
    }
    puts $channel [list eco_inst [$inst getName] [[$inst getMaster] getName] $pins]
  }
  foreach name [lsort [array names ::eco_value]] {
    puts $channel [list eco_net $name [format %llx $::eco_value($name)] [format %llx $check($name)] $::eco_shape($name)]
  }
  close $channel
  puts "eco: wrote [llength [$block getInsts]] instances and [array size ::eco_value] nets to $file"
}

# Read a netlist written by eco_write_netlist
proc eco_port {name direction net} {
  set ::new_port($name) [list $direction $net]
  if {$direction eq "INPUT" && $net ne ""} { set ::new_driver($net) [list port $name] }
}
proc eco_inst {name master pins} {
  set ::new_master($name) $master
  set ::new_pins($name) $pins
  set db_master [[ord::get_db] findMaster $master]
  if {$db_master eq "NULL"} { error "eco: no cell $master for $name" }
  foreach {pin net} $pins {
    if {[[$db_master findMTerm $pin] getIoType] eq "OUTPUT"} { set ::new_driver($net) [list $name $pin] }
  }
}
proc eco_net {name value check shape} {
  set ::new_value($name) [expr {"0x$value"}]
  set ::new_check($name) [expr {"0x$check"}]
  set ::new_shape($name) $shape
}
proc eco_read_netlist {file} {
  foreach name {new_port new_driver new_master new_pins new_value new_check new_shape} { array unset ::$name }
  source $file
  puts "eco: read [array size ::new_master] instances of the new netlist"
}

# Tell whether a new instance holds state
proc eco_new_is_state {name} {
  set master [[ord::get_db] findMaster $::new_master($name)]
  if {[$master isBlock]} { return 1 }
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT" && [eco_function [$master getName] [$mterm getName]] eq ""} { return 1 }
  }
  return 0
}

# Return a new instance's input pins that the design's function reads
# Scan pins are left out, because functional mode holds scan_en low.
proc eco_function_inputs {master_name pins} {
  set master [[ord::get_db] findMaster $master_name]
  set inputs {}
  foreach {pin net} $pins {
    if {[[$master findMTerm $pin] getIoType] ne "INPUT" || $pin in {SCD SCE}} continue
    lappend inputs $pin $net
  }
  return $inputs
}

# Read the changed registers from a list file
# Each line names a register, a bus by its base name, followed by the reason.
proc eco_read_registers {file} {
  set registers {}
  set channel [open $file]
  foreach line [split [read $channel] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line]} continue
    dict set registers [lindex $line 0] [lrange $line 1 end]
  }
  close $channel
  if {![dict size $registers]} { error "eco: $file lists no register" }
  return $registers
}

# Return the listed name that covers a state key, or nothing
proc eco_listed {registers key} {
  set plain [string map {\\[ [ \\] ]} $key]
  regsub {\[[0-9]+\]$} $plain {} base
  foreach name [list $plain $base] {
    if {[dict exists $registers $name]} { return $name }
  }
  return ""
}

# Compare every state element and output of the design with the new netlist
# Returns a dict of changed state keys, each with its changed pins, "new" or "removed".
proc eco_compare {{values new_value}} {
  upvar #0 $values new
  set block [ord::get_db_block]
  array unset ::old_state
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} continue
    if {[eco_is_state $inst]} { set ::old_state([eco_state_key [$inst getName]]) $inst }
  }
  set changed {}
  set seen {}
  foreach name [array names ::new_master] {
    if {![eco_new_is_state $name]} continue
    set key [eco_state_key $name]
    dict set seen $key 1
    if {![info exists ::old_state($key)]} {
      dict set changed $key new
      continue
    }
    set old $::old_state($key)
    foreach {pin net} [eco_function_inputs $::new_master($name) $::new_pins($name)] {
      set iterm [$old findITerm $pin]
      set old_value [expr {$iterm eq "NULL" || [$iterm getNet] eq "NULL" ? 0 : $::eco_value([[$iterm getNet] getName])}]
      if {$old_value != $new($net)} { dict lappend changed $key $pin }
    }
  }
  foreach key [array names ::old_state] {
    if {![dict exists $seen $key]} { dict set changed $key removed }
  }
  foreach name [array names ::new_port] {
    lassign $::new_port($name) direction net
    if {$direction ne "OUTPUT"} continue
    if {[llength [lmap pattern $::eco_free_ports { if {![string match $pattern $name]} continue; set pattern }]]} continue
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      dict set changed "port:$name" new
      continue
    }
    set old_net [$bterm getNet]
    set old_value [expr {$old_net eq "NULL" ? 0 : $::eco_value([$old_net getName])}]
    if {$old_value != $new($net)} { dict set changed "port:$name" value }
  }
  return $changed
}

# Check the changes against the list
# The random patterns miss rare conditions, such as a lead that only a full match of all four lanes can
# show. A listed register that the patterns leave unchanged is therefore patched on the pins whose logic
# differs in structure, and only one without such a pin counts as unchanged.
proc eco_check_registers {registers changed} {
  set failures 0
  dict for {key pins} $changed {
    if {[eco_listed $registers $key] eq ""} {
      puts "eco: FAIL: $key changes ($pins) but is not listed"
      incr failures
    }
  }
  eco_shapes
  foreach name [array names ::new_master] {
    if {![eco_new_is_state $name]} continue
    set key [eco_state_key $name]
    if {[eco_listed $registers $key] eq "" || [dict exists $changed $key] || ![info exists ::old_state($key)]} continue
    set pins {}
    foreach {pin net} [eco_function_inputs $::new_master($name) $::new_pins($name)] {
      if {$pin eq "CLK"} continue
      set iterm [$::old_state($key) findITerm $pin]
      set old_shape [expr {$iterm eq "NULL" || [$iterm getNet] eq "NULL" ? "open" : $::eco_shape([[$iterm getNet] getName])}]
      if {$old_shape ne $::new_shape($net)} { lappend pins $pin }
    }
    if {[llength $pins]} {
      dict set changed $key $pins
      puts "eco: $key shows no change in the patterns, patched where its logic differs ($pins)"
    }
  }
  set covered {}
  dict for {key pins} $changed {
    set listed [eco_listed $registers $key]
    if {$listed ne ""} { dict lappend covered $listed $key }
  }
  dict for {name reason} $registers {
    if {![dict exists $covered $name]} {
      puts "eco: FAIL: $name is listed but no such register changes"
      incr failures
    } else {
      puts "eco: $name, [llength [dict get $covered $name]] changed: $reason"
    }
  }
  if {$failures} { error "eco: $failures registers differ from the list" }
  return $changed
}

# Index the design's nets by value and by shape
proc eco_index_values {} {
  array unset ::old_by_value
  array unset ::old_by_shape
  foreach name [array names ::eco_value] {
    lappend ::old_by_value([format %llx $::eco_value($name)]) $name
  }
  eco_shapes
  foreach name [array names ::eco_shape] {
    if {$::eco_shape($name) ne "open"} { lappend ::old_by_shape($::eco_shape($name)) $name }
  }
}

# Return the unit path at the start of a cell name, with its dot
proc eco_unit {name} {
  if {[regexp {^(.*\.)[^.]*$} [lindex [split $name {$}] 0] -> unit]} { return $unit }
  return ""
}

# Start an ECO cell or net name that the design does not hold yet
proc eco_name {prefix} {
  while {1} {
    set name ${prefix}_[incr ::eco_serial]
    set block [ord::get_db_block]
    if {[$block findInst $name] eq "NULL" && [$block findNet $name] eq "NULL"} { return $name }
  }
}

# Return the design net for a net of the new netlist, copying its driver where no net matches
# A net with several matches is left for eco_connect_pending, which picks one by place.
proc eco_resolve {net {copy 0}} {
  if {[info exists ::eco_resolved($net)] && !($copy && [info exists ::eco_matched($net)])} { return $::eco_resolved($net) }
  if {$copy && [info exists ::new_driver($net)]} {
    set driver [lindex $::new_driver($net) 0]
    if {$driver eq "port" || [eco_new_is_state $driver]} { set copy 0 }
  }
  set shape $::new_shape($net)
  if {!$copy && [info exists ::old_by_shape($shape)]} {
    set candidates $::old_by_shape($shape)
    if {[llength $candidates] == 1} {
      set ::eco_resolved($net) [[ord::get_db_block] findNet [lindex $candidates 0]]
    } else {
      set ::eco_resolved($net) [list pending $candidates]
    }
    set ::eco_matched($net) 1
    return $::eco_resolved($net)
  }
  if {![info exists ::new_driver($net)]} { error "eco: $net of the new netlist has no driver and no match" }
  lassign $::new_driver($net) driver pin
  if {$driver eq "port"} { error "eco: port $pin has no net in the design" }
  if {[eco_new_is_state $driver]} { error "eco: $net comes from $driver, which the design lacks" }

  # Copy the driver
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::new_master($driver)]
  set inst [odb::dbInst_create $block $master [eco_name [eco_unit $driver]eco]]
  set out [odb::dbNet_create $block [eco_name eco_net]]
  [$inst findITerm $pin] connect $out
  set ::eco_resolved($net) $out
  unset -nocomplain ::eco_matched($net)
  lappend ::eco_added $inst
  foreach {input input_net} $::new_pins($driver) {
    if {[[$master findMTerm $input] getIoType] ne "INPUT"} continue
    eco_attach [$inst findITerm $input] $input_net
  }
  return $out
}

# Connect a pin to the design net for a net of the new netlist
proc eco_attach {iterm net {copy 0}} {
  set target [eco_resolve $net $copy]
  if {[[$iterm getMTerm] getName] eq "CLK" && [lindex $target 0] eq "pending"} {
    lappend ::eco_clock_pins [list $iterm [lindex $target 1]]
  } elseif {[lindex $target 0] eq "pending"} {
    lappend ::eco_pending [list $iterm [lindex $target 1] $net]
  } else {
    $iterm connect $target
  }
  lappend ::eco_touched [$iterm getInst]
}

# Disconnect a pin and remember its net for the sweep
proc eco_detach {iterm} {
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    lappend ::eco_orphans [$net getName]
    $iterm disconnect
  }
}

# Bring the changed state elements' inputs from the new netlist
proc eco_patch {changed scan_flops} {
  set block [ord::get_db_block]
  set ::eco_added {}
  set ::eco_pending {}
  set ::eco_orphans {}
  set ::eco_touched {}
  set ::eco_new_flops {}
  set ::eco_clock_pins {}
  set ::eco_chosen {}
  array unset ::eco_resolved
  array unset ::eco_matched
  eco_index_values

  # Create the new registers first, so that cones can reach their outputs
  dict for {key pins} $changed {
    if {$pins ne "new"} continue
    set name [lindex [lmap candidate [array names ::new_master] {
      if {[eco_state_key $candidate] ne $key} continue
      set candidate
    }] 0]
    set master_name $::new_master($name)
    if {[dict exists $scan_flops $master_name]} { set master_name [dict get $scan_flops $master_name] }
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    lappend ::eco_added $inst
    lappend ::eco_new_flops $inst
    foreach {pin net} $::new_pins($name) {
      if {[[[$inst getMaster] findMTerm $pin] getIoType] ne "OUTPUT"} continue
      set out [odb::dbNet_create $block [eco_name eco_net]]
      [$inst findITerm $pin] connect $out
      set ::eco_resolved($net) $out
    }
  }

  # Rewire the changed inputs
  dict for {key pins} $changed {
    if {[string match port:* $key]} { error "eco: outputs that change ($key) are not handled" }
    if {$pins eq "removed"} { error "eco: removed registers ($key) are not handled" }
    set name [lindex [lmap candidate [array names ::new_master] {
      if {[eco_state_key $candidate] ne $key} continue
      set candidate
    }] 0]
    set inst [expr {$pins eq "new" ? [$block findInst $name] : $::old_state($key)}]
    foreach {pin net} [eco_function_inputs $::new_master($name) $::new_pins($name)] {
      if {$pins ne "new" && $pin ni $pins} continue
      set iterm [$inst findITerm $pin]
      eco_detach $iterm
      eco_attach $iterm $net 1
    }
  }
  puts "eco: [llength $::eco_added] cells added, [llength $::eco_pending] pins wait for a net by place"
}

# Return the location of an instance, planned or placed
proc eco_location {inst} {
  if {[info exists ::eco_plan($inst)]} { return $::eco_plan($inst) }
  return [$inst getLocation]
}

# Plan the new cells' places between the cells they connect
# Each new cell moves to the mean place of its neighbours, the placed ones fixed, until the plan settles.
# The centre of the start cells of its unit counts as three neighbours, so that a unit's new logic stays
# with the unit and does not drift along a long net to another.
proc eco_plan_places {insts} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set centre [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
  set sums {}
  foreach inst [$block getInsts] {
    set unit [eco_unit [$inst getName]]
    if {$unit eq "" || ![dict exists $::eco_start [$inst getName]] || [[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    if {[dict exists $sums $unit]} {
      lassign [dict get $sums $unit] count sx sy
      dict set sums $unit [list [incr count] [expr {$sx + $x}] [expr {$sy + $y}]]
    } else {
      dict set sums $unit [list 1 $x $y]
    }
  }
  array unset ::eco_plan
  array unset anchors
  foreach inst $insts {
    set unit [eco_unit [$inst getName]]
    set ::eco_plan($inst) $centre
    if {[dict exists $sums $unit]} {
      lassign [dict get $sums $unit] count sx sy
      set anchors($inst) [list [expr {$sx / $count}] [expr {$sy / $count}]]
      set ::eco_plan($inst) $anchors($inst)
    }
  }
  for {set round 0} {$round < 40} {incr round} {
    foreach inst $insts {
      set xs {}
      set ys {}
      if {[info exists anchors($inst)]} {
        lassign $anchors($inst) x y
        lappend xs $x $x $x
        lappend ys $y $y $y
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        set members [$net getITerms]
        if {[llength $members] > 12} continue
        foreach other $members {
          set neighbour [$other getInst]
          if {$neighbour eq $inst} continue
          lassign [eco_location $neighbour] x y
          lappend xs $x
          lappend ys $y
        }
      }
      if {[llength $xs]} {
        set ::eco_plan($inst) [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
          [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
      }
    }
  }
}

# Connect the pins that wait for a net to the nearest match with room
proc eco_connect_pending {max_fanout} {
  set block [ord::get_db_block]
  foreach entry $::eco_pending {
    lassign $entry iterm candidates source
    lassign [eco_location [$iterm getInst]] x y
    set best ""
    set best_cost Inf
    foreach name $candidates {
      set net [$block findNet $name]
      set driver ""
      set loads 0
      foreach member [$net getITerms] {
        if {[$member isOutputSignal]} { set driver [$member getInst] } else { incr loads }
      }
      set cost 0
      if {[llength [$net getBTerms]]} { set cost 1e12 }
      set pin [[$iterm getMTerm] getName]
      if {$pin in {CLK RESET_B SCE} && ![llength [lmap member [$net getITerms] {
        if {[[$member getMTerm] getName] ne $pin} continue
        set member
      }]]} {
        set cost [expr {$cost + 1e6}]
      }
      # A clock leaf with a small driver or nearly full slows most under a new sink, and with it the
      # edges and the hold of its other registers.
      if {$pin eq "CLK" && $driver ne "" && ([regexp {_[12]$} [[$driver getMaster] getName]] || $loads >= $max_fanout - 2)} {
        set cost [expr {$cost + 1e5}]
      }
      if {$loads >= $max_fanout} { set cost [expr {$cost + 1e9}] }
      if {$driver ne ""} {
        lassign [eco_location $driver] dx dy
        set cost [expr {$cost + abs($dx - $x) + abs($dy - $y)}]
      }
      if {$cost < $best_cost} {
        set best $net
        set best_cost $cost
      }
    }
    $iterm connect $best
    lappend ::eco_orphans [$best getName]
    if {$source ne ""} { lappend ::eco_chosen [list $source [$best getName]] }
  }
  set ::eco_pending {}
}

# Clock the new flops through leaf buffers of their own
# The flops are taken in groups of at most clock_group by place, and each group gets a buffer hung on the
# nearest trunk net of its clock that has room. Hung on the leaves themselves, forty new flops of the top
# broke the clock slew limit on 37 pins, and buffers on the leaves still on 8.
proc eco_clock_new_flops {buffer group_size max_fanout} {
  set block [ord::get_db_block]
  set groups {}
  foreach entry $::eco_clock_pins {
    lassign $entry iterm candidates
    dict lappend groups $candidates $iterm
  }
  set buffers {}
  dict for {candidates pins} $groups {
    set trunks [lmap name $candidates {
      set net [$block findNet $name]
      set leaf 0
      foreach member [$net getITerms] {
        if {![$member isOutputSignal] && [eco_is_state [$member getInst]]} { set leaf 1 }
      }
      if {$leaf || [llength [$net getBTerms]]} continue
      set name
    }]
    set sources [expr {[llength $trunks] ? $trunks : $candidates}]
    set pins [lsort -command eco_compare_places $pins]
    for {set first 0} {$first < [llength $pins]} {incr first $group_size} {
      set members [lrange $pins $first [expr {$first + $group_size - 1}]]
      set xs [lmap iterm $members { lindex [eco_location [$iterm getInst]] 0 }]
      set ys [lmap iterm $members { lindex [eco_location [$iterm getInst]] 1 }]
      set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
      set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $buffer] [eco_name eco_clkbuf]]
      set net [odb::dbNet_create $block [eco_name eco_clknet]]
      set ::eco_plan($inst) [list $x $y]
      foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getIoType] eq "OUTPUT"} { [$inst findITerm [$mterm getName]] connect $net }
        if {[$mterm getIoType] eq "INPUT"} { set input [$inst findITerm [$mterm getName]] }
      }
      foreach iterm $members { $iterm connect $net }
      lappend ::eco_pending [list $input $sources ""]
      lappend ::eco_added $inst
      lappend buffers $inst
    }
  }
  set ::eco_clock_pins {}
  puts "eco: [llength $buffers] clock buffers for the new flops"
  return $buffers
}

# Order two pins by their cells' planned places, by x in bands of 20 um of y
proc eco_compare_places {a b} {
  lassign [eco_location [$a getInst]] ax ay
  lassign [eco_location [$b getInst]] bx by
  set band_a [expr {$ay / 20000}]
  set band_b [expr {$by / 20000}]
  if {$band_a != $band_b} { return [expr {$band_a < $band_b ? -1 : 1}] }
  return [expr {$ax < $bx ? -1 : ($ax > $bx ? 1 : 0)}]
}

# Remove the gates that drive nothing any more
proc eco_sweep {} {
  set block [ord::get_db_block]
  set removed {}
  set nets [lsort -unique $::eco_orphans]
  while {[llength $nets]} {
    set next {}
    foreach name $nets {
      set net [$block findNet $name]
      if {$net eq "NULL" || [llength [$net getBTerms]]} continue
      set driver ""
      set live 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        } elseif {[[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
          set live 1
        }
      }
      if {$live} continue
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
          lappend removed [$inst getName]
          odb::dbInst_destroy $inst
        }
      }
      if {$driver eq ""} {
        odb::dbNet_destroy $net
        continue
      }
      set inst [$driver getInst]
      if {[eco_is_state $inst]} continue
      foreach iterm [$inst getITerms] {
        set input [$iterm getNet]
        if {$input eq "NULL" || [$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        lappend next [$input getName]
      }
      set outputs [lmap iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        $iterm getNet
      }]
      lappend removed [$inst getName]
      odb::dbInst_destroy $inst
      foreach output $outputs {
        if {![llength [$output getITerms]] && ![llength [$output getBTerms]]} { odb::dbNet_destroy $output }
      }
    }
    set nets [lsort -unique $next]
    set ::eco_orphans [concat $::eco_orphans $nets]
  }
  set ::eco_removed $removed
  puts "eco: swept [llength $removed] cells that drove nothing"
}

# Find the clock port behind a clock net through buffers and clock gates
proc eco_clock_root {net} {
  foreach bterm [$net getBTerms] { return [$bterm getName] }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    foreach pin {CLK A} {
      set input [[$iterm getInst] findITerm $pin]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} { return [eco_clock_root [$input getNet]] }
    }
  }
  return ""
}

# Put a new scan flop into the chain of the nearest scan flop on the same clock
# The new flop goes ahead of its neighbour, so the chain keeps its ends.
proc eco_stitch {flop} {
  set block [ord::get_db_block]
  set root [eco_clock_root [[$flop findITerm CLK] getNet]]
  lassign [eco_location $flop] x y
  set best ""
  set best_distance Inf
  foreach inst [$block getInsts] {
    if {$inst eq $flop || [lsearch -exact $::eco_new_flops $inst] >= 0} continue
    set scan_in [$inst findITerm SCD]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} continue
    if {[eco_clock_root [[$inst findITerm CLK] getNet]] ne $root} continue
    lassign [$inst getLocation] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "eco: no scan flop on $root for [$flop getName]" }
  set chain_net [[$best findITerm SCD] getNet]
  [$best findITerm SCD] disconnect
  [$flop findITerm SCD] connect $chain_net
  set output [[$flop findITerm Q] getNet]
  [$best findITerm SCD] connect $output
  lappend ::eco_orphans [$chain_net getName] [$output getName]
  puts [format "eco: %s joins the chain of %s ahead of %s, %.1f um away" [$flop getName] $root [$best getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# Add spare cells in a grid over the core
# Each group stands at the cell nearest its grid point, so that groups keep to the logic and off macros.
# Tie cells hold every input low, each with at most max_fanout loads, and the tie nets are dont_touch so
# that repair leaves them unbuffered. The gates are dont_touch too, the flop is not.
proc eco_add_spares {columns rows tie gates flop max_fanout} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set core [$block getCoreArea]
  set cells [lmap inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![dict exists $::eco_start [$inst getName]]} continue
    $inst getLocation
  }]
  set spares {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set grid_x [expr {[$core xMin] + ($column + 0.5) * [$core dx] / $columns}]
      set grid_y [expr {[$core yMin] + ($row + 0.5) * [$core dy] / $rows}]
      set best Inf
      foreach place $cells {
        lassign $place cell_x cell_y
        set distance [expr {abs($cell_x - $grid_x) + abs($cell_y - $grid_y)}]
        if {$distance < $best} {
          set best $distance
          lassign $place x y
        }
      }
      set group spare_${row}_$column
      set members {}
      set ties {}
      set index 0
      set low NULL
      set loads $max_fanout
      foreach master [concat $gates [list $flop]] {
        set inst [odb::dbInst_create $block [$db findMaster $master] ${group}_[incr index]_[regsub {^sg13g2_} $master {}]]
        set inputs [lmap mterm [[$inst getMaster] getMTerms] {
          if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue
          $mterm getName
        }]
        if {$loads + [llength $inputs] > $max_fanout} {
          set tie_inst [odb::dbInst_create $block [$db findMaster $tie] ${group}_[incr index]_tie]
          set low [odb::dbNet_create $block ${group}_low_$index]
          lappend ties $low
          foreach mterm [[$tie_inst getMaster] getMTerms] {
            if {[$mterm getIoType] eq "OUTPUT"} { [$tie_inst findITerm [$mterm getName]] connect $low }
          }
          lappend members $tie_inst
          set loads 0
        }
        foreach pin $inputs { [$inst findITerm $pin] connect $low }
        incr loads [llength $inputs]
        lappend members $inst
      }
      foreach inst $members {
        set ::eco_plan($inst) [list $x $y]
        if {[[$inst getMaster] getName] ne $flop} { $inst setDoNotTouch 1 }
      }
      foreach net $ties { $net setDoNotTouch 1 }
      lappend spares {*}$members
    }
  }
  puts "eco: [llength $spares] spare cells in [expr {$columns * $rows}] groups"
  return $spares
}

# Legalize the new cells with every start cell locked
proc eco_legalize {new_insts} {
  set block [ord::get_db_block]
  set status {}
  foreach inst [$block getInsts] {
    if {![dict exists $::eco_start [$inst getName]]} continue
    dict set status $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
  foreach inst $new_insts {
    if {![info exists ::eco_plan($inst)]} continue
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      lassign $::eco_plan($inst) x y
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
  }
  detailed_placement
  dict for {inst previous} $status { $inst setPlacementStatus $previous }
  eco_check_start
  set moved 0
  foreach inst $new_insts {
    if {![info exists ::eco_plan($inst)]} continue
    lassign $::eco_plan($inst) x y
    lassign [$inst getLocation] lx ly
    set moved [expr {max($moved, abs($lx - $x) + abs($ly - $y))}]
  }
  puts [format "eco: %d new cells legalized, at most %.1f um from their planned places" [llength $new_insts] \
    [expr {$moved / double([$block getDbUnitsPerMicron])}]]
}

# Check every state element and output against the new netlist
proc eco_verify {} {
  eco_simulate check
  set changed [eco_compare new_check]
  eco_simulate
  if {[dict size $changed]} {
    dict for {key pins} [dict filter $changed key *] {
      puts "eco: FAIL: $key still differs from the new netlist ($pins)"
    }
    error "eco: [dict size $changed] state elements or outputs differ from the new netlist after the patch"
  }
  puts "eco: every state element and output matches the new netlist over $::eco_bits check patterns"
}

# Remove the wires of every net whose pins changed
proc eco_destroy_wires {nets} {
  set destroyed 0
  set block [ord::get_db_block]
  foreach name [lsort -unique $nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "eco: wires of $destroyed nets removed for routing"
  return $destroyed
}

# List the added and removed cells
proc eco_report {file} {
  set channel [open $file w]
  set masters {}
  foreach inst $::eco_added { dict incr masters [[$inst getMaster] getName] }
  puts $channel "added [llength $::eco_added]: $masters"
  foreach inst $::eco_added { puts $channel "added [$inst getName] [[$inst getMaster] getName]" }
  foreach net [lsort [array names ::eco_matched]] {
    set target $::eco_resolved($net)
    if {[lindex $target 0] ne "pending"} { puts $channel [list matched $net [$target getName]] }
  }
  foreach pair $::eco_chosen { puts $channel [list matched {*}$pair] }
  foreach net [lsort [array names ::eco_resolved]] {
    set target $::eco_resolved($net)
    if {![info exists ::eco_matched($net)] && [lindex $target 0] ne "pending"} { puts $channel [list copied $net [$target getName]] }
  }
  puts $channel "removed [llength $::eco_removed]"
  foreach name $::eco_removed { puts $channel "removed $name" }
  close $channel
  puts "eco: added $masters"
}

# Remember the start cells by name, with their places and cells, and keep them for later stages
proc eco_mark_start {} {
  set ::eco_start {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set ::eco_start [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
  set channel [open $::build_dir/start_cells.tcl w]
  puts $channel [list set ::eco_start $::eco_start]
  close $channel
}

# Read the start cells of the patch stage
proc eco_read_start {} {
  source $::build_dir/start_cells.tcl
  set ::eco_orphans {}
}

# Return the nets of the cells that are new or have another master since a list of cells and masters
proc eco_nets_changed_since {cells} {
  set nets {}
  foreach inst [eco_new_insts] {
    if {[dict exists $cells [$inst getName]] && [dict get $cells [$inst getName]] eq [[$inst getMaster] getName]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} { lappend nets [[$iterm getNet] getName] }
    }
  }
  return [lsort -unique $nets]
}

# List the new cells with their masters
proc eco_new_masters {} {
  set cells {}
  foreach inst [eco_new_insts] { dict set cells [$inst getName] [[$inst getMaster] getName] }
  return $cells
}

# Stop at any start cell that moved or changed
proc eco_check_start {} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $::eco_start $name]} continue
    if {[dict get $::eco_start $name] ne [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} {
      lappend changed $name
    }
  }
  if {[llength $changed]} { error "eco: [llength $changed] start cells moved or changed: [lrange $changed 0 9]" }
  puts "eco: every start cell stands where it stood"
}

# Return the cells that the start lacks
proc eco_new_insts {} {
  lmap inst [[ord::get_db_block] getInsts] {
    if {[dict exists $::eco_start [$inst getName]]} continue
    set inst
  }
}

# Return the nets whose pins changed
proc eco_changed_nets {} {
  set nets $::eco_orphans
  foreach inst [eco_new_insts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} { lappend nets [[$iterm getNet] getName] }
    }
  }
  return [lsort -unique $nets]
}

# Return the worst setup and hold slack of each mode at the ends that new cells reach
proc eco_new_slack {insts} {
  set pins {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend pins [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  set ends [get_fanout -from $pins -endpoints_only]
  set result {}
  foreach mode {func shift} {
    set_mode $mode
    set setup Inf
    set hold Inf
    foreach pin $ends {
      set setup [expr {min($setup, [get_property $pin slack_max])}]
      set hold [expr {min($hold, [get_property $pin slack_min])}]
    }
    dict set result $mode [list $setup $hold]
  }
  set_mode func
  puts "eco: [llength $ends] ends behind the new cells: [join [lmap {mode slacks} $result { format "%s setup %.3f ns hold %.3f ns" $mode {*}$slacks }] {, }]"
  return $result
}

# Hold the start cells and the nets that the patch left alone, so that repair works on the new logic only
# The start cells are locked as well, because dont_touch alone lets repair shift a neighbour of a new buffer.
proc eco_hold_start {hold} {
  set changed {}
  foreach name [eco_changed_nets] { dict set changed $name 1 }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $::eco_start [$inst getName]]} continue
    $inst setDoNotTouch $hold
    $inst setPlacementStatus [expr {$hold ? "LOCKED" : "PLACED"}]
  }
  foreach net [[ord::get_db_block] getNets] {
    if {![dict exists $changed [$net getName]] && [$net getSigType] ni {POWER GROUND}} { $net setDoNotTouch $hold }
  }
}

# Count the gates in the cones of the changed state elements, in the new netlist and in the design
# These bound what the patch may add and remove.
proc eco_cone_sizes {changed} {
  set block [ord::get_db_block]
  set new_cone {}
  set old_cone {}
  set new_nets {}
  set old_nets {}
  dict for {key pins} $changed {
    foreach name [array names ::new_master] {
      if {[eco_state_key $name] ne $key} continue
      foreach {pin net} [eco_function_inputs $::new_master($name) $::new_pins($name)] {
        if {$pin ne "CLK"} { lappend new_nets $net }
      }
    }
    if {[info exists ::old_state($key)]} {
      foreach iterm [$::old_state($key) getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal] && $pin ni {CLK SCD SCE} && [$iterm getNet] ne "NULL"} { lappend old_nets [$iterm getNet] }
      }
    }
  }
  while {[llength $new_nets]} {
    set net [lindex $new_nets end]
    set new_nets [lrange $new_nets 0 end-1]
    if {![info exists ::new_driver($net)]} continue
    set driver [lindex $::new_driver($net) 0]
    if {$driver eq "port" || [dict exists $new_cone $driver] || [eco_new_is_state $driver]} continue
    dict set new_cone $driver 1
    foreach {pin input} [eco_function_inputs $::new_master($driver) $::new_pins($driver)] { lappend new_nets $input }
  }
  while {[llength $old_nets]} {
    set net [lindex $old_nets end]
    set old_nets [lrange $old_nets 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[dict exists $old_cone [$inst getName]] || [eco_is_state $inst]} continue
      dict set old_cone [$inst getName] 1
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend old_nets [$input getNet] }
      }
    }
  }
  puts "eco: the changed cones hold [dict size $new_cone] gates in the new netlist and [dict size $old_cone] in the design"
  return [list [dict size $new_cone] [dict size $old_cone]]
}
