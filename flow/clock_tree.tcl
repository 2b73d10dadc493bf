# the core clock's trunk and taps, placed from the macro columns and logic
# bands; the tree builder then builds the leaf levels below the taps and the
# clock gates, and the branches are balanced by delay at their roots

set db [ord::get_db]
set block [ord::get_db_block]

# macro columns, macro rows and the logic bands between them
set columns {}
set rows {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  dict set columns [microns [$box xMin]] [microns [$box xMax]]
  dict set rows [microns [$box yMin]] [microns [$box yMax]]
}
set column_edges [lsort -real -index 0 -stride 2 $columns]
set row_edges [lsort -real -index 0 -stride 2 $rows]
if {[dict size $columns] != 3} {
  error "expected three macro columns, found [dict size $columns]"
}

# the trunk runs up the two gaps between the columns
set gap_x {}
foreach {left right} [lrange $column_edges 1 end-1] {
  lappend gap_x [expr {($left + $right) / 2.0}]
}
lassign [lrange $column_edges 2 3] centre_left centre_right
set centre_x [expr {($centre_left + $centre_right) / 2.0}]

# logic bands: the spaces between macro rows at least clock_band_height tall
set die [$block getDieArea]
set bands {}
set floor 0.0
foreach {low high} [concat $row_edges [list [microns [$die yMax]] [microns [$die yMax]]]] {
  if {$low - $floor >= $clock_band_height} {
    lappend bands [expr {($floor + $low) / 2.0}]
  }
  set floor [expr {max($floor, $high)}]
}
puts "clock trunk: gaps at [join [lmap x $gap_x {format %.1f $x}] {, }] um, bands at [join [lmap y $bands {format %.1f $y}] {, }] um"
if {[llength $gap_x] != 2 || [llength $bands] < 2} {
  error "the floorplan gives no gaps or bands for the clock trunk"
}

# each clock gate stands at the centre of its own registers
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate_cell} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  puts [format "clock gate %s moved by %.0f um to the centre of its %d registers" [$inst getName] \
    [microns [expr {abs($x - [lindex [$inst getLocation] 0]) + abs($y - [lindex [$inst getLocation] 1])}]] [llength $xs]]
  $inst setLocation $x $y
}

proc clock_cell {name master x y} {
  global db block
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# root at the pin, in the south band
set clock_port [$block findBTerm clk]
set port_net [$clock_port getNet]
set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
set pin_x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set south_y [expr {[lindex $row_edges 0] / 2.0}]

set sinks {}
foreach iterm [$port_net getITerms] {
  lappend sinks $iterm
}

set root [clock_cell clock_root $clock_root_cell $pin_x $south_y]
[$root findITerm A] connect $port_net
set root_net [clock_net clock_root_net]
[$root findITerm X] connect $root_net

# one spine a gap, driven from its foot
set trunk_nets [list $root_net]
foreach x $gap_x side {west east} {
  set foot [clock_cell clock_spine_$side $clock_trunk_cell $x $south_y]
  [$foot findITerm A] connect $root_net
  set spine [clock_net clock_spine_${side}_net]
  [$foot findITerm X] connect $spine
  lappend trunk_nets $spine
  dict set spines $side $spine
  dict set spine_x $side $x
}

set band_names [lrange {C B A D E} 0 [expr {[llength $bands] - 1}]]
proc band_side {x y} {
  global band_names bands centre_x
  set best ""
  foreach band $band_names band_y $bands {
    if {$best eq "" || abs($y - $band_y) < $distance} {
      set best $band
      set distance [expr {abs($y - $band_y)}]
    }
  }
  list $best [expr {$x < $centre_x ? "west" : "east"}]
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  if {![[[$iterm getInst] getMaster] isBlock]} {
    set box [[$iterm getInst] getBBox]
  }
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# registers go to the tap of their band and side; a macro's clock pins and
# the gates of its capture registers to a buffer beside the macro; other
# clock gates to their band's feeders on the spine
set registers {}
set early {}
set macro_loads {}
foreach iterm $sinks {
  set inst [$iterm getInst]
  lassign [pin_centre $iterm] x y
  if {[[$inst getMaster] isBlock]} {
    regsub {[./]macro$} [$inst getName] {} wrapper
    dict lappend macro_loads $wrapper $iterm
  } elseif {[[$inst getMaster] getName] eq $clock_gate_cell &&
            [regexp {^(\w+)[./]u_[ab]_capture_gate[./]} [$inst getName] -> wrapper]} {
    dict lappend macro_loads $wrapper $iterm
  } elseif {[[$inst getMaster] getName] eq $clock_gate_cell} {
    dict lappend early [band_side $x $y] $iterm
  } else {
    dict lappend registers [band_side $x $y] $iterm
  }
  $iterm disconnect
}

dict for {key pins} $registers {
  lassign $key band side
  set tap [clock_cell clock_tap_${band}_$side $clock_tap_cell [dict get $spine_x $side] [lindex $bands [lsearch $band_names $band]]]
  set net [clock_net clock_tap_${band}_${side}_net]
  [$tap findITerm X] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  dict lappend early $key [$tap findITerm A]
  dict set taps $band $side $net
  puts "clock tap $band $side: [llength $pins] registers"
}

# the macro's buffer stands at the centre of its clock pins
dict for {wrapper pins} $macro_loads {
  set xs {}
  set ys {}
  foreach iterm $pins {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lassign [pin_centre $iterm] x y
      lappend xs $x
      lappend ys $y
    }
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set buffer [clock_cell clock_macro_$wrapper $clock_macro_cell $x $y]
  set net [clock_net clock_macro_${wrapper}_net]
  [$buffer findITerm X] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  dict lappend early [band_side $x $y] [$buffer findITerm A]
}

# feeders at the gap's mouth in each band, at most a fanout's worth of loads each
set feeders 0
dict for {key pins} $early {
  lassign $key band side
  set y [lindex $bands [lsearch $band_names $band]]
  for {set first 0} {$first < [llength $pins]} {incr first $clock_feeder_fanout} {
    set feeder [clock_cell clock_feeder_${band}_${side}_$first $clock_feeder_cell [dict get $spine_x $side] $y]
    [$feeder findITerm A] connect [dict get $spines $side]
    set net [clock_net clock_feeder_${band}_${side}_${first}_net]
    [$feeder findITerm X] connect $net
    lappend trunk_nets $net
    foreach iterm [lrange $pins $first [expr {$first + $clock_feeder_fanout - 1}]] {
      $iterm connect $net
    }
    incr feeders
  }
}
foreach side {west east} {
  set loads [llength [[dict get $spines $side] getITerms]]
  puts "clock spine $side: [expr {$loads - 1}] feeders"
}
puts "clock trunk: $feeders feeders, [dict size $macro_loads] macro buffers"

# trunk nets get the wide rule
create_ndr -name clock_trunk -spacing $clock_trunk_spacing -width $clock_trunk_width
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
global_connect
detailed_placement
foreach net $trunk_nets {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      [$iterm getInst] setPlacementStatus FIRM
    }
  }
}

