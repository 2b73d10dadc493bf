set ::clock_tree_built 1
source flow/settings.tcl
source flow/route_settings.tcl
source flow/helpers.tcl
source flow/report_stage.tcl
source flow/open_corners.tcl

set reports $::env(FLOW_BUILD)/reports/11_eco
file mkdir $reports

# setup and hold on extracted wires, then the changed nets routed again;
# a second round takes up what the new wires cost
extract_corners 11_eco_before
report_stage 11_eco_before

# the clock branches brought to the latest once more on the extracted wires,
# since routing moves a branch by up to 0.1 ns from its global routes
set clock_estimate extracted
set clock_round_begin {global_route -start_incremental}
set clock_round_end {
  detailed_placement
  check_placement
  global_route -end_incremental
  detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -droute_time_limit $route_time_limit -verbose 1
  extract_corners 11_eco_clock
}
source flow/clock_balance.tcl
balance_routed [clock_branch_roots]
report_stage 11_eco_clock
set compare_pins [get_pins -quiet $eco_compare_clock_pins]
if {[llength $compare_pins] != 16} {
  error "[llength $compare_pins] mbist compare registers found, 16 expected"
}
for {set round 1} {$round <= $eco_rounds} {incr round} {
  global_route -start_incremental
  repair_design -slew_margin $eco_limit_margin -cap_margin $eco_limit_margin
  set_clock_uncertainty -setup $eco_compare_uncertainty $compare_pins
  repair_timing -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin
  # the first round gives the slack beyond the margins back for power
  if {$round == 1} {
    repair_timing -recover_power 100 -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin
  }
  unset_clock_uncertainty -setup $compare_pins
  detailed_placement
  check_placement
  global_route -end_incremental
  detailed_route \
    -bottom_routing_layer $route_bottom_layer \
    -top_routing_layer $route_top_layer \
    -droute_time_limit $route_time_limit \
    -verbose 1
  extract_corners 11_eco_round_$round
  report_stage 11_eco_round_$round
}

detailed_route -check_only -output_drc $reports/route_drc.rpt -verbose 1
check_antennas -report_file $reports/antenna.rpt
save_stage

extract_corners 11_eco
report_stage 11_eco
