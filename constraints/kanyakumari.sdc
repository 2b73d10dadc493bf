# the flow reads this file alone, with scan_en and test_mode left free so
# that shift paths are timed and repaired too; func.sdc and shift.sdc set
# sdc_mode before sourcing it
if {![info exists sdc_mode]} {
  set sdc_mode flow
}

if {$sdc_mode eq "shift"} {
  set clk_period 40.0
  set hclk_period 40.0
} else {
  set clk_period 7.042
  set hclk_period 16.025
}

# core clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# fabric clock
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 0.4 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# modes
if {$sdc_mode eq "func"} {
  # functional mode, mbist included: scan shift and the reset bypass are off
  set_case_analysis 0 [get_ports {scan_en test_mode}]
} elseif {$sdc_mode eq "shift"} {
  # scan shift: every flop loads from its chain and every reset comes from rst_n
  set_case_analysis 1 [get_ports {scan_en test_mode}]
}

# design rules
set_max_fanout 8 [current_design]
set_max_transition 1.0 [current_design]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk hclk}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
set_load 0.015 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set fabric_clock [at_mean_arrival hclk]

# spectrum input, west
set spectrum_in [get_ports {fft_valid fft_sos fft_data[*]}]
set_input_delay {*}$core_clock -max 2.5 $spectrum_in
set_input_delay {*}$core_clock -min 0.0 $spectrum_in

# pass-through, west to east
set_input_delay {*}$core_clock -max 3.5 [get_ports {pass_in[*]}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {pass_in[*]}]
set_output_delay {*}$core_clock -max 3.5 [get_ports {pass_out[*]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {pass_out[*]}]

# detector result, east
set result_out [get_ports {det_valid det_lag[*] det_metric[*] det_flag}]
set_input_delay {*}$core_clock -max 2.8 [get_ports det_ready]
set_input_delay {*}$core_clock -min 0.0 [get_ports det_ready]
set_output_delay {*}$core_clock -max 2.8 $result_out
set_output_delay {*}$core_clock -min 0.0 $result_out

# mbist access, south
# the chip's test controller drives mbist_start from a clk register; with no
# budget given, half the period is left to the route outside the block
set_input_delay {*}$core_clock -max [expr {0.5 * $clk_period}] [get_ports mbist_start]
set_input_delay {*}$core_clock -min 0.0 [get_ports mbist_start]
set_output_delay {*}$core_clock -max [expr {0.5 * $clk_period}] [get_ports {mbist_done mbist_fail}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {mbist_done mbist_fail}]

# ahb-lite slave, north
set ahb_in [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_out [get_ports {hreadyout hresp hrdata[*]}]
set_input_delay {*}$fabric_clock -max 7.2 $ahb_in
set_input_delay {*}$fabric_clock -min 0.0 $ahb_in
set_output_delay {*}$fabric_clock -max 7.2 $ahb_out
set_output_delay {*}$fabric_clock -min 0.0 $ahb_out

# fabric reset, south
# the fabric deasserts hresetn on an hclk edge and the slave uses it without a
# synchronizer, so it is timed like the ahb inputs for recovery and removal
set_input_delay {*}$fabric_clock -max 7.2 [get_ports hresetn]
set_input_delay {*}$fabric_clock -min 0.0 [get_ports hresetn]

# scan access, south
# the tester gets a quarter of the period at either side; chain 15 runs on hclk
set scan_budget [expr {0.25 * $clk_period}]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_clock -max $scan_budget $core_scan_in
set_input_delay {*}$core_clock -min 0.0 $core_scan_in
set_output_delay {*}$core_clock -max $scan_budget $core_scan_out
set_output_delay {*}$core_clock -min 0.0 $core_scan_out
set_input_delay {*}$fabric_clock -max $scan_budget [get_ports {scan_in[15]}]
set_input_delay {*}$fabric_clock -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$fabric_clock -max $scan_budget [get_ports {scan_out[15]}]
set_output_delay {*}$fabric_clock -min 0.0 [get_ports {scan_out[15]}]

# scan controls, south
# held by case analysis in sign-off. In the flow scan_en reaches flops and
# clock gates of both clocks, so it is timed against each; test_mode only
# selects the core reset, so it is timed against clk alone
if {$sdc_mode eq "flow"} {
  set scan_controls [get_ports {scan_en test_mode}]
  set_input_delay {*}$core_clock -max $scan_budget $scan_controls
  set_input_delay {*}$core_clock -min 0.0 $scan_controls
  set_input_delay {*}$fabric_clock -max $scan_budget -add_delay [get_ports scan_en]
  set_input_delay {*}$fabric_clock -min 0.0 -add_delay [get_ports scan_en]
  # test_mode is static in every mode, and the recovery of the whole reset
  # tree from it held the routed repair on paths that no mode times
  set_false_path -from [get_ports test_mode]
}

# core reset, south
# rst_n is asynchronous: it asserts at once and deasserts through the reset
# synchronizer, or straight to every core flop while test_mode bypasses it.
# the bound keeps its tree short enough for recovery at the next edge, and
# hold is not checked because the synchronizer absorbs the removal
set_max_delay -ignore_clock_latency -from [get_ports rst_n] [expr {0.8 * $clk_period}]
set_false_path -hold -from [get_ports rst_n]

# clock crossings
# the bridge holds address, data and error steady while its request or
# acknowledge passes a two-flop synchronizer, so every path between the clocks
# must settle within one period of the faster clock; hold is not checked
# because no crossing is sampled on the edge after it was launched
set crossing_bound [expr {min($clk_period, $hclk_period)}]
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk] $crossing_bound
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk] $crossing_bound
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
