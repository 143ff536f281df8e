# Balance of the lanes' clock pins against the top's registers

# Wires of the balance: the placement's estimate at the tree; after routing, the extracted parasitics
# as read, which a change of cell size leaves standing
set ::lane_clock_wires -placement

# Bring the parasitics up to date after a change of cells
proc lane_clock_estimate {} {
  if {$::lane_clock_wires ne "extracted"} { estimate_parasitics $::lane_clock_wires }
}

# Return the index of the brace that closes the group opened at index open
proc lib_group_end {text open} {
  set depth 0
  set length [string length $text]
  for {set i $open} {$i < $length} {incr i} {
    switch -- [string index $text $i] {
      "\{" { incr depth }
      "\}" { if {[incr depth -1] == 0} { return $i } }
    }
  }
  error "unbalanced braces after character $open"
}

# Return {open close} of every group whose header matches pattern between first and last
proc lib_groups {text pattern first last} {
  set groups {}
  set at $first
  while {[regexp -indices -start $at -- $pattern $text found]} {
    set open [lindex $found 1]
    if {$open > $last} break
    if {[string index $text $open] ne "\{"} { error "pattern $pattern does not end on a brace" }
    set close [lib_group_end $text $open]
    lappend groups [list $open $close]
    set at [expr {$close + 1}]
  }
  return $groups
}

