# Flat timing of the top and its lanes

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set variant $::env(FLAT_VARIANT)
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
set failures 0
puts "flat: $mode $corner $variant: [file tail $::env(FLAT_SDC)]"

# Record a result
proc result {ok text} {
  if {$ok} {
    puts "flat: pass: $::mode $::corner $::variant: $text"
  } else {
    puts "flat: FAIL: $::mode $::corner $::variant: $text"
    incr ::failures
  }
}

# Return the worst path end of a search as {slack startpoint endpoint}, or nothing
proc worst {side args} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack {*}$args]
  if {![llength $ends]} { return {} }
  set end [lindex $ends 0]
  list [get_property $end slack] [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
}

# Describe a worst path
proc path_text {path} {
  if {![llength $path]} { return "no constrained path" }
  lassign $path slack from to
  format "%.3f ns, %s to %s" $slack $from $to
}

source [file join [file dirname [info script]] lane_paths.tcl]

# Check that every loaded net has parasitics
# Extraction writes no net without wires, so an output that drives nothing, such as an unread SRAM data
# bit, has none and needs none. A driver whose net has a load and no parasitics fails the run.
proc check_annotation {} {
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  set names [lmap line [lrange [split $text "\n"] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set name
  }]
  set loaded {}
  set unloaded {}
  foreach name $names {
    set driver [get_pins -quiet $name]
    if {![llength $driver]} { set driver [get_ports -quiet $name] }
    if {[llength $driver] != 1} {
      lappend loaded "$name (not found)"
      continue
    }
    set net [get_nets -quiet -of_objects $driver]
    set loads [expr {[llength $net] ? [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
      [get_ports -quiet -of_objects $net -filter "direction == output"]] : {}}]
    if {[llength $loads]} {
      lappend loaded $name
    } elseif {[$driver is_top_level_port]} {
      dict incr unloaded "port [get_full_name $driver]"
    } else {
      dict incr unloaded "[get_property [$driver instance] ref_name]/[regsub {\[\d+\]$} [get_property $driver lib_pin_name] {}]"
    }
  }
  set kinds [join [lmap {kind count} $unloaded { format "%s %d" $kind $count }] ", "]
  puts "flat: note: $::mode $::corner $::variant: [llength $names] drivers without parasitics,\
    [expr {[llength $names] - [llength $loaded]}] of them without loads[expr {$kinds eq "" ? "" : " ($kinds)"}]"
  result [expr {![llength $loaded]}] "[llength $loaded] loaded drivers without parasitics[expr {[llength $loaded] ? ": [join [lrange $loaded 0 4] {, }]" : ""}]"
}

