source flow/settings.tcl
source flow/helpers.tcl
source flow/open_design.tcl

set block [ord::get_db_block]

# supply nets of the cells and of the srams, whose array supply is the core supply
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core: rails on Metal1 joined straight to TopMetal1 straps that run north to
# south over everything
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal_width -pitch $topmetal_pitch \
  -offset [expr {$topmetal_pitch / 4}] -extend_to_boundary
# narrow rail stacks leave Metal2 to Metal4 free to cross the rails beside them
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns $rail_stack_cuts

# srams: Metal5 straps west to east across their Metal4 supply pins, up to TopMetal1
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE -halo [list $macro_halo $macro_halo_y] -starts_with POWER
add_pdn_stripe -grid sram -layer Metal5 -width $metal5_width -pitch $metal5_pitch -offset [expr {$metal5_pitch / 4}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# the Metal5 straps of neighbouring srams in a row are joined across the
# channel between them, so that each macro row carries supply west to east;
# the channels hold no rows, so no rail stack stands in their way
set metal5 [[ord::get_db_tech] findLayer Metal5]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set straps {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $metal5 && [$box getDX] > [$box getDY]} {
        dict lappend straps [list [$box yMin] [$box yMax]] [list [$box xMin] [$box xMax]]
      }
    }
  }
  set bridge [odb::dbSWire_create $net ROUTED]
  dict for {span pieces} $straps {
    lassign $span low high
    set pieces [lsort -integer -index 0 $pieces]
    foreach left [lrange $pieces 0 end-1] right [lrange $pieces 1 end] {
      set gap [expr {[lindex $right 0] - [lindex $left 1]}]
      if {$gap > 0 && $gap < [dbu [expr {2 * [tcl::mathfunc::max {*}$macro_gaps]}]]} {
        odb::dbSBox_create $bridge $metal5 [lindex $left 1] $low [lindex $right 0] $high STRIPE
      }
    }
  }
}

set metal1 [[ord::get_db_tech] findLayer Metal1]

# the rows in the column channels hold no cells, and the stacks from their
# rails up to TopMetal1 would stand too close to the Metal5 bridges of the
# other net, so rails and stacks inside the channels are taken out, with the
# patches that the grid generator put on the stacks
set channels {}
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] == 0} {
    lappend channels [$blockage getBBox]
  }
}
foreach net_name {VDD VSS} {
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {!([$box isVia] || [$box getTechLayer] eq $metal1 || [$box getWireShapeType] eq "DRCFILL")} {
        continue
      }
      foreach channel $channels {
        if {[$box xMin] >= [$channel xMin] && [$box xMax] <= [$channel xMax] &&
            [$box yMin] >= [$channel yMin] && [$box yMax] <= [$channel yMax]} {
          odb::dbSBox_destroy $box
          break
        }
      }
    }
  }
}

# Metal5 straps over the logic bands, each centred on a rail of its own net
# every few rows. They touch the rail stacks of their net where they cross
# the TopMetal1 straps, and clear those of the other net by half a row,
# which a strap of pdngen's core grid would not do
set macro_spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_spans [list [expr {[$box yMin] - [dbu $macro_halo]}] [expr {[$box yMax] + [dbu $macro_halo]}]]
  }
}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set rails {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $metal1 || [$box getDX] < [$box getDY]} {
        continue
      }
      set low [expr {([$box yMin] + [$box yMax]) / 2 - [dbu [expr {$band_strap_width / 2}]]}]
      set high [expr {$low + [dbu $band_strap_width]}]
      set clear 1
      foreach span $macro_spans {
        if {$low < [lindex $span 1] && $high > [lindex $span 0]} {
          set clear 0
        }
      }
      if {$clear} {
        dict lappend rails [list $low $high] [list [$box xMin] [$box xMax]]
      }
    }
  }
  # straps are chosen by the rail's place on the row grid, those of VSS half
  # a pitch of straps from those of VDD; a strap is wider than a row, so
  # straps of the two nets on neighbouring rails would overlap
  set strap [odb::dbSWire_create $net ROUTED]
  set phase [expr {$net_name eq "VDD" ? 0 : $band_strap_rails / 2}]
  set core_low [[$block getCoreArea] yMin]
  foreach span [dict keys $rails] {
    set rail [expr {round((([lindex $span 0] + [lindex $span 1]) / 2.0 - $core_low) / [dbu $row_height])}]
    if {($rail / 2) % $band_strap_rails == $phase} {
      foreach piece [dict get $rails $span] {
        odb::dbSBox_create $strap $metal5 [lindex $piece 0] [lindex $span 0] [lindex $piece 1] [lindex $span 1] STRIPE
      }
    }
  }
}

# block supply pins: the ends of the TopMetal1 straps nearest W/6, W/2 and 5W/6,
# on the north edge and on the south edge
set die [$block getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set top_layer [[ord::get_db_tech] findLayer TopMetal1]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set straps {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $top_layer && [$box getDY] > [$box getDX]} {
        lappend straps $box
      }
    }
  }
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  $bterm setSpecial

  # the grid generator pins every strap end that reaches the edge: keep only the six feed points
  foreach pin [$bterm getBPins] {
    odb::dbBPin_destroy $pin
  }
  foreach share {1 3 5} {
    set target [dbu [expr {$die_width * $share / 6.0}]]
    set nearest ""
    foreach box $straps {
      set distance [expr {abs([$box xMin] + [$box xMax] - 2 * $target)}]
      if {$nearest eq "" || $distance < $best} {
        set nearest $box
        set best $distance
      }
    }
    foreach {low high} [list [$die yMin] [expr {[$die yMin] + [dbu $supply_pin_length]}] \
                             [expr {[$die yMax] - [dbu $supply_pin_length]}] [$die yMax]] {
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $top_layer [$nearest xMin] $low [$nearest xMax] $high
      $pin setPlacementStatus FIRM
    }
  }
}

# every supply pin is on its net, and the grid reaches each macro
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $floating]} {
  error "supply pins on no net: [lrange $floating 0 20]"
}
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $::env(STAGE_OUT)
