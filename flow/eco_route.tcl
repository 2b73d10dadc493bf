source flow/settings.tcl
source flow/route_settings.tcl
source flow/eco_settings.tcl
source flow/helpers.tcl

read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set reports $::env(FLOW_BUILD)/reports/e2_route
file mkdir $reports

set touched {}
set file [open $::env(FLOW_BUILD)/touched_nets.txt]
while {[gets $file name] >= 0} {
  dict set touched $name 1
}
close $file

# Every other net is held as special wiring of its own shapes, because the
# router otherwise reroutes nets that the change does not need, and onto
# Metal5 as well.
set held_nets {}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[dict exists $touched [$net getName]] || [$net isSpecial] || $wire eq "NULL"} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set box [$via getBBox]
      odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  lappend held_nets $net
}
puts "nets held as special wiring: [llength $held_nets]"

set_routing_layers -signal $eco_signal_layers
detailed_route \
  -bottom_routing_layer $eco_bottom_layer \
  -top_routing_layer $eco_top_layer \
  -droute_time_limit $route_time_limit \
  -output_drc $reports/route_drc.rpt \
  -verbose 1
check_antennas -report_file $reports/antenna.rpt

# only the new wiring leaves this session
foreach net $held_nets {
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
  $net clearSpecial
}
write_def $::env(FLOW_BUILD)/e2_route_scratch.def