# Return the lane's mean register insertion behind its clock pin at one corner
# The lane's timing view holds the least and the greatest insertion delay as clock tree path arcs of the
# clock pin, whose rise tables run over the pin's transition. Their midpoint at the pin's transition stands
# for the mean. Each arc, its rise table and its template are looked up within their own groups, and
# anything else than one arc of each type with a one-dimensional table over input_net_transition stops
# the run.
proc lane_insertion {lib_file clock slew} {
  set text [read [set channel [open $lib_file]]]
  close $channel
  set pins [lib_groups $text "pin\\s*\\(\\s*\"?[string map {[ \\[ ] \\]} $clock]\"?\\s*\\)\\s*\\\{" 0 [string length $text]]
  if {[llength $pins] != 1} { error "$lib_file has [llength $pins] pin groups $clock" }
  lassign [lindex $pins 0] pin_open pin_close
  set arcs [dict create]
  foreach group [lib_groups $text {timing\s*\(\s*\)\s*\{} $pin_open $pin_close] {
    lassign $group open close
    set body [string range $text $open $close]
    if {[regexp {timing_type\s*:\s*"?(min_clock_tree_path|max_clock_tree_path)"?\s*;} $body -> type]} {
      if {[dict exists $arcs $type]} { error "$lib_file has two $type arcs on $clock" }
      dict set arcs $type $group
    }
  }
  set times {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    if {![dict exists $arcs $type]} { error "$lib_file has no $type arc on $clock" }
    lassign [dict get $arcs $type] open close
    set body [string range $text $open $close]
    set headers [regexp -all -inline {cell_rise\s*\(\s*(\w+)\s*\)\s*\{} $body]
    if {[llength $headers] != 2} { error "$lib_file has [expr {[llength $headers] / 2}] rise tables in the $type arc of $clock" }
    set template [lindex $headers 1]
    regexp -indices {cell_rise\s*\(\s*\w+\s*\)\s*\{} $body found
    set table [string range $body [lindex $found 1] [lib_group_end $body [lindex $found 1]]]
    if {[regexp {index_\d} $table]} { error "$lib_file: the $type table of $clock has an index of its own" }
    if {![regexp {values\s*\(\s*"([^"]+)"\s*\)} $table -> values] || [regexp {values\s*\([^)]*"\s*,} $table]} {
      error "$lib_file: the $type table of $clock is not one row of values"
    }
    set templates [lib_groups $text "lu_table_template\\s*\\(\\s*$template\\s*\\)\\s*\\\{" 0 [string length $text]]
    if {[llength $templates] != 1} { error "$lib_file has [llength $templates] templates $template" }
    lassign [lindex $templates 0] open close
    set body [string range $text $open $close]
    if {![regexp {variable_1\s*:\s*input_net_transition\s*;} $body] || [regexp {variable_2} $body]} {
      error "$lib_file: template $template is not a table over input_net_transition alone"
    }
    if {![regexp {index_1\s*\(\s*"([^"]+)"\s*\)} $body -> index]} { error "$lib_file: template $template has no index" }
    set xs [split [string map {" " ""} $index] ,]
    set ys [split [string map {" " ""} $values] ,]
    if {[llength $xs] != [llength $ys] || [llength $xs] < 2} { error "$lib_file: unreadable $type table on $clock" }
    set i 0
    while {$i < [llength $xs] - 2 && $slew > [lindex $xs [expr {$i + 1}]]} { incr i }
    lassign [lrange $xs $i [expr {$i + 1}]] x0 x1
    lassign [lrange $ys $i [expr {$i + 1}]] y0 y1
    lappend times [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
  }
  expr {([lindex $times 0] + [lindex $times 1]) / 2.0}
}

# Return the mean of early and late rising arrival and the greatest rising transition at a pin, at a corner
proc pin_timing {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
  if {![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} { error "no rising arrival at [get_full_name $pin]" }
  with_output_to_variable text { report_slews -scenes $corner -digits 4 $pin }
  if {![regexp {\^ (-?[0-9.]+):(-?[0-9.]+)} $text -> - slew]} { error "no rising transition at [get_full_name $pin]" }
  list [expr {($early + $late) / 2.0}] $slew
}

# Return the mean clock arrival at the top's own registers, for each corner
# The sign-off's port budgets count from a mean that takes in the sample hold latches, so the lanes are
# balanced against that mean too. Flat and hierarchical timing then count the ports from one reference;
# against the flops alone, the latches' early gates put the two 73 ps apart at the slow corner.
proc top_register_means {clock} {
  set sums {}
  set count 0
  set pins [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins]
  foreach inst [[ord::get_db_block] getInsts] {
    if {$clock ne "core_clk" || [[$inst getMaster] getName] ne $::sample_latch_master} continue
    lappend pins [get_pins [string map {[ \\[ ] \\]} [$inst getName]]/GATE_N]
  }
  foreach pin $pins {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {$master in [list $::sram_master $::lane_master] || [string match *gcp* $master]} continue
    incr count
    foreach corner [dict keys $::corner_libraries] {
      dict set sums $corner [expr {([dict exists $sums $corner] ? [dict get $sums $corner] : 0.0) + [lindex [pin_timing $pin $corner] 0]}]
    }
  }
  if {!$count} { error "no register of $clock at the top" }
  dict map {corner sum} $sums { expr {$sum / $count} }
}

# Return the difference at each corner, top less lane, of one lane's mean register arrival
proc lane_differences {clock means view_dir pin} {
  dict map {corner mean} $means {
    lassign [pin_timing $pin $corner] arrival slew
    expr {$mean - $arrival - [lane_insertion $view_dir/${::lane_master}_$corner.lib $clock $slew]}
  }
}

# Return the leaf that drives a lane's clock pin alone, with its family
proc lane_leaf {lane clock} {
  set net [[[ord::get_db_block] findInst $lane] findITerm $clock]
  set net [$net getNet]
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
  }
  if {$driver eq "" || $loads != 1 || [llength [$net getBTerms]]} { error "$lane/$clock has no leaf driver of its own" }
  set master [[$driver getMaster] getName]
  if {![regexp {^(sg13g2_(?:inv|buf))_\d+$} $master -> family]} { error "[$driver getName] is a $master" }
  list $driver $family
}

# Return the greatest transition, rising or falling, over some pins and the corners
proc worst_transition {pins} {
  set worst 0
  foreach pin $pins {
    foreach corner [dict keys $::corner_libraries] {
      with_output_to_variable text { report_slews -scenes $corner -digits 4 $pin }
      set slews [regexp -all -inline {[0-9]+\.[0-9]+} [lindex [split [string trim $text] "\n"] end]]
      if {![llength $slews]} { error "no transition at [get_full_name $pin]" }
      set worst [expr {max($worst, [tcl::mathfunc::max {*}$slews])}]
    }
  }
  return $worst
}

# Try each size of some instances and keep the best
# Each entry of choices is a list of masters, one for each instance. The command prefix measure, given the
# pin, returns the difference at each corner. A choice counts only with the pin's transition within
# max_slew at every corner. Returns {worst choice}, or nothing when no choice keeps the transition.
proc try_sizes {pin measure max_slew insts choices} {
  set checked [list $pin]
  set results {}
  foreach choice $choices {
    foreach inst $insts master $choice { replace_cell [$inst getName] $master }
    lane_clock_estimate
    set differences [{*}$measure $pin]
    set slew [worst_transition $checked]
    set worst [tcl::mathfunc::max {*}[lmap d [dict values $differences] { expr {abs($d)} }]]
    puts [format "clock: %s %s: %s (slew %.3f)%s" [get_full_name $pin] [join $choice { and }] \
      [join [dict values [dict map {c d} $differences { format {%s %+.3f} $c $d }]] {, }] $slew \
      [expr {$slew > $max_slew ? { over the slew bound} : {}}]]
    if {$slew <= $max_slew} { lappend results [list $worst $choice] }
  }
  if {![llength $results]} { return {} }
  set best [lindex [lsort -real -index 0 $results] 0]
  foreach inst $insts master [lindex $best 1] { replace_cell [$inst getName] $master }
  return $best
}

# Fit a lane's clock pin to a measure by sizing the leaf that drives it
# Returns the worst difference and the master chosen.
proc fit_lane_pin {lane clock measure max_slew} {
  set pin [get_pins $lane/$clock]
  lassign [lane_leaf $lane $clock] driver family
  set best [try_sizes $pin $measure $max_slew [list $driver] [lmap size {1 2 4 8 16} { list ${family}_$size }]]
  if {![llength $best]} { error "no size of [$driver getName] keeps $lane/$clock within the slew bound" }
  return $best
}

# Report each lane's differences from the top's register means, and the lag of its first clock's pin
# behind its second's, at each corner
# The mean of the four lanes' differences is what moves the port budgets' reference between timing with
# the lanes' views and flat timing, by about four fifths of it, since the lanes hold about four fifths of
# the registers. A check fails where that mean passes within at any corner, or a lane's lag passes
# lag_budget, the lag of core_clk behind ring_clk that the lane's shift constraints allow. Returns the
# number of failures.
proc report_lane_balance {clocks view_dir within lag_budget} {
  set block [ord::get_db_block]
  set means [dict create]
  foreach clock $clocks { dict set means $clock [top_register_means $clock] }
  lassign $clocks first second
  set failures 0
  set sums [dict create]
  set lanes 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::lane_master} continue
    set lane [$inst getName]
    incr lanes
    set bad {}
    set parts {}
    foreach clock $clocks {
      set differences [lane_differences $clock [dict get $means $clock] $view_dir [get_pins $lane/$clock]]
      dict for {corner difference} $differences {
        set key "$clock $corner"
        dict set sums $key [expr {([dict exists $sums $key] ? [dict get $sums $key] : 0.0) + $difference}]
      }
      lappend parts "$clock [join [dict values [dict map {c d} $differences { format {%s %+.3f} $c $d }]] {, }]"
    }
    if {$second ne ""} {
      set lags {}
      foreach corner [dict keys $::corner_libraries] {
        set lag [expr {[lindex [pin_timing [get_pins $lane/$first] $corner] 0] - [lindex [pin_timing [get_pins $lane/$second] $corner] 0]}]
        dict set lags $corner $lag
        if {$lag > $lag_budget} { lappend bad "$corner lag" }
      }
      lappend parts "$first after $second by [join [dict values [dict map {c d} $lags { format {%s %.3f} $c $d }]] {, }]"
    }
    puts [format "clock: %s %s%s" $lane [join $parts {; }] [expr {[llength $bad] ? " FAIL: [join $bad {, }] past $lag_budget ns" : ""}]]
    incr failures [llength $bad]
  }
  if {!$lanes} { error "no lane to report" }
  dict for {key sum} $sums {
    set mean [expr {$sum / $lanes}]
    set ok [expr {abs($mean) <= $within}]
    puts [format "clock: the lanes' mean %s difference %+.3f ns%s" $key $mean [expr {$ok ? "" : " FAIL: past $within ns"}]]
    if {!$ok} { incr failures }
  }
  return $failures
}

# Return the clock tree cells that head branches of the top's own registers
# The nets from each lane's clock pin up to the clock port form the lanes' paths. A buffer or inverter
# that one of these nets drives, and whose output is on no lane's path, heads a branch that reaches the
# top's registers alone. Sizing it moves those registers and no lane. The hold latches' roots head no
# register, so they are left as built.
proc top_branches {clock} {
  set block [ord::get_db_block]
  set path_nets {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::lane_master} continue
    set net [[$inst findITerm $clock] getNet]
    while {$net ne "NULL"} {
      dict set path_nets [$net getName] $net
      set driver ""
      foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
      if {$driver eq ""} break
      set input [$driver findITerm A]
      if {$input eq "NULL"} break
      set net [$input getNet]
    }
  }
  set branches {}
  dict for {name net} $path_nets {
    foreach iterm [$net getITerms] {
      if {$iterm eq "NULL" || [$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "A"} continue
      set inst [$iterm getInst]
      if {![regexp {^sg13g2_(inv|buf)_\d+$} [[$inst getMaster] getName]]} continue
      if {[string match "${::sample_clock_net}*_root" [$inst getName]]} continue
      set output [[$inst findITerm [expr {[string match *inv* [[$inst getMaster] getName]] ? "Y" : "X"}]] getNet]
      if {$output eq "NULL" || [dict exists $path_nets [$output getName]]} continue
      lappend branches $inst
    }
  }
  lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $branches
}

# Return the lanes' mean difference from the top's register mean, at each corner
proc lanes_mean_difference {clock view_dir} {
  set block [ord::get_db_block]
  set means [top_register_means $clock]
  set sums {}
  set lanes 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::lane_master} continue
    incr lanes
    dict for {corner difference} [lane_differences $clock $means $view_dir [get_pins [$inst getName]/$clock]] {
      dict set sums $corner [expr {([dict exists $sums $corner] ? [dict get $sums $corner] : 0.0) + $difference}]
    }
  }
  dict map {corner sum} $sums { expr {$sum / $lanes} }
}

# Size some clock cells in turn, twice over, each to the size that brings the lanes' mean difference
# nearest zero at both corners, with the transition at its loads within max_slew
proc size_top_cells {clock view_dir max_slew insts} {
  foreach pass {1 2} {
    foreach inst $insts {
      set master [[$inst getMaster] getName]
      regexp {^(sg13g2_(?:inv|buf))_\d+$} $master -> family
      set output [$inst findITerm [expr {$family eq "sg13g2_inv" ? "Y" : "X"}]]
      set loads [lmap iterm [[$output getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      }]
      set results {}
      foreach size {1 2 4 8 16} {
        replace_cell [$inst getName] ${family}_$size
        lane_clock_estimate
        set differences [lanes_mean_difference $clock $view_dir]
        set slew [worst_transition $loads]
        set worst [tcl::mathfunc::max {*}[lmap d [dict values $differences] { expr {abs($d)} }]]
        puts [format "clock: pass %d, %s as %s_%d: lanes' mean %s (slew %.3f)%s" $pass [$inst getName] $family $size \
          [join [dict values [dict map {c d} $differences { format {%s %+.3f} $c $d }]] {, }] $slew \
          [expr {$slew > $max_slew ? { over the slew bound} : {}}]]
        if {$slew <= $max_slew} { lappend results [list $worst ${family}_$size] }
      }
      set best [expr {[llength $results] ? [lindex [lsort -real -index 0 $results] 0 1] : $master}]
      replace_cell [$inst getName] $best
      lane_clock_estimate
      puts "clock: pass $pass, [$inst getName] takes $best ($master before)"
    }
  }
}

# Return the buffers and inverters that some clock cells drive
proc clock_children {insts} {
  set children {}
  foreach inst $insts {
    set master [[$inst getMaster] getName]
    set output [$inst findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]]
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "A"} continue
      if {[regexp {^sg13g2_(inv|buf)_\d+$} [[[$iterm getInst] getMaster] getName]]} { lappend children [$iterm getInst] }
    }
  }
  return $children
}

