source flow/settings.tcl
source flow/route_settings.tcl
source flow/helpers.tcl
source flow/report_stage.tcl
source flow/open_corners.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set core [$block getCoreArea]
set tie_master [$db findMaster sg13g2_tielo]
set clock_net [[$block findBTerm clk] getNet]
set tie_limit 8

# free stretches of each row, as site intervals in database units
set site_dbu [dbu $site_width]
set row_spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
}
# rows under the channels' partial blockages stay open to spares, which get
# windows cut into those blockages further down; the legalizer treats a
# partial blockage as full and would move them out
set hard_blockages {}
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] == 0} {
    lappend hard_blockages [$blockage getBBox]
  }
}
set taken {}
foreach box $hard_blockages {
  foreach row_y [dict keys $row_spans] {
    if {$row_y >= [$box yMin] && $row_y < [$box yMax]} {
      dict lappend taken $row_y [list [$box xMin] [$box xMax]]
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

# the free place nearest to x and y for a cell of the given width, searched
# row by row; spares go straight onto free sites, since the legalizer moved
# those that fell on a macro by up to 250 um
proc free_place {x y width} {
  global row_spans taken site_dbu
  set best ""
  foreach row_y [lsort -integer [dict keys $row_spans]] {
    set dy [expr {abs($row_y - $y)}]
    if {$best ne "" && $dy >= [lindex $best 0]} {
      continue
    }
    set used [lsort -integer -index 0 [expr {[dict exists $taken $row_y] ? [dict get $taken $row_y] : {}}]]
    foreach span [dict get $row_spans $row_y] {
      lassign $span span_low span_high
      set cursor $span_low
      foreach interval [concat $used [list [list $span_high $span_high]]] {
        lassign $interval used_low used_high
        if {$used_high <= $cursor} {
          continue
        }
        set gap_high [expr {min($used_low, $span_high)}]
        if {$gap_high - $cursor >= $width} {
          set place_x [expr {max($cursor, min($x, $gap_high - $width))}]
          set place_x [expr {$span_low + (($place_x - $span_low) / $site_dbu) * $site_dbu}]
          if {$place_x < $cursor} {
            incr place_x $site_dbu
          }
          if {$place_x + $width <= $gap_high} {
            set cost [expr {$dy + abs($place_x - $x)}]
            if {$best eq "" || $cost < [lindex $best 0]} {
              set best [list $cost $place_x $row_y]
            }
          }
        }
        set cursor [expr {max($cursor, $used_high)}]
        if {$cursor >= $span_high} {
          break
        }
      }
    }
  }
  if {$best eq ""} {
    error "no free place for a spare near [microns $x] [microns $y]"
  }
  lassign $best cost place_x row_y
  dict lappend taken $row_y [list $place_x [expr {$place_x + $width}]]
  list $place_x $row_y
}

proc place_spare {inst x y} {
  lassign [free_place [dbu $x] [dbu $y] [[$inst getMaster] getWidth]] place_x place_y
  $inst setLocation $place_x $place_y
  $inst setPlacementStatus PLACED
}

# spare flops join the clk tree that is still to be built, since a flop with
# a tied clock is an unclocked register to the timer; their other inputs are tied
proc add_spare_group {index x y} {
  global db block spare_group tie_master tie_limit clock_net group_cells
  set ties {}
  set tied 0
  foreach {kind master_name count} $spare_group {
    set master [$db findMaster $master_name]
    for {set copy 0} {$copy < $count} {incr copy} {
      set inst [odb::dbInst_create $block $master "spare_${index}_${kind}_$copy"]
      place_spare $inst $x $y
      dict lappend group_cells $index $inst
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
          continue
        }
        if {[$mterm getName] eq "CLK"} {
          [$inst findITerm CLK] connect $clock_net
          continue
        }
        if {$tied % $tie_limit == 0} {
          set tie [odb::dbInst_create $block $tie_master "spare_${index}_tie_[llength $ties]"]
          place_spare $tie $x $y
          dict lappend group_cells $index $tie
          set net [odb::dbNet_create $block "spare_${index}_low_[llength $ties]"]
          [$tie findITerm L_LO] connect $net
          lappend ties $tie
        }
        [$inst findITerm [$mterm getName]] connect $net
        incr tied
      }
    }
  }
}

# tied-off spare groups at the centres of tiles over the core
set low_x [microns [$core xMin]]
set low_y [microns [$core yMin]]
set high_x [microns [$core xMax]]
set high_y [microns [$core yMax]]
set columns [expr {int(ceil(($high_x - $low_x) / $spare_pitch))}]
set rows [expr {int(ceil(($high_y - $low_y) / $spare_pitch))}]
set step_x [expr {($high_x - $low_x) / $columns}]
set step_y [expr {($high_y - $low_y) / $rows}]
set group 0
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$low_x + ($column + 0.5) * $step_x}]
    set y [expr {$low_y + ($row + 0.5) * $step_y}]
    add_spare_group $group $x $y
    incr group
  }
}

