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

# logic bands: the spaces between macro rows at least clock_band_height
# tall; the narrower spaces are channels, named as the floorplan names them
set die [$block getDieArea]
set space_names [lreverse [lmap name $band_order { expr {[string match row* $name] ? [continue] : $name} }]]
set bands {}
set band_names {}
set channels {}
set floor 0.0
foreach {low high} [concat $row_edges [list [microns [$die yMax]] [microns [$die yMax]]]] {
  if {$low > $floor} {
    set name [lindex $space_names [expr {[llength $bands] + [dict size $channels]}]]
    if {$low - $floor >= $clock_band_height} {
      lappend bands [expr {($floor + $low) / 2.0}]
      lappend band_names $name
    } else {
      dict set channels $name [list $floor $low]
    }
  }
  set floor [expr {max($floor, $high)}]
}
puts "clock trunk: gaps at [join [lmap x $gap_x {format %.1f $x}] {, }] um, bands [join [lmap name $band_names y $bands {format "%s at %.1f" $name $y}] {, }] um, channels [dict keys $channels]"
if {[llength $gap_x] != 2 || [llength $bands] < 2 || [llength $space_names] != [llength $bands] + [dict size $channels]} {
  error "the floorplan gives no gaps or bands for the clock trunk"
}
set level_y {}
foreach name $band_names y $bands {
  dict set level_y $name $y
}
dict for {name span} $channels {
  dict set level_y $name [expr {([lindex $span 0] + [lindex $span 1]) / 2.0}]
}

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

# a register in a channel, a spare flop, gets a tap in the channel, since a
# wire from the band's tap has to go round the macros (2.4 ns at the slow
# corner, against 2.1 ns for the latest band register)
proc register_region {x y} {
  global channels centre_x
  dict for {name span} $channels {
    lassign $span low high
    if {$y >= $low && $y < $high} {
      return [list $name [expr {$x < $centre_x ? "west" : "east"}]]
    }
  }
  band_side $x $y
}

# a gate whose registers lie in several tap regions (band and side) gets a
# copy in each region that holds enough of them, with the same enable and test
# enable, so that each copy's tree stays as compact as a tap's; registers of
# the other regions go to the nearest copy. One tree per gate spread its
# leaves over 0.4 ns once routed
proc register_clusters {gate} {
  set clusters {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      dict lappend clusters [band_side [microns $x] [microns $y]] $iterm
    }
  }
  return $clusters
}

proc cluster_centre {iterms} {
  set xs [lmap iterm $iterms { lindex [[$iterm getInst] getLocation] 0 }]
  set ys [lmap iterm $iterms { lindex [[$iterm getInst] getLocation] 1 }]
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

# the nets of the scan_en tree, each with its polarity, so that a copy takes
# its test enable from a net beside it; the original's net would otherwise run
# across the die and slow every other pin on it
proc scan_enable_nets {net inverted} {
  set found [list $net $inverted]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      lappend found {*}[scan_enable_nets [[$inst findITerm X] getNet] $inverted]
    } elseif {[string match sg13g2_inv_* $master]} {
      lappend found {*}[scan_enable_nets [[$inst findITerm Y] getNet] [expr {!$inverted}]]
    }
  }
  return $found
}
set scan_enable_nets [scan_enable_nets [[$block findBTerm scan_en] getNet] 0]

proc nearest_scan_enable {gate x y} {
  global scan_enable_nets
  set own [[$gate findITerm SCE] getNet]
  set polarity [dict get $scan_enable_nets $own]
  set nearest $own
  set best ""
  dict for {net inverted} $scan_enable_nets {
    if {$inverted != $polarity} {
      continue
    }
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] load_x load_y
      set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
      if {$best eq "" || $distance < $best} {
        set nearest $net
        set best $distance
      }
    }
  }
  return $nearest
}

