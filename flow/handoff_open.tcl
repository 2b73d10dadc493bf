source flow/settings.tcl
source flow/route_settings.tcl

# the final layout at one corner as sign-off times it, or the block's timing
# model alone inside a wrapper with the same ports
set corner $::env(HANDOFF_CORNER)
if {[info exists ::env(HANDOFF_MODEL)]} {
  read_liberty $::env(HANDOFF_MODEL)
  read_verilog $::env(HANDOFF_NETLIST)
  link_design ${top}_model
} else {
  if {$corner eq "slow"} {
    set libs $slow_libs
  } else {
    set libs $fast_libs
  }
  foreach lib $libs {
    read_liberty $lib
  }
  if {[info exists ::env(HANDOFF_NETLIST)]} {
    read_verilog $::env(HANDOFF_NETLIST)
    link_design $top
  } else {
    read_db $::env(HANDOFF_DB)
  }
  read_spef $::env(HANDOFF_SPEF)
}

# the committed constraints measure their port budgets on the built tree
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODE_SDC)

proc report_slack {label} {
  puts [format "slack %s %s setup %.4f hold %.4f" $label $::corner [sta::worst_slack -max] [sta::worst_slack -min]]
}