# reach from the centre of each group, as the layout check measures it, to
# every point of a grid over the whole core, macros and channels included
proc group_centre {index} {
  global group_cells
  set sum_x 0.0
  set sum_y 0.0
  set cells [dict get $group_cells $index]
  foreach inst $cells {
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + [microns [expr {[$box xMin] + [$box xMax]}]] / 2}]
    set sum_y [expr {$sum_y + [microns [expr {[$box yMin] + [$box yMax]}]] / 2}]
  }
  list [expr {$sum_x / [llength $cells]}] [expr {$sum_y / [llength $cells]}]
}

proc far_points {} {
  global group_cells low_x low_y high_x high_y spare_reach reach_grid worst_reach
  set worst_reach 0.0
  set bins {}
  foreach index [dict keys $group_cells] {
    set centre [group_centre $index]
    dict lappend bins [list [expr {int([lindex $centre 0] / $spare_reach)}] [expr {int([lindex $centre 1] / $spare_reach)}]] $centre
  }
  set far {}
  for {set x $low_x} {$x <= $high_x + 0.001} {set x [expr {$x + $reach_grid}]} {
    set column [expr {int($x / $spare_reach)}]
    for {set y $low_y} {$y <= $high_y + 0.001} {set y [expr {$y + $reach_grid}]} {
      set row [expr {int($y / $spare_reach)}]
      set nearest Inf
      foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
          set key [list [expr {$column + $dx}] [expr {$row + $dy}]]
          if {[dict exists $bins $key]} {
            foreach centre [dict get $bins $key] {
              set nearest [expr {min($nearest, hypot($x - [lindex $centre 0], $y - [lindex $centre 1]))}]
            }
          }
        }
      }
      set worst_reach [expr {max($worst_reach, $nearest)}]
      if {$nearest > $spare_reach} {
        lappend far [list $nearest $x $y]
      }
    }
  }
  return $far
}

# another group at the farthest point left, until none is out of reach
set far [lsort -real -decreasing -index 0 [far_points]]
puts "tile groups: [llength $far] grid points beyond [format %.0f $spare_reach] um"
while {[llength $far]} {
  lassign [lindex $far 0] reach x y
  add_spare_group $group $x $y
  lassign [group_centre $group] centre_x centre_y
  if {hypot($x - $centre_x, $y - $centre_y) > $spare_reach} {
    error [format "no spare group comes within %.0f um of %.1f %.1f" $spare_reach $x $y]
  }
  puts [format "spare reach %.1f um at %.1f %.1f, group %d at %.1f %.1f" $reach $x $y $group $centre_x $centre_y]
  incr group
  set far [lmap point $far {
    if {hypot([lindex $point 1] - $centre_x, [lindex $point 2] - $centre_y) <= $spare_reach} {
      continue
    }
    set point
  }]
}

# windows in the channels' blockages where spare cells stand
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] == 0} {
    continue
  }
  set box [$blockage getBBox]
  set windows {}
  foreach cells [dict values $group_cells] {
    foreach cell $cells {
      set cell_box [$cell getBBox]
      if {[$cell_box xMin] < [$box xMax] && [$cell_box xMax] > [$box xMin] &&
          [$cell_box yMin] < [$box yMax] && [$cell_box yMax] > [$box yMin]} {
        lappend windows [list [$cell_box xMin] [$cell_box xMax]]
      }
    }
  }
  if {[llength $windows] == 0} {
    continue
  }
  set density [$blockage getMaxDensity]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] box_x0 box_y0 box_x1 box_y1
  odb::dbBlockage_destroy $blockage
  set cursor $box_x0
  foreach window [concat [lsort -integer -index 0 $windows] [list [list $box_x1 $box_x1]]] {
    lassign $window from to
    if {$from > $cursor} {
      set piece [odb::dbBlockage_create $block $cursor $box_y0 $from $box_y1]
      $piece setMaxDensity $density
    }
    set cursor [expr {max($cursor, $to)}]
  }
  puts [format "channel blockage at %.1f um: %d spare cells in windows" [microns $box_y0] [llength $windows]]
}

set spare_count 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    incr spare_count
    if {![string match spare_*_flop_* [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
}
set instance_count [llength [$block getInsts]]
puts [format "spare cells: %d groups, %d instances, %.2f %% of %d" \
  $group $spare_count [expr {100.0 * $spare_count / $instance_count}] $instance_count]

global_connect
detailed_placement
check_placement

# the groups are fixed once legal, since the legalizer of later stages moved
# spare cells out of the channel windows to make room for clock buffers
foreach cells [dict values $group_cells] {
  foreach inst $cells {
    $inst setPlacementStatus FIRM
  }
}

set far [far_points]
puts [format "spare reach after legalization: %d grid points beyond %.0f um, worst %.1f um" \
  [llength $far] $spare_reach $worst_reach]
if {[llength $far]} {
  error "spare groups are out of reach of a point of the core"
}

estimate_parasitics -placement
report_stage 7_spares
save_stage
