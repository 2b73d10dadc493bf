set ::clock_tree_built 1
source flow/settings.tcl
source flow/route_settings.tcl
source flow/helpers.tcl
source flow/report_stage.tcl
source flow/open_corners.tcl

set block [ord::get_db_block]
set reports $::env(FLOW_BUILD)/reports/12_finish
file mkdir $reports

# fill cells only: the decap went in before routing
filler_placement $fill_cells
global_connect
check_placement

# router's rules, antennas and wiring on the final layout
detailed_route -check_only -output_drc $reports/route_drc.rpt -verbose 1
check_antennas -report_file $reports/antenna.rpt
check_wiring

# the database and DEF go out before extraction, which drops the router's
# patches; the final folder holds what sign-off reads
save_stage
write_verilog [file rootname $::env(STAGE_OUT)].v
set final $::env(FLOW_BUILD)/final
file mkdir $final
write_db $final/$top.odb
write_def $final/$top.def
write_verilog $final/$top.v

# timing on extracted wires at both corners
extract_corners 12_finish
report_stage 12_finish
report_clock_latency -digits 3 > $reports/clock_latency.rpt
report_clock_skew -digits 3 >> $reports/clock_latency.rpt
report_clock_skew -hold -digits 3 >> $reports/clock_latency.rpt