# registers below a clock cell, through the buffers of its tree
proc branch_registers {inst} {
  set found {}
  if {[is_flop [$inst getMaster]]} {
    return [list [get_pins [$inst getName]/CLK]]
  }
  if {[string match clock_macro_* [$inst getName]]} {
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
        lappend found [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
    return $found
  }
  foreach output {X Y GCLK} {
    if {[$inst findITerm $output] ne "NULL"} {
      break
    }
  }
  foreach iterm [[[$inst findITerm $output] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    set master [$load getMaster]
    if {[$master isBlock] || [string match clock_macro_* [$load getName]]} {
      continue
    }
    if {[is_flop $master]} {
      lappend found [get_pins [$load getName]/CLK]
    } elseif {[$master getName] ne $::clock_gate_cell} {
      lappend found {*}[branch_registers $load]
    }
  }
  return $found
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  expr {$sum / [llength $pins]}
}

# branch roots whose registers' mean arrival at the slow corner lies below
# the aim get delay in front of them, a cell a round. The aim is the latest
# branch before any delay, since chasing a later one would only raise the
# whole tree. Macro buffers go first and aim at the sram lead, because the
# capture gates of their wrappers stand behind them
proc branch_means {roots} {
  estimate_parasitics -placement
  set means {}
  foreach root $roots {
    set pins [branch_registers $root]
    if {[llength $pins]} {
      dict set means $root [mean_arrival $pins]
    }
  }
  return $means
}

# a branch aimed off the latest; an early one raises the aim of the others
proc branch_lag {root} {
  set lag 0.0
  foreach {pattern offset} $::clock_branch_lag {
    if {[string match $pattern [$root getName]]} {
      set lag $offset
    }
  }
  return $lag
}

proc is_macro_buffer {root} {
  string match clock_macro_* [$root getName]
}

proc balance_branches {roots} {
  global clock_balance_tolerance clock_balance_rounds clock_delay_cells sram_clock_lead
  set registers {}
  dict for {root mean} [branch_means $roots] {
    if {![is_macro_buffer $root]} {
      lappend registers [expr {$mean - [branch_lag $root]}]
    }
  }
  set aim [tcl::mathfunc::max {*}$registers]
  set macros [lmap root $roots { expr {[is_macro_buffer $root] ? $root : [continue]} }]
  set others [lmap root $roots { expr {[is_macro_buffer $root] ? [continue] : $root} }]
  set added 0
  # a last pass aims at the latest branch as the delay cells left it, since
  # they load the spines and draw the whole tree a little later
  foreach {group target} [list $macros [expr {$aim - $sram_clock_lead}] $others $aim $others latest] {
    if {$target eq "latest"} {
      set target [tcl::mathfunc::max {*}[lmap {root mean} [branch_means $group] { expr {$mean - [branch_lag $root]} }]]
    }
    for {set round 1} {$round <= $clock_balance_rounds} {incr round} {
      set early 0
      dict for {root mean} [branch_means $group] {
        set deficit [expr {$target - $mean + [branch_lag $root]}]
        if {$deficit <= $clock_balance_tolerance} {
          continue
        }
        foreach {least cell} $clock_delay_cells {
          if {$deficit >= $least} {
            break
          }
        }
        set input [expr {[$root findITerm A] ne "NULL" ? "A" : "CLK"}]
        insert_buffer -buffer_cell $cell -load_pins [get_pins [$root getName]/$input] \
          -buffer_name clock_delay -net_name clock_delay_net
        incr early
        incr added
      }
      puts [format "clock balance round %d: aim %.3f ns, %d branches delayed" $round $target $early]
      if {$early == 0} {
        break
      }
    }
  }
  detailed_placement
  dict for {root mean} [branch_means $roots] {
    puts [format "clock branch %s: %d pins, mean %.3f ns" [$root getName] [llength [branch_registers $root]] $mean]
  }
  return $added
}
