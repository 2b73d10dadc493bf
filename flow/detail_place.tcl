source flow/settings.tcl
source flow/helpers.tcl
source flow/open_design.tcl

set reports $::env(FLOW_BUILD)/reports
file mkdir $reports

# slew, capacitance and fanout first, the scan enable's tree among them
estimate_parasitics -placement
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI
repair_design
detailed_placement

# setup at the slow corner, with the derates and uncertainty of the constraints
estimate_parasitics -placement
repair_timing -setup
# the slack left over goes back into smaller cells, for power
repair_timing -recover_power 100
detailed_placement
check_placement

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format end > $reports/setup_ends.rpt
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 3 > $reports/setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -format end > $reports/hold_ends.rpt
report_logic_depth_histogram > $reports/logic_depth.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_design_area > $reports/area.rpt
with_output_to_variable summary {
  report_worst_slack -max -digits 3
  report_tns -digits 3
  report_worst_slack -min -digits 3
}
puts $summary
set summary_file [open $reports/summary.rpt w]
puts $summary_file $summary
close $summary_file

write_db $::env(STAGE_OUT)
write_def [file rootname $::env(STAGE_OUT)].def
write_verilog [file rootname $::env(STAGE_OUT)].v
