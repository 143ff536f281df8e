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
  with_output_to_variable annotation_text { report_parasitic_annotation }
  set unannotated ?
  set partial ?
  regexp {Found (\d+) unannotated drivers} $annotation_text -> unannotated
  regexp {Found (\d+) partially unannotated drivers} $annotation_text -> partial
  puts "flat: note: $mode $corner $variant: $unannotated drivers without parasitics, $partial partially annotated"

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

    # Paths through each lane's boundary
    set groups {
      sample_in {sample_in[*]}
      sym {sym_*}
      ring {ring_data_in[*] ring_frame_in ring_data_out[*] ring_frame_out}
    }
    foreach lane $found {
      dict for {group patterns} $groups {
        set pins [get_pins [lmap pattern $patterns { string cat $lane/ $pattern }]]
        foreach {check side} {setup max hold min} {
          set path [worst $side -through $pins]
          result [expr {[llength $path] && [lindex $path 0] >= 0}] "$lane $group $check [path_text $path]"
        }
      }
    }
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
