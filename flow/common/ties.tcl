# Shared tie cells

# Give the pins of each tie cell type shared tie cells of at most max_loads pins each
# Synthesis leaves one tie cell for each constant, and a tie cell of its own for every pin costs a tenth of
# the top's cell area. Once the loads are placed, they are taken in a serpentine over rows row_um high, and
# a group closes at max_loads pins or where the next pin lies more than span_um from the group's first.
# Each group gets one tie cell at the centre of its pins, in the placement region of its first pin, which
# detailed placement then legalizes. A tie cell that drives a port or a pin of a master in keep_masters,
# or whose net is held (the spare groups'), keeps its own net. The new nets are held from then on, because
# repair would otherwise split them again, one new tie cell for each pin near a block.
proc share_tie_cells {master_name max_loads row_um span_um {keep_masters {}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $master_name]
  set output [lindex [lmap mterm [$master getMTerms] { if {[$mterm getIoType] ne "OUTPUT"} continue; set mterm }] 0]
  set pin_name [$output getName]

  # Collect the loads and remove the old tie cells
  set loads {}
  set removed 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    set net [[$inst findITerm $pin_name] getNet]
    set pins {}
    set kept [expr {$net ne "NULL" && ([llength [$net getBTerms]] || [$net isDoNotTouch])}]
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $inst} continue
        if {[[[$iterm getInst] getMaster] getName] in $keep_masters} { set kept 1 }
        lappend pins $iterm
      }
    }
    if {$kept} continue
    lappend loads {*}$pins
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
    odb::dbInst_destroy $inst
    incr removed
  }

  # Order the loads in a serpentine over rows
  set placed {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    if {!$found} { lassign [[$iterm getInst] getLocation] x y }
    set row [expr {int($y / ($row_um * $dbu))}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend placed [list $row $key $x $y $iterm]
  }
  set placed [lsort -integer -index 1 $placed]
  set placed [lsort -integer -index 0 $placed]

  # Cut the serpentine into groups
  set groups {}
  set group {}
  foreach load $placed {
    lassign $load row key x y iterm
    if {[llength $group]} {
      lassign [lindex $group 0] - - x0 y0
      set distance [expr {(abs($x - $x0) + abs($y - $y0)) / double($dbu)}]
      if {[llength $group] >= $max_loads || $distance > $span_um} {
        lappend groups $group
        set group {}
      }
    }
    lappend group $load
  }
  if {[llength $group]} { lappend groups $group }

  # Give each group a tie cell at its centre
  set prefix [string map {sg13g2_ {}} $master_name]
  set index 0
  foreach group $groups {
    set name "${prefix}_shared_$index"
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "${name}_net"]
    [$inst findITerm $pin_name] connect $net
    set sum_x 0
    set sum_y 0
    foreach load $group {
      lassign $load - - x y iterm
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $group]
    set region [[[lindex $group 0 4] getInst] getRegion]
    if {$region ne "NULL"} { $region addInst $inst }
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $inst setPlacementStatus PLACED
    $net setDoNotTouch 1
    incr index
  }
  puts [format "ties: %d %s cells for %d pins, in place of %d" $index $master_name [llength $loads] $removed]
  return $index
}

# Hold or free the nets of the tie cells, the spare groups' left held
proc hold_tie_nets {value} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch $value }
    }
  }
}
