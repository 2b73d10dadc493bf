source flow/settings.tcl
source flow/helpers.tcl
source scripts/spare_use.tcl

# after global placement the utilization is judged, after legalization the
# keep-outs; on the final layout the utilization is only reported, since the
# clock tree, repair buffers and port buffers have added to the cells
set stage $::env(CHECK_STAGE)
read_db $::env(CHECK_DB)
foreach lib $slow_libs {
  read_liberty $lib
}

set block [ord::get_db_block]
set failures 0

proc verdict {name pass detail} {
  global failures
  if {$pass} {
    puts [format "PASS  %-22s %s" $name $detail]
  } else {
    puts [format "FAIL  %-22s %s" $name $detail]
    incr failures
  }
}

proc box_um {box} {
  list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

# outline and utilization, cells counted without fill, decap, tap and spare cells
set core [$block getCoreArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [microns [microns [$master getArea]]]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![regexp {fill|decap|tap} [$master getName]] && ![string match spare* [$inst getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set measured [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
set utilization_text [format "%.2f %% (cells %.0f um2, macros %.0f um2, core %.1f x %.1f um)" \
  $measured $cell_area $macro_area $core_width $core_height]
if {$stage eq "global"} {
  verdict utilization [expr {$measured <= 100.0 * $utilization}] "$utilization_text, at most [expr {100.0 * $utilization}] %"
} elseif {$stage eq "final"} {
  puts "NOTE  utilization            $utilization_text, final layout"
}
lassign $core_size held_width held_height
verdict outline [expr {abs($core_width - $held_width) < 0.01 && abs($core_height - $held_height) < 0.01}] \
  [format "core %.2f x %.2f um, held at %.2f x %.2f um" $core_width $core_height $held_width $held_height]

# macros: row order from north to south, pipeline order from west to east,
# R0 in rows 1, 3 and 5 and MX in rows 2, 4 and 6
set macros [find_macros $sram_master]
set previous_low ""
foreach {row orientation wrappers} $macro_rows {
  set previous_x ""
  set row_low ""
  foreach wrapper $wrappers {
    if {$wrapper eq ""} {
      continue
    }
    if {![dict exists $macros $wrapper]} {
      verdict "macro $wrapper" 0 "not found"
      continue
    }
    set inst [dict get $macros $wrapper]
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set placed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
    set west_to_east [expr {$previous_x eq "" || $x0 > $previous_x}]
    set below [expr {$previous_low eq "" || $y1 <= $previous_low}]
    verdict "macro $wrapper" [expr {$placed && [$inst getOrient] eq $orientation && $west_to_east && $below}] \
      [format "%s at %.1f %.1f, %s" [$inst getOrient] $x0 $y0 [$inst getPlacementStatus]]
    set previous_x $x1
    set row_low $y0
    dict set row_span $wrapper [list $y0 $y1]
  }
  set previous_low $row_low
}

# keep-outs: no cell in the channels between macros of a row, nor in a halo
set keepouts {}
set macro_boxes [lmap inst [dict values $macros] { box_um [$inst getBBox] }]
foreach a $macro_boxes {
  foreach b $macro_boxes {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    if {$bx0 > $ax1 && $bx0 - $ax1 <= 2 * [tcl::mathfunc::max {*}$macro_gaps] && abs($ay0 - $by0) < 1.0} {
      lappend keepouts [list $ax1 [expr {max($ay0, $by0)}] $bx0 [expr {min($ay1, $by1)}]]
    }
  }
  lappend keepouts [list [expr {$ax0 - $macro_halo + 0.01}] [expr {$ay0 - $macro_halo_y + 0.01}] \
    [expr {$ax1 + $macro_halo - 0.01}] [expr {$ay1 + $macro_halo_y - 0.01}]]
}
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  foreach keepout $keepouts {
    lassign $keepout kx0 ky0 kx1 ky1
    if {$x0 < $kx1 && $x1 > $kx0 && $y0 < $ky1 && $y1 > $ky0} {
      lappend intruders [$inst getName]
      break
    }
  }
}
if {$stage eq "legal"} {
  verdict keep-outs [expr {[llength $intruders] == 0}] \
    "[llength $intruders] cells in channels or halos [lrange $intruders 0 4]"
}

# pins by side, and the bus pins beside the bands they serve
set die [$block getDieArea]
set band_a [list [lindex [dict get $row_span sb1] 1] [lindex [dict get $row_span sb0] 0]]
set channel_p [list [lindex [dict get $row_span sb2] 1] [lindex [dict get $row_span sb1] 0]]
set band_b [list [lindex [dict get $row_span sb3] 1] [lindex [dict get $row_span sb2] 0]]
set band_c [list [lindex [dict get $row_span fb2] 1] [lindex [dict get $row_span fb0] 0]]
set misplaced {}
set layer_faults {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$bterm getBPins]] == 0} {
    lappend misplaced "$name:none"
    continue
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  lassign [box_um $box] x0 y0 x1 y1
  set layer [[$box getTechLayer] getName]
  if {[[$box getTechLayer] getRoutingLevel] > [[[ord::get_db_tech] findLayer Metal5] getRoutingLevel]} {
    lappend layer_faults "$name:$layer"
  }
  set y [expr {($y0 + $y1) / 2}]
  if {$x0 <= [microns [$die xMin]] + 0.01} {
    set side west
  } elseif {$x1 >= [microns [$die xMax]] - 0.01} {
    set side east
  } elseif {$y1 >= [microns [$die yMax]] - 0.01} {
    set side north
  } else {
    set side south
  }
  set within ""
  if {[regexp {^fft_data\[(\d+)\]$} $name -> bit]} {
    set expected west
    set within [expr {$bit < 64 ? $band_a : $band_b}]
  } elseif {[string match fft_* $name]} {
    set expected west
    set within $band_a
  } elseif {[string match pass_in* $name]} {
    set expected west
    set within $channel_p
  } elseif {[string match pass_out* $name]} {
    set expected east
    set within $channel_p
  } elseif {[string match det_* $name]} {
    set expected east
    set within $band_c
  } elseif {[string match h* $name] && $name ni {hclk hresetn}} {
    set expected north
  } else {
    set expected south
  }
  if {$side ne $expected || ($within ne "" && ($y < [lindex $within 0] || $y > [lindex $within 1]))} {
    lappend misplaced "$name:$side"
  }
}
verdict "pin sides" [expr {[llength $misplaced] == 0}] "[llength $misplaced] misplaced [lrange $misplaced 0 5]"

# routing layers of the flow and of the pins
set top_signal [lindex [split $signal_layers -] end]
set top_level [[[ord::get_db_tech] findLayer $top_signal] getRoutingLevel]
verdict "routing layers" [expr {$top_level <= [[[ord::get_db_tech] findLayer Metal5] getRoutingLevel] && [llength $layer_faults] == 0}] \
  "signals on $signal_layers, pins above Metal5: [llength $layer_faults]"

# scan chains, traced from each scan_in port through buffers to its scan_out port
# buffers, inverters and delay cells that repair puts on the chain: one input and one output
proc repeater_output {inst} {
  set inputs 0
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
    } elseif {[$iterm isOutputSignal]} {
      lappend outputs $iterm
    }
  }
  if {$inputs != 1 || [llength $outputs] != 1} {
    return ""
  }
  return [lindex $outputs 0]
}

