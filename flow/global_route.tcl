set ::clock_tree_built 1
source flow/settings.tcl
source flow/route_settings.tcl
source flow/helpers.tcl
source flow/report_stage.tcl
source flow/open_corners.tcl

set block [ord::get_db_block]
set reports $::env(FLOW_BUILD)/reports/9_global_route
file mkdir $reports

set all_blockages {}
foreach blockage [$block getBlockages] {
  lappend all_blockages [$blockage getBBox]
}

# decap before routing: the free sites are filled, and then thinned evenly
# to the share
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + [microns [microns [$master getArea]]]}]
  }
}
# fill cells close the gaps too narrow for a decap, and leave again, as do
# the decaps in the channels, whose blockages the placement check holds them to
filler_placement -prefix DECAP_ [concat $decap_cells sg13g2_fill_2 sg13g2_fill_1]
set decaps {}
set decap_area 0.0
foreach inst [$block getInsts] {
  if {![string match DECAP_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set blocked 0
  foreach blockage $all_blockages {
    if {[$box xMin] < [$blockage xMax] && [$box xMax] > [$blockage xMin] && [$box yMin] < [$blockage yMax] && [$box yMax] > [$blockage yMin]} {
      set blocked 1
      break
    }
  }
  if {$blocked || [[$inst getMaster] getName] ni $decap_cells} {
    odb::dbInst_destroy $inst
  } else {
    lappend decaps $inst
    set decap_area [expr {$decap_area + [microns [microns [[$inst getMaster] getArea]]]}]
  }
}
set keep [expr {$decap_share * $cell_area / $decap_area}]
if {$keep < 1.0} {
  set credit 0.0
  set kept_area 0.0
  foreach inst $decaps {
    set credit [expr {$credit + $keep}]
    if {$credit >= 1.0} {
      set credit [expr {$credit - 1.0}]
      set kept_area [expr {$kept_area + [microns [microns [[$inst getMaster] getArea]]]}]
    } else {
      odb::dbInst_destroy $inst
    }
  }
  set decap_area $kept_area
}
puts [format "decap: %.0f um2, %.2f %% of the cell area of %.0f um2" $decap_area [expr {100.0 * $decap_area / $cell_area}] $cell_area]
if {$decap_area < 0.05 * $cell_area} {
  error "decap covers less than 5% of the cell area"
}

global_connect
check_placement

# capacity kept back on each layer; crowding Metal2 slows the router most
dict for {layer share} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
global_route -congestion_report_file $reports/congestion.rpt -verbose

estimate_parasitics -global_routing
report_stage 9_global_route_first

# the clock branches balanced again on the global routes, which take wires
# round the macros that the placement estimate does not see (a capture
# gate's registers 0.25 ns earlier than on the placement)
set clock_estimate global_routing
set clock_balance_passes {macros others}
set clock_balance_trim 1
set clock_round_begin {global_route -start_incremental}
set clock_round_end {detailed_placement; global_route -end_incremental}
source flow/clock_balance.tcl
puts "clock balance on the global routes: [balance_branches [clock_branch_roots]] delay cells"

# repair on the global routes, the changed nets routed again
global_route -start_incremental
repair_design
# setup and hold in one call, since hold cells on the reset tree would
# otherwise cost the reset's bound what setup repair had won
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
check_placement
global_route -end_incremental

# antennas by the technology's rules, with diodes or bridges on the global routes
repair_antennas $diode_cell -ratio_margin $antenna_margin
check_placement

estimate_parasitics -global_routing
report_stage 9_global_route
write_guides [file rootname $::env(STAGE_OUT)].guide
save_stage
