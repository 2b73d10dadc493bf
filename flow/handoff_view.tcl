source flow/settings.tcl
source flow/route_settings.tcl

set out $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)
read_db $::env(FLOW_BUILD)/final/$top.odb
if {$corner eq "slow"} {
  set libs $slow_libs
} else {
  set libs $fast_libs
}
foreach lib $libs {
  read_liberty $lib
}

# one corner in the session, and constraints without the driving cells, which
# the chip level supplies itself
set ::clock_tree_built 1
set sdc_mode func
source $out/${top}_view.sdc
read_spef $out/${top}_$corner.spef
write_timing_model -library_name ${top}_$corner $out/${top}_$corner.lib