# scan inputs and scan output ports behind a net; an odd number of inverters
# on the way is a fault of its own
proc scan_loads {net} {
  set loads {}
  set ports {}
  set inverted 0
  set pending [list $net 0]
  while {[llength $pending]} {
    set pending [lassign $pending net parity]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend ports [$bterm getName]
        incr inverted $parity
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend loads $inst
        incr inverted $parity
      } elseif {[$iterm isInputSignal] && [repeater_output $inst] ne ""} {
        set output [repeater_output $inst]
        if {[$output getNet] ne "NULL"} {
          set flip [string match *inv* [[$inst getMaster] getName]]
          lappend pending [$output getNet] [expr {$parity ^ $flip}]
        }
      }
    }
  }
  list $loads $ports $inverted
}

set scan_cell [[ord::get_db] findMaster $scan_master]
set all_flops {}
set other_flops {}
# spare flops belong to no chain until a change puts them to use
foreach inst [$block getInsts] {
  if {[string match spare* [$inst getName]] && ![spare_in_use $inst]} {
    continue
  }
  if {[$inst getMaster] eq $scan_cell} {
    dict set all_flops [$inst getName] 1
  } elseif {[is_flop [$inst getMaster]]} {
    lappend other_flops [$inst getName]
  }
}
verdict "scan flops" [expr {[llength $other_flops] == 0}] \
  "[dict size $all_flops] of $scan_master, [llength $other_flops] other flops [lrange $other_flops 0 3]"
set in_chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set expected [expr {$chain < $scan_chains - 1 ? "clk" : "hclk"}]
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
  set length 0
  set domains {}
  set fault ""
  set last ""
  while {$fault eq ""} {
    if {$net eq "NULL"} {
      set fault "broken after $length flops"
      break
    }
    lassign [scan_loads $net] loads ports inverted
    if {$inverted} {
      set fault "inverted after $length flops"
      break
    }
    if {[llength $loads] == 0 && "scan_out\[$chain\]" in $ports} {
      break
    }
    if {[llength $loads] != 1} {
      set fault "[llength $loads] scan loads after $length flops"
      break
    }
    set last [lindex $loads 0]
    if {[dict exists $in_chains [$last getName]]} {
      set fault "[$last getName] is in two chains"
      break
    }
    dict set in_chains [$last getName] $chain
    dict set domains [clock_root [$last findITerm CLK]] 1
    incr length
    set net [[$last findITerm Q] getNet]
  }
  if {$fault eq "" && $last ne "" && [is_first_stage $last $expected]} {
    set fault "ends on the first stage of a synchronizer, [$last getName]"
  }
  set clocks [dict keys $domains]
  verdict "scan chain $chain" [expr {$fault eq "" && $length <= $scan_chain_limit && $clocks eq [list $expected]}] \
    "$length flops on $clocks $fault"
}
set unchained [expr {[dict size $all_flops] - [dict size $in_chains]}]
verdict "scan coverage" [expr {$unchained == 0}] "$unchained flops on no chain"

if {$failures} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: all passed"