set split_gates 0
foreach gate [$block getInsts] {
  if {[[$gate getMaster] getName] ne $clock_gate_cell || [regexp {_capture_gate[./]} [$gate getName]]} {
    continue
  }
  set kept {}
  set small {}
  set clusters [register_clusters $gate]
  dict for {key iterms} $clusters {
    if {[llength $iterms] >= $clock_split_least} {
      dict set kept $key $iterms
    } else {
      dict set small $key $iterms
    }
  }
  # a small cluster far from every large one gets a copy of its own: the tree
  # builder reached three such registers of the lane control's load_words
  # gate, 630 um from the rest, through a branch of their own that came 0.13
  # to 0.18 ns after the gate's other leaves (design review C17)
  set strays {}
  set far_copies 0
  dict for {key iterms} $small {
    lassign [cluster_centre $iterms] x y
    set nearest ""
    dict for {other others} $kept {
      lassign [cluster_centre $others] cx cy
      set distance [microns [expr {abs($x - $cx) + abs($y - $cy)}]]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest ne "" && $nearest > $clock_split_reach} {
      dict set kept $key $iterms
      incr far_copies
      puts [format "clock gate %s: %d registers in band %s %s lie %.0f um from its nearest large cluster" \
        [$gate getName] [llength $iterms] {*}$key $nearest]
    } else {
      lappend strays {*}$iterms
    }
  }
  if {[dict size $kept] < 2} {
    continue
  }
  foreach iterm $strays {
    lassign [[$iterm getInst] getLocation] x y
    set nearest ""
    dict for {key iterms} $kept {
      lassign [cluster_centre $iterms] cx cy
      set distance [expr {abs($x - $cx) + abs($y - $cy)}]
      if {$nearest eq "" || $distance < $best} {
        set nearest $key
        set best $distance
      }
    }
    dict lappend kept $nearest $iterm
  }

  # the largest region keeps the gate
  set order [lsort -integer -decreasing -stride 2 -index 1 [concat {*}[lmap {key iterms} $kept { list $key [llength $iterms] }]]]
  foreach {key count} [lrange $order 2 end] {
    lassign $key band side
    set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_${band}_$side"]
    foreach pin {CLK GATE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    [$copy findITerm SCE] connect [nearest_scan_enable $gate {*}[cluster_centre [dict get $kept $key]]]
    set net [odb::dbNet_create $block "[$gate getName]_${band}_${side}_net"]
    [$copy findITerm GCLK] connect $net
    foreach iterm [dict get $kept $key] {
      $iterm disconnect
      $iterm connect $net
    }
    $copy setLocation {*}[cluster_centre [dict get $kept $key]]
    $copy setPlacementStatus PLACED
    puts "clock gate [$gate getName] split: $count registers in band $band $side"
  }
  lassign [lindex $order 0] band side
  puts "clock gate [$gate getName] keeps [lindex $order 1] registers in band $band $side"
  incr split_gates
}
puts "clock gates split: $split_gates"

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

# spines run up the gaps, each driven from its foot; a gap gets another
# spine once one carries a fanout's worth of feeders
set trunk_nets [list $root_net]
set spines {west {} east {}}
foreach x $gap_x side {west east} {
  dict set spine_x $side $x
}

proc spine_with_room {side} {
  global spines spine_x south_y root_net trunk_nets clock_trunk_cell clock_feeder_fanout
  set spine [lindex [dict get $spines $side] end]
  if {$spine ne "" && [llength [$spine getITerms]] <= $clock_feeder_fanout} {
    return $spine
  }
  set count [llength [dict get $spines $side]]
  set name clock_spine_$side[expr {$count ? "_$count" : ""}]
  set foot [clock_cell $name $clock_trunk_cell [dict get $spine_x $side] $south_y]
  [$foot findITerm A] connect $root_net
  set spine [clock_net ${name}_net]
  [$foot findITerm X] connect $spine
  lappend trunk_nets $spine
  dict lappend spines $side $spine
  return $spine
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  if {![[[$iterm getInst] getMaster] isBlock]} {
    set box [[$iterm getInst] getBBox]
  }
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# registers go to the tap of their band and side, a macro's clock pins to a
# buffer beside the macro, and the clock gates, the capture gates too, to
# their band's feeders on the spine. A capture gate behind the macro's buffer
# followed every delay that the buffer took for the lead, 0.85 to 1 ns after
# the macro pins, and no lead of 0.75 ns left it within reach of the aim
set registers {}
set early {}
set macro_loads {}
foreach iterm $sinks {
  set inst [$iterm getInst]
  lassign [pin_centre $iterm] x y
  if {[[$inst getMaster] isBlock]} {
    regsub {[./]macro$} [$inst getName] {} wrapper
    dict lappend macro_loads $wrapper $iterm
  } elseif {[[$inst getMaster] getName] eq $clock_gate_cell} {
    dict lappend early [band_side $x $y] $iterm
  } else {
    dict lappend registers [register_region $x $y] $iterm
  }
  $iterm disconnect
}

# a tap stands at the centre of its registers, so that its tree reaches no
# further than half the region; from the spine, band A's taps spread their
# registers over 0.15 ns on the global routes
dict for {key pins} $registers {
  lassign $key band side
  lassign [cluster_centre $pins] x y
  set tap [clock_cell clock_tap_${band}_$side $clock_tap_cell [microns $x] [dict get $level_y $band]]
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

# feeders at the gap's mouth in each band and channel, at most a fanout's worth of loads each
set feeders 0
foreach key [lsort -command {apply {{a b} {
    expr {[dict get $::level_y [lindex $a 0]] < [dict get $::level_y [lindex $b 0]] ? -1 : 1}}}} [dict keys $early]] {
  set pins [dict get $early $key]
  lassign $key band side
  set y [dict get $level_y $band]
  for {set first 0} {$first < [llength $pins]} {incr first $clock_feeder_fanout} {
    set feeder [clock_cell clock_feeder_${band}_${side}_$first $clock_feeder_cell [dict get $spine_x $side] $y]
    [$feeder findITerm A] connect [spine_with_room $side]
    set net [clock_net clock_feeder_${band}_${side}_${first}_net]
    [$feeder findITerm X] connect $net
    lappend trunk_nets $net
    foreach iterm [lrange $pins $first [expr {$first + $clock_feeder_fanout - 1}]] {
      $iterm connect $net
    }
    incr feeders
  }
}
dict for {side nets} $spines {
  puts "clock spines $side: [join [lmap net $nets { expr {[llength [$net getITerms]] - 1} }] {, }] feeders"
}
puts "clock trunk: $feeders feeders, [dict size $macro_loads] macro buffers"
foreach net $trunk_nets {
  if {[llength [$net getITerms]] - 1 > $clock_feeder_fanout} {
    error "clock trunk net [$net getName] drives more than $clock_feeder_fanout loads"
  }
}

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

source flow/clock_balance.tcl
