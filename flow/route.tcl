set ::clock_tree_built 1
source flow/settings.tcl
source flow/route_settings.tcl
source flow/helpers.tcl
source flow/report_stage.tcl
source flow/open_corners.tcl

set block [ord::get_db_block]
set reports $::env(FLOW_BUILD)/reports/10_route
file mkdir $reports

# guides of the global route, from the checkpoint or its guide file
set guided 0
foreach net [$block getNets] {
  if {[llength [$net getGuides]]} {
    set guided 1
    break
  }
}
if {!$guided} {
  read_guides [file rootname $::env(STAGE_IN)].guide
}

# signals on Metal2 to Metal5, reaching the cells' pins on Metal1
detailed_route \
  -bottom_routing_layer $route_bottom_layer \
  -top_routing_layer $route_top_layer \
  -droute_time_limit $route_time_limit \
  -output_drc $reports/route_drc.rpt \
  -verbose 1

check_antennas -report_file $reports/antenna.rpt
save_stage
