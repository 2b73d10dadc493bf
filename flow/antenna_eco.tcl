set ::clock_tree_built 1
source flow/settings.tcl
source flow/route_settings.tcl
source flow/helpers.tcl
source flow/report_stage.tcl
source flow/open_corners.tcl

set block [ord::get_db_block]
set reports $::env(FLOW_BUILD)/reports/11_antenna
file mkdir $reports

# the router's antenna check leaves out a wire on Metal2 that joins a macro
# pin (release 2.3: 108 against sign-off's 202 on sb0's A_ADDR[2], limit
# 200), so the nets come from sign-off's own reading of the routed layout
set nets {}
set file [open $::env(ANTENNA_NETS)]
foreach line [split [read -nonewline $file] \n] {
  if {[llength $line] == 2} {
    lappend nets $line
  } elseif {[string trim $line] ne ""} {
    error "unparsed antenna net line: $line"
  }
}
close $file
puts "antenna nets to repair: [llength $nets]"

# a diode beside each gate pin, every other cell held in place
if {[llength $nets]} {
  set diode [[ord::get_db] findMaster $diode_cell]
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  global_route -start_incremental
  set count 0
  foreach entry $nets {
    lassign $entry net_name pin_name
    set net [$block findNet $net_name]
    set iterm [$block findITerm $pin_name]
    if {$net eq "NULL" || $iterm eq "NULL"} {
      error "antenna net $net_name or pin $pin_name not found"
    }
    set box [$iterm getBBox]
    set inst [odb::dbInst_create $block $diode antenna_eco_$count]
    $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    puts "antenna diode antenna_eco_$count on $net_name at $pin_name"
    incr count
  }
  detailed_placement
  check_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  global_connect
  global_route -end_incremental
  detailed_route \
    -bottom_routing_layer $route_bottom_layer \
    -top_routing_layer $route_top_layer \
    -droute_time_limit $route_time_limit \
    -verbose 1
}

detailed_route -check_only -output_drc $reports/route_drc.rpt -verbose 1
check_antennas -report_file $reports/antenna.rpt
save_stage

extract_corners 11_antenna
report_stage 11_antenna
