set ::clock_tree_built 1
source flow/settings.tcl
source flow/route_settings.tcl
source flow/eco_settings.tcl
source flow/helpers.tcl
source flow/report_stage.tcl
source flow/open_corners.tcl

set block [ord::get_db_block]
set reports $::env(FLOW_BUILD)/reports/e3_finish
file mkdir $reports

# router's rules, antennas and wiring on the changed layout
check_placement
detailed_route -check_only -output_drc $reports/route_drc.rpt -verbose 1
check_antennas -report_file $reports/antenna.rpt
check_wiring

save_stage
write_verilog [file rootname $::env(STAGE_OUT)].v
set final $::env(FLOW_BUILD)/final
file mkdir $final
write_db $final/$top.odb
write_def $final/$top.def
write_verilog $final/$top.v

# timing on extracted wires at both corners, and the paths of the change
extract_corners e3_finish
report_stage e3_finish
if {[regexp {VIOLATED} [read [open $reports/electrical.rpt]]]} {
  error "slew, capacitance or fanout over its limit, see $reports/electrical.rpt"
}
set new_nets {}
set file [open $::env(FLOW_BUILD)/touched_nets.txt]
while {[gets $file name] >= 0} {
  if {![string match spare_*_low_* $name]} {
    lappend new_nets $name
  }
}
close $file
foreach corner {slow fast} {
  foreach side {max min} {
    set file [open $reports/eco_paths_${side}_$corner.rpt w]
    foreach name $new_nets {
      with_output_to_variable text {
        report_checks -path_delay $side -scenes $corner -through [get_nets $name] -format end -digits 3
      }
      puts $file "net $name\n$text"
    }
    close $file
  }
}
