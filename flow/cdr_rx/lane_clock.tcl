# Balance the lanes' registers against the top's at both corners
#
# The tree builder reaches each lane's clock pin early by the lane's own insertion delay. Its balance held
# at the fast corner, but the top's registers sit behind small delay buffers and long wires, which slow
# down more than the lanes' compact trees: at the slow corner release 2.0's top registers came 94 ps after
# the lanes' on the sign-off's extraction (runs/cdr_rx_2_0_hier.rst). Each lane's pin has a leaf driver of
# its own, so the lane's arrival can be moved by sizing that driver, and by a buffer after it where sizing
# alone falls short. The choice splits the difference between the corners, so that the top's register mean
# and the lanes' agree at both within as little as the sizes allow.

# Return the lane's mean register insertion behind its clock pin at one corner
# The lane's timing view holds the least and the greatest insertion delay as clock tree path arcs, whose
# tables run over the pin's transition. Their midpoint at the pin's transition stands for the mean.
proc lane_insertion {lib_file clock slew} {
  set text [read [set channel [open $lib_file]]]
  close $channel
  set start [string first "pin(\"$clock\")" $text]
  if {$start < 0} { set start [string first "pin($clock)" $text] }
  if {$start < 0} { error "$lib_file has no pin $clock" }
  set times {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $type;" $text $start]
    if {$at < 0} { error "$lib_file has no $type arc on $clock" }
    set after [string range $text $at [expr {$at + 1000}]]
    if {![regexp {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $after -> template values]} {
      error "$lib_file: no rise table in the $type arc of $clock"
    }
    set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\)\s*\{[^\}]*index_1\("([^"]+)"\)}]
    if {![regexp $pattern $text -> index]} {
      error "$lib_file has no index of $template"
    }
    set xs [split $index ,]
    set ys [split $values ,]
    if {[llength $xs] != [llength $ys] || [llength $xs] < 2} { error "$lib_file: unreadable $type table on $clock" }
    set i 0
    while {$i < [llength $xs] - 2 && $slew > [lindex $xs [expr {$i + 1}]]} { incr i }
    lassign [lrange $xs $i [expr {$i + 1}]] x0 x1
    lassign [lrange $ys $i [expr {$i + 1}]] y0 y1
    lappend times [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
  }
  expr {([lindex $times 0] + [lindex $times 1]) / 2.0}
}

# Return the mean of early and late rising arrival and the late rising transition at a pin, for a corner
proc pin_timing {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
  if {![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} { error "no rising arrival at [get_full_name $pin]" }
  list [expr {($early + $late) / 2.0}] [get_property $pin slew_max_rise]
}

# Return the mean clock arrival at the top's own registers, for each corner
proc top_register_means {clock} {
  set sums {}
  set count 0
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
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

# Try each size of some instances and keep the best
# Each entry of choices is a list of masters, one for each instance. The command prefix measure, given the
# pin, returns the difference at each corner. A choice counts only with the pin's transition within
# max_slew. Returns {worst choice}, or nothing when no choice keeps the transition.
proc try_sizes {pin measure max_slew insts choices} {
  set results {}
  foreach choice $choices {
    foreach inst $insts master $choice { replace_cell [$inst getName] $master }
    estimate_parasitics -placement
    set differences [{*}$measure $pin]
    set slew [get_property $pin slew_max_rise]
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

# Fit a lane's clock pin to a measure by sizing its leaf, and by a buffer after the leaf
# The leaf is sized first. Where no size brings every corner within the bound, a buffer is put between
# the leaf and the pin, and both are sized; the buffer stays only if that does better. Returns the masters
# chosen and the worst difference.
proc fit_lane_pin {lane clock measure max_slew within} {
  set block [ord::get_db_block]
  set pin [get_pins $lane/$clock]
  lassign [lane_leaf $lane $clock] driver family
  set original [[$driver getMaster] getName]
  set sizes {1 2 4 8 16}
  set best [try_sizes $pin $measure $max_slew [list $driver] [lmap size $sizes { list ${family}_$size }]]
  if {![llength $best] || [lindex $best 0] > $within} {
    set name balance_[string map {/ _ . _ \\ {} [ _ ] _} ${lane}_$clock]
    set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin -buffer_name $name -net_name $name]
    set buffer [$block findInst [get_full_name $buffer]]
    if {$buffer eq "NULL"} { error "no balance buffer before $lane/$clock" }
    [[$buffer findITerm X] getNet] setSigType CLOCK
    set choices {}
    foreach leaf $sizes { foreach size $sizes { lappend choices [list ${family}_$leaf sg13g2_buf_$size] } }
    set buffered [try_sizes $pin $measure $max_slew [list $driver $buffer] $choices]
    if {[llength $buffered] && (![llength $best] || [lindex $buffered 0] < [lindex $best 0])} {
      set best $buffered
    } else {
      set name [$buffer getName]
      if {![llength [get_cells -quiet $name]]} { error "cannot find the balance buffer $name again" }
      remove_buffers [get_cells $name]
      if {[llength $best]} { replace_cell [$driver getName] [lindex $best 1 0] }
    }
  }
  if {![llength $best]} { error "no choice keeps $lane/$clock within the slew bound" }
  estimate_parasitics -placement
  puts [format "clock: %s/%s takes %s (the leaf was %s), at most %.3f ns off" $lane $clock \
    [join [lindex $best 1] { and }] $original [lindex $best 0]]
  return $best
}

# Balance each lane so that its mean register arrival meets the top's at both corners
# Only the lane's core_clk pin moves. Its ring_clk pin stays, so that the ring registers stay balanced as
# the tree builder left them. In shift mode the two clocks are one tester clock, and the lane's constraints
# allow core_clk to reach its pins after ring_clk by as much as this balance adds (cdr_lane_shift.sdc).
proc balance_lane_clocks {clock view_dir max_slew within} {
  set block [ord::get_db_block]
  set means [top_register_means $clock]
  puts "clock: $clock mean at the top's registers: [join [dict values [dict map {c t} $means { format {%s %.3f} $c $t }]] {, }]"
  set chosen {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::lane_master} continue
    set lane [$inst getName]
    dict set chosen $lane [fit_lane_pin $lane $clock [list lane_differences $clock $means $view_dir] $max_slew $within]
  }
  return $chosen
}
