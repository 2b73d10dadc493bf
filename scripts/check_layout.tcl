source flow/settings.tcl
source flow/helpers.tcl
source scripts/spare_use.tcl

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set passed 0
set failed 0

proc verdict {name pass detail} {
  global passed failed
  if {$pass} {
    puts [format "PASS  %-22s %s" $name $detail]
    incr passed
  } else {
    puts [format "FAIL  %-22s %s" $name $detail]
    incr failed
  }
}

# instances by kind, spare cells known by their names
set spare_pattern spare*
set link_um 20.0
set reach_um 150.0
set grid_um 10.0
set counted 0
set cell_area 0.0
set decap_area 0.0
set spares {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [microns [microns [$master getArea]]]
  if {[regexp {decap} $name]} {
    set decap_area [expr {$decap_area + $area}]
    continue
  }
  if {[regexp {fill|tap} $name]} {
    continue
  }
  incr counted
  if {[string match $spare_pattern [$inst getName]]} {
    lappend spares $inst
  } elseif {![$master isBlock]} {
    set cell_area [expr {$cell_area + $area}]
  }
}

# share of the instances, fill, decap and tap cells not counted
set share [expr {$counted ? 100.0 * [llength $spares] / $counted : 0.0}]
verdict "spare share" [expr {$share >= 1.5}] \
  [format "%.2f %% (%d spare cells of %d instances, at least 1.5 %%)" $share [llength $spares] $counted]

# every input of a spare cell on a tie cell or a supply, except the clock of a
# spare flop, which may hang on the clock tree, directly or through a spare buffer
proc spare_clock_pin {inst iterm} {
  if {[clock_root $iterm] ni {clk hclk}} {
    return 0
  }
  if {[[$iterm getMTerm] getName] eq "CLK"} {
    return 1
  }
  set loads 0
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach load [[$output getNet] getITerms] {
      if {[$load getInst] eq $inst || ![$load isInputSignal]} {
        continue
      }
      if {![string match spare* [[$load getInst] getName]] || [[$load getMTerm] getName] ne "CLK"} {
        return 0
      }
      incr loads
    }
  }
  return [expr {$loads > 0}]
}

set loose {}
set clocked 0
set in_use 0
foreach inst $spares {
  if {[spare_in_use $inst]} {
    incr in_use
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set net [$iterm getNet]
    set tied 0
    if {$net ne "NULL"} {
      if {[$net getSigType] in {POWER GROUND}} {
        set tied 1
      }
      set source [net_source $net]
      if {$source ne "" && [string match *tie* [[$source getMaster] getName]]} {
        set tied 1
      } elseif {[spare_clock_pin $inst $iterm]} {
        set tied 1
        incr clocked
      }
    }
    if {!$tied} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict "spare inputs tied" [expr {[llength $spares] > 0 && [llength $loose] == 0}] \
  [string trimright "[llength $loose] of the inputs of [expr {[llength $spares] - $in_use}] free spare cells loose, $in_use in use, $clocked clocks on the tree [lrange $loose 0 3]"]

# groups: spare cells of one index in their names, and unnumbered spare
# cells closer than link_um to one another
set boxes {}
set bin_um 50.0
set bins {}
set named {}
foreach inst $spares {
  set box [$inst getBBox]
  set x0 [microns [$box xMin]]
  set y0 [microns [$box yMin]]
  set x1 [microns [$box xMax]]
  set y1 [microns [$box yMax]]
  set id [llength $boxes]
  lappend boxes [list $x0 $y0 $x1 $y1]
  set parent($id) $id
  if {[regexp {^spare_(\d+)_} [$inst getName] -> index]} {
    dict lappend named $index $id
  } else {
    dict lappend bins [list [expr {int($x0 / $bin_um)}] [expr {int($y0 / $bin_um)}]] $id
  }
}

proc root {id} {
  global parent
  while {$parent($id) != $id} {
    set parent($id) $parent($parent($id))
    set id $parent($id)
  }
  return $id
}

proc gap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set dx [expr {max(0.0, max($bx0 - $ax1, $ax0 - $bx1))}]
  set dy [expr {max(0.0, max($by0 - $ay1, $ay0 - $by1))}]
  expr {hypot($dx, $dy)}
}

foreach id [concat {*}[dict values $bins]] {
  set box [lindex $boxes $id]
  set column [expr {int([lindex $box 0] / $bin_um)}]
  set row [expr {int([lindex $box 1] / $bin_um)}]
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key [list [expr {$column + $dx}] [expr {$row + $dy}]]
      if {![dict exists $bins $key]} {
        continue
      }
      foreach other [dict get $bins $key] {
        if {$other != $id && [gap $box [lindex $boxes $other]] <= $link_um} {
          set parent([root $other]) [root $id]
        }
      }
    }
  }
}
foreach members [dict values $named] {
  foreach other [lrange $members 1 end] {
    set parent([root $other]) [root [lindex $members 0]]
  }
}
set group_sizes {}
set group_sums {}
for {set id 0} {$id < [llength $boxes]} {incr id} {
  lassign [lindex $boxes $id] x0 y0 x1 y1
  set group [root $id]
  dict incr group_sizes $group
  if {[dict exists $group_sums $group]} {
    lassign [dict get $group_sums $group] sum_x sum_y
  } else {
    lassign {0.0 0.0} sum_x sum_y
  }
  dict set group_sums $group [list [expr {$sum_x + ($x0 + $x1) / 2}] [expr {$sum_y + ($y0 + $y1) / 2}]]
}
set sizes [lsort -integer [dict values $group_sizes]]

