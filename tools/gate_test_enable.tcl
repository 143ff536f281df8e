# Clock gate test enables

# Connect the test enable of every inferred clock gate to the scan enable port
# Synthesis ties SCE of the gates that it infers low, which would stop the registers behind them in shift
# mode. The pins are moved to the port, as the RTL's own gates have it, and tie cells and buffers left
# without a load are removed. The run stops unless every sg13g2_slgcp_1 then reads the port.
proc connect_gate_test_enables {netlist port} {
  set channel [open $netlist]
  set text [read $channel]
  close $channel

  # Split the netlist into statements
  set total [regexp -all {\msg13g2_slgcp_1\M} $text]
  regsub -all {;[ \t]*\n} $text "\x01" marked
  set statements [split $marked "\x01"]
  set ports {}
  foreach statement $statements {
    if {[regexp {^\s*(input|output|inout)\s+(\[[^\]]*\]\s*)?(\S+)\s*$} $statement -> direction range name]} {
      lappend ports $name
    }
  }

  # Move the test enables
  set moved 0
  set index 0
  foreach statement $statements {
    if {[regexp {^\s*sg13g2_slgcp_1\s+(\S+)} $statement -> name] && [string match {*clockgate$*} $name]} {
      if {![regexp {\.SCE\(\s*([^)]*?)\s*\)} $statement -> old]} { error "gate $name has no SCE pin" }
      if {$old ne $port} {
        lset statements $index [regsub {\.SCE\([^)]*\)} $statement ".SCE($port)"]
        incr moved
      }
    }
    incr index
  }

  # Count the pins on each net
  set uses [dict create]
  set instances [dict create]
  set index 0
  foreach statement $statements {
    if {[regexp {^\s*(sg13g2_\w+|RM_\w+|cdr_\w+)\s+(\S+)\s*\(} $statement -> master name]} {
      foreach {- pin expression} [regexp -all -inline {\.(\w+)\(([^)]*)\)} $statement] {
        foreach net [regexp -all -inline {[^\s{},]+} $expression] {
          dict incr uses $net
        }
      }
      dict set instances $index $master
    }
    incr index
  }

  # Remove tie cells, buffers and inverters that drive nothing, until none is left
  set removed 0
  set changed 1
  while {$changed} {
    set changed 0
    dict for {index master} $instances {
      if {![regexp {^sg13g2_(tiehi|tielo|buf_\d+|inv_\d+)$} $master]} continue
      set statement [lindex $statements $index]
      if {![regexp {\.(?:L_HI|L_LO|X|Y)\(\s*([^)]*?)\s*\)} $statement -> output]} continue
      if {[dict get $uses $output] > 1 || [regsub {\[\d+\]$} $output ""] in $ports} continue
      if {[regexp {\.A\(\s*([^)]*?)\s*\)} $statement -> input]} { dict incr uses $input -1 }
      dict set uses $output 0
      lset statements $index ""
      dict unset instances $index
      incr removed
      set changed 1
    }
  }

  # Check that every clock gate reads the port, directly or through buffers
  set buffered [dict create]
  foreach statement $statements {
    if {[regexp {^\s*sg13g2_buf_\d+\s} $statement]
        && [regexp {\.A\(\s*([^)]*?)\s*\)} $statement -> input] && [regexp {\.X\(\s*([^)]*?)\s*\)} $statement -> output]} {
      dict set buffered $output $input
    }
  }
  set gates 0
  foreach statement $statements {
    if {![regexp {^\s*sg13g2_slgcp_1\s+(\S+)} $statement -> name]} continue
    incr gates
    regexp {\.SCE\(\s*([^)]*?)\s*\)} $statement -> net
    while {[dict exists $buffered $net]} { set net [dict get $buffered $net] }
    if {$net ne $port} { error "gate $name: SCE comes from $net, not from $port" }
  }
  if {$gates != $total} { error "$gates clock gates read of $total sg13g2_slgcp_1 in $netlist" }

  # Write the netlist back
  set kept {}
  foreach statement $statements {
    if {$statement ne ""} { lappend kept $statement }
  }
  set channel [open $netlist w]
  puts -nonewline $channel [join $kept ";\n"]
  close $channel
  puts "synth: $moved inferred clock gates moved to $port, $removed tie cells and buffers removed, $gates clock gates read $port"
}
