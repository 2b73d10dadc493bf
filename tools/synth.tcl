source flow/settings.tcl

set out $::env(SYNTH_OUT)
set hierarchical [expr {[info exists ::env(SYNTH_HIERARCHY)] && $::env(SYNTH_HIERARCHY)}]
set_thread_count $::env(SYNTH_THREADS)

# slow corner, the sram last
foreach lib $slow_libs {
  read_liberty $lib
}
set_dont_use $synth_dont_use
read_lef -tech $tech_lef
foreach lef [lrange $lef_files 1 end] {
  read_lef $lef
}

read_rtl -top $top {*}$::env(RTL_FILES)

# registers stay as the rtl names them, holding the same polarity, so that
# the register-level checks of sign-off and the scan swap can follow them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
if {$hierarchical} {
  set_keep_hierarchy -all
}

read_sdc -read_dir /opt/signoff $flow_sdc

if {$hierarchical} {
  synthesize
  report_results > $out/results.txt
  write_netlist -flat -paths $out/$top.v
} else {
  synthesize -stages $out/stages
  report_results > $out/results.txt
  report_cell_usage -flat > $out/cells.txt
  report_estimate > $out/estimate.txt
  report_checks -path_count 20 > $out/paths.txt
  write_register_record $out/registers.tsv
  write_netlist $out/$top.v
}
