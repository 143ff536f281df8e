# Spare cell groups

# Place groups of spare cells on a grid over the core
# Each group holds the listed gates, a scan flop and the tie cells that hold their inputs: tie-lows for the
# gates' inputs and the flop's data, scan data and scan enable pins, and a tie-high for the flop's reset,
# so that an unused flop stays cleared and out of every scan chain. The flop is clocked from the clock net
# given, so that it is a timed sink of the tree from the start and an ECO need not change the tree. A group lies in one row, at the free
# stretch nearest its grid point that keeps clear of every blockage and macro. Its cells are FIRM, so
# that placement works around them, and they and their tie nets are held against repair.
proc spare_place_groups {columns rows gates flop max_fanout clock} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set core [$block getCoreArea]
  set low_master [$db findMaster sg13g2_tielo]
  set high_master [$db findMaster sg13g2_tiehi]
  set masters [lmap name [concat $gates [list $flop]] { $db findMaster $name }]

  # Measure a group, tie cells included
  set width [$high_master getWidth]
  set inputs 0
  foreach master $masters {
    incr width [$master getWidth]
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND} && [$mterm getName] ni {RESET_B CLK}} { incr inputs }
    }
  }
  incr width [expr {[$low_master getWidth] * (($inputs + $max_fanout - 1) / $max_fanout)}]

  # Collect the obstacles
  set obstacles {}
  foreach blockage [$block getBlockages] { lappend obstacles [$blockage getBBox] }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend obstacles [$inst getBBox] }
  }

  set count 0
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set grid_x [expr {round([$core xMin] + ($column + 0.5) * [$core dx] / $columns)}]
      set grid_y [expr {round([$core yMin] + ($row + 0.5) * [$core dy] / $rows)}]

      # Find the nearest free stretch of a row
      set best {}
      set best_distance Inf
      foreach site_row [$block getRows] {
        set box [$site_row getBBox]
        set site_width [[$site_row getSite] getWidth]
        set x [expr {max([$box xMin], min($grid_x - $width / 2, [$box xMax] - $width))}]
        set x [expr {[$box xMin] + (($x - [$box xMin]) / $site_width) * $site_width}]
        if {$x < [$box xMin] || $x + $width > [$box xMax]} continue
        set y [$box yMin]
        set clear 1
        foreach obstacle $obstacles {
          if {$x < [$obstacle xMax] && $x + $width > [$obstacle xMin] && $y < [$obstacle yMax] && [$box yMax] > [$obstacle yMin]} {
            set clear 0
            break
          }
        }
        if {!$clear} continue
        set distance [expr {abs($x + $width / 2 - $grid_x) + abs($y - $grid_y)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best [list $x $y [$site_row getOrient]]
        }
      }
      if {$best eq ""} { error "spares: no free row for group $row $column" }
      lassign $best x y orient

      # Create the group's cells and ties
      set group spare_${row}_$column
      set index 0
      set low NULL
      set loads $max_fanout
      set high [odb::dbNet_create $block ${group}_high]
      set members {}
      set nets [list $high]
      foreach master $masters {
        set name [$master getName]
        set inst [odb::dbInst_create $block $master ${group}_[incr index]_[regsub {^sg13g2_} $name {}]]
        lappend members $inst
        foreach mterm [$master getMTerms] {
          if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue
          if {[$mterm getName] eq "RESET_B"} {
            [$inst findITerm RESET_B] connect $high
            continue
          }
          if {[$mterm getName] eq "CLK"} {
            [$inst findITerm CLK] connect [$block findNet $clock]
            continue
          }
          if {$loads >= $max_fanout} {
            set tie [odb::dbInst_create $block $low_master ${group}_[incr index]_tielo]
            set low [odb::dbNet_create $block ${group}_low_$index]
            [$tie findITerm L_LO] connect $low
            lappend nets $low
            lappend members $tie
            set loads 0
          }
          [$inst findITerm [$mterm getName]] connect $low
          incr loads
        }
      }
      set tie [odb::dbInst_create $block $high_master ${group}_[incr index]_tiehi]
      [$tie findITerm L_HI] connect $high
      lappend members $tie
      foreach net $nets { $net setDoNotTouch 1 }

      # Place the group side by side in its row
      foreach inst $members {
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        $inst setDoNotTouch 1
        incr x [[$inst getMaster] getWidth]
        incr count
      }
      puts [format "spares: %s of %d cells at %.2f %.2f um" $group [llength $members] \
        [expr {double([lindex $best 0]) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}]]
    }
  }
  puts "spares: $count cells in [expr {$columns * $rows}] groups"
  return $count
}