# Size the heads of the top's own branches where the lanes' mean stays off the top's
# Each branch head is sized in turn, twice over, to the size that brings the lanes' mean difference
# nearest zero at both corners, with the transition at its loads within max_slew. Nothing changes where
# the lanes' mean is within already. A head moves many registers at once, and one size of the largest
# moved the mean by 0.05 ns at the slow corner, so where the heads leave the mean off by more than within,
# the cells that they drive are sized the same way, each of which moves fewer.
proc balance_top_branches {clock view_dir max_slew within} {
  set differences [lanes_mean_difference $clock $view_dir]
  set worst [tcl::mathfunc::max {*}[lmap d [dict values $differences] { expr {abs($d)} }]]
  puts [format "clock: the lanes' mean %s difference %s" $clock [join [dict values [dict map {c d} $differences { format {%s %+.3f} $c $d }]] {, }]]
  if {$worst <= $within} return
  set branches [top_branches $clock]
  puts "clock: [llength $branches] heads of the top's own $clock branches: [join [lmap b $branches { $b getName }] {, }]"
  size_top_cells $clock $view_dir $max_slew $branches
  set differences [lanes_mean_difference $clock $view_dir]
  set worst [tcl::mathfunc::max {*}[lmap d [dict values $differences] { expr {abs($d)} }]]
  if {$worst <= $within} return
  set children [clock_children $branches]
  puts [format "clock: the heads leave the lanes' mean %s difference at %s; %d cells below them: %s" $clock \
    [join [dict values [dict map {c d} $differences { format {%s %+.3f} $c $d }]] {, }] [llength $children] \
    [join [lmap c $children { $c getName }] {, }]]
  size_top_cells $clock $view_dir $max_slew $children
}