# reach: every point of a 10 um grid over the core within reach_um of a group centre
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set centre_bins {}
dict for {group sums} $group_sums {
  set size [dict get $group_sizes $group]
  set x [expr {[lindex $sums 0] / $size}]
  set y [expr {[lindex $sums 1] / $size}]
  dict lappend centre_bins [list [expr {int($x / $reach_um)}] [expr {int($y / $reach_um)}]] [list $x $y]
}
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  }
}
set worst 0.0
set worst_point {}
set far 0
set far_over_macros 0
set points 0
for {set x $core_x0} {$x <= $core_x1 + 0.001} {set x [expr {$x + $grid_um}]} {
  set column [expr {int($x / $reach_um)}]
  for {set y $core_y0} {$y <= $core_y1 + 0.001} {set y [expr {$y + $grid_um}]} {
    set row [expr {int($y / $reach_um)}]
    set nearest Inf
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set key [list [expr {$column + $dx}] [expr {$row + $dy}]]
        if {![dict exists $centre_bins $key]} {
          continue
        }
        foreach centre [dict get $centre_bins $key] {
          set distance [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}]
          if {$distance < $nearest} {
            set nearest $distance
          }
        }
      }
    }
    incr points
    if {$nearest > $reach_um} {
      incr far
      foreach box $macro_boxes {
        if {[gap [list $x $y $x $y] $box] == 0.0} {
          incr far_over_macros
          break
        }
      }
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_point [format "%.0f %.0f" $x $y]
    }
  }
}
set worst_text [expr {$worst == Inf ? "none within $reach_um um" : [format "%.1f um" $worst]}]
verdict "spare reach" [expr {[llength $sizes] > 0 && $far == 0}] \
  [format "%d groups of %s cells, %d of %d grid points beyond %.0f um (%d over macros), worst %s at %s" \
    [llength $sizes] [expr {[llength $sizes] ? "[lindex $sizes 0] to [lindex $sizes end]" : 0}] \
    $far $points $reach_um $far_over_macros $worst_text $worst_point]

# decap against the standard cells, without fill, decap, tap and spare cells
set decap_share [expr {$cell_area > 0 ? 100.0 * $decap_area / $cell_area : 0.0}]
verdict "decap share" [expr {$decap_share >= 5.0}] \
  [format "%.2f %% (decap %.0f um2, cells %.0f um2, at least 5 %%)" $decap_share $decap_area $cell_area]

puts "$passed passed, $failed failed"
if {$failed} {
  exit 1
}