# Mean clock arrival at each lane's registers
# The register latencies that at_mean_arrival measures are split by lane, so that each mean is the one
# that the lane's own run counts from, here with the top's clock tree in front of it.
proc lane_means {lanes} {
  set means [dict create {*}[concat {*}[lmap lane $lanes { list $lane {} }]]]
  foreach clock [all_clocks] {
    lassign [::clock_arrival::measure [get_name $clock]] name pins
    foreach lane $lanes {
      set times {}
      dict for {pin corners} $pins {
        if {[string match $lane/* [get_full_name $pin]]} { lappend times [lindex $corners 1] }
      }
      if {[llength $times]} { dict set means $lane $name [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] }
    }
  }
  return $means
}

# Tell whether every driver of a lane pin's net is a tie cell
proc tied {pin} {
  set drivers {}
  foreach side [net_pins $pin] {
    foreach other $side { if {[$other is_driver]} { lappend drivers $other } }
  }
  if {![llength $drivers]} { return 0 }
  foreach driver $drivers {
    if {[$driver is_top_level_port]} { return 0 }
    if {[llength [get_pins -quiet -of_objects [$driver instance] -filter "direction == input"]]} { return 0 }
  }
  return 1
}

# Top's share of one path through a lane pin, in seconds
# An input's share is its arrival at the lane cell on the pin's net, less the lane's mean arrival of the
# launching clock. An output's runs from the lane cell that drives the pin to the capturing point, with
# that point's setup or hold time, less the capturing clock's offset from the lane's mean. The budgets
# are judged against these, without uncertainty and without pessimism removal, as the lane's own run
# counts them.
proc share {path direction side pin lane_means} {
  lassign [net_pins $pin] inside
  if {$direction eq "input"} {
    set clock [get_property $path startpoint_clock]
    set point [point_on $path $inside]
  } else {
    set clock [get_property $path endpoint_clock]
    set point [point_on $path [lmap other $inside { if {[$other is_driver]} { set other } else continue }]]
  }
  if {$clock eq "" || $point eq ""} { return {} }
  set name [get_name $clock]
  if {![dict exists $lane_means $name]} { return {} }
  set mean [dict get $lane_means $name]
  if {$direction eq "input"} { return [list [expr {[$point arrival] - $mean}] $name] }
  set after [expr {[$path data_arrival_time] - [$point arrival]}]
  set offset [expr {[$path target_clk_delay] - $mean}]
  if {$side eq "max"} {
    return [list [expr {$after + [$path margin] - $offset}] $name]
  }
  list [expr {$after - [$path margin] - $offset}] $name
}

# One lane group: its pins, worst slacks and the extremes of the top's share
proc group_row {lane group direction bits lane_means pin_lines} {
  set count 0
  set tied 0
  set untimed {}
  set missing {}
  set worst [dict create max {} min {}]
  set extreme [dict create max {} min {}]
  foreach bit $bits {
    set pin [get_pins -quiet $lane/$bit]
    if {![llength $pin]} { lappend missing $bit; continue }
    incr count
    if {[tied $pin]} { incr tied; continue }
    foreach side {max min} {
      set path [worst_end $side $pin]
      pin_line $pin_lines $lane $group $bit $side $path [expr {$path eq "" ? "" : [lane_part $path $direction $side $pin]}]
      if {$path eq ""} { lappend untimed "$bit ([dict get {max setup min hold} $side])"; continue }
      set slack [$path slack]
      if {[dict get $worst $side] eq "" || $slack < [lindex [dict get $worst $side] 0]} {
        dict set worst $side [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
      }
      set part [share $path $direction $side $pin $lane_means]
      if {$part eq ""} { lappend untimed "$bit ([dict get {max setup min hold} $side] share)"; continue }
      set known [dict get $extreme $side]
      if {$known eq "" || ($side eq "max" ? [lindex $part 0] > [lindex $known 0] : [lindex $part 0] < [lindex $known 0])} {
        dict set extreme $side [list {*}$part $bit]
      }
    }
  }
  set row [list $lane $group $direction [llength $bits] $count $tied [join $missing ", "] [join $untimed ", "]]
  foreach side {max min} {
    lassign [dict get $worst $side] slack from to
    lappend row [ns $slack] $from $to
  }
  foreach side {max min} {
    lassign [dict get $extreme $side] part clock bit
    lappend row [ns $part] $clock $bit
  }
  return $row
}

if {[catch {
  # Read the libraries and both netlists
  foreach library $::env(FLAT_LIBS) { read_liberty $library }
  read_verilog $::env(FLAT_LANE_NETLIST)
  read_verilog $::env(FLAT_TOP_NETLIST)
  link_design cdr_rx

  # Check the lane instances
  set found [lmap lane $lanes {
    set cell [get_cells -quiet $lane]
    if {![llength $cell] || [get_property $cell ref_name] ne "cdr_lane"} continue
    set lane
  }]
  result [expr {$found eq $lanes}] "lane instances of cdr_lane: $found"

  # Read the parasitics of each level
  # The lane's extraction names the lane's own nets, so it is read once under each instance.
  read_spef $::env(FLAT_TOP_SPEF)
  foreach lane $found { read_spef -path $lane $::env(FLAT_LANE_SPEF) }
  check_annotation

  # Read the constraints
  # The mean-arrival run takes the SDC as the sign-off reads it after the tree. The pin-referenced run
  # leaves ::clock_tree_built unset, so every port delay counts from its clock port, and then
  # propagates the clocks itself.
  if {$variant eq "mean"} {
    set ::clock_tree_built 1
  } else {
    unset -nocomplain ::clock_tree_built
  }
  read_sdc $::env(FLAT_SDC)
  set_propagated_clock [all_clocks]
  puts [format "flat: note: %s %s %s: core_clk mean insertion delay %.3f ns" $mode $corner $variant [mean_clock_arrival core_clk]]

  # Keep the worst paths for reading
  set reports $::env(FLAT_REPORTS)
  report_checks -path_delay max -group_path_count 20 -fields {slew cap input_pins} -digits 3 > $reports.setup.rpt
  report_checks -path_delay min -group_path_count 20 -fields {slew cap input_pins} -digits 3 > $reports.hold.rpt

  if {$variant eq "mean"} {
    # Whole design
    foreach {check side} {setup max hold min} {
      set wns [worst_slack -$side]
      set tns [total_negative_slack -$side]
      result [expr {$wns >= 0}] [format "%s WNS %.3f ns, TNS %.3f ns" $check $wns $tns]
    }

    # Lane port groups
    # Each row gives a group's worst slacks and the top's share of its paths at the lane pin, from the
    # worst path through every pin. The share starts or ends at the lane cell on the pin's net, the
    # nearest timing point to the pin.
    set means [lane_means $found]
    set groups [read [set file [open $::env(FLAT_GROUPS)]]]
    close $file
    set rows [open $reports.budgets w]
    set pin_lines [open $reports.pins w]
    foreach lane $found {
      foreach {group direction bits} $groups {
        puts $rows [join [group_row $lane $group $direction $bits [dict get $means $lane] $pin_lines] \t]
      }
    }
    close $rows
    close $pin_lines
    puts "flat: note: $mode $corner $variant: [expr {[llength $groups] / 3}] port groups on each lane in [file tail $reports].budgets"
  } else {
    # Sample and link ports against the core_clk pin
    # Only these ports are read from this run, and only setup is judged. The hold slack of a sample
    # bus is the front end's figure: where it is negative, the front end must hold its samples that
    # long after its core_clk edge.
    foreach lane {0 1 2 3} {
      set ports [get_ports "sample_l$lane\[*\]"]
      set path [worst max -from $ports]
      result [expr {[llength $path] && [lindex $path 0] >= 0}] "sample_l$lane setup [path_text $path]"
      set path [worst min -from $ports]
      if {[llength $path]} {
        set hold [expr {max(0.0, -[lindex $path 0])}]
        puts [format "flat: note: %s %s %s: sample_l%d hold %s, front end hold time needed %.3f ns" \
          $mode $corner $variant $lane [path_text $path] $hold]
      } else {
        result 0 "sample_l$lane hold: no constrained path"
      }
    }
    set ports [get_ports {link_sym[*] link_valid[*] link_err[*]}]
    set path [worst max -to $ports]
    result [expr {[llength $path] && [lindex $path 0] >= 0}] "link setup [path_text $path]"
    puts "flat: note: $mode $corner $variant: link hold [path_text [worst min -to $ports]]"
  }
} message]} {
  result 0 "stopped: $message"
}

if {$failures} {
  puts "flat: $mode $corner $variant FAIL, $failures items"
  exit 1
}
puts "flat: $mode $corner $variant PASS"
exit 0