# Balance each lane so that its mean register arrival meets the top's at both corners, for each clock
# The tree builder reaches each lane's clock pin early by the lane's own insertion delay. Its balance held
# at the fast corner, but the top's registers sit behind small delay buffers and long wires, which slow
# down more than the lanes' compact trees: at the slow corner release 2.0's top registers came 94 ps after
# the lanes' on the sign-off's extraction, which moved the port budgets' reference between timing with the
# lanes' views and flat timing (runs/cdr_rx_2_0_hier.rst). Each lane's pin has a leaf driver of its own,
# so a lane that comes early is moved later by sizing that driver; where the lanes come late on the whole,
# the heads of the top's own branches are sized. Each choice splits the difference between the corners.
# The balance is made at the tree on the placement's wire estimate, and again after detailed routing on
# the extracted wires.
#
# Each of the lane's clock pins is fitted to the top's registers of that clock. In shift mode the two
# clocks are one tester clock, and the lane's constraints allow its core_clk pin to lag its ring_clk pin
# by lag_budget (cdr_lane_shift.sdc). Since the lanes' leaves share branches with the top's registers,
# the top's means are measured again before each round, and the rounds go on until no lane's choice
# changes, at most three. The lanes are reported after the last, and the run stops where the lanes' mean
# difference passes bound or a lane's lag passes lag_budget. Where the lanes' sizes leave their mean off
# the top's by more than within, the heads of the top's own branches are sized as well.
proc balance_lane_clocks {clocks view_dir max_slew within bound lag_budget} {
  set block [ord::get_db_block]
  set chosen {}
  for {set round 1} {$round <= 3} {incr round} {
    set changed 0
    foreach clock $clocks {
      set means [top_register_means $clock]
      puts "clock: round $round, $clock mean at the top's registers: [join [dict values [dict map {c t} $means { format {%s %.3f} $c $t }]] {, }]"
      foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $::lane_master} continue
        set lane [$inst getName]
        lassign [fit_lane_pin $lane $clock [list lane_differences $clock $means $view_dir] $max_slew] worst choice
        if {![dict exists $chosen $lane/$clock] || [dict get $chosen $lane/$clock] ne $choice} { set changed 1 }
        dict set chosen $lane/$clock $choice
        puts [format "clock: round %d: %s/%s takes %s, at most %.3f ns off" $round $lane $clock [join $choice { and }] $worst]
      }
    }
    if {!$changed} break
  }
  lane_clock_estimate
  foreach clock $clocks { balance_top_branches $clock $view_dir $max_slew $within }
  if {[report_lane_balance $clocks $view_dir $bound $lag_budget]} { error "the lanes' clock pins are out of balance" }
  return $chosen
}
