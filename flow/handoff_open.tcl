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
  } elseif {[info exists ::env(HANDOFF_DEF)]} {
    foreach lef $lef_files {
      read_lef $lef
    }
    read_def $::env(HANDOFF_DEF)
  } else {
    read_db $::env(HANDOFF_DB)
  }
  read_spef $::env(HANDOFF_SPEF)
}

# the committed constraints measure their port budgets on the built tree
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODE_SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}

# a load set after the constraints asked for an arrival reaches the timer
# only with the parasitics read again, as sign-off reads them
if {![info exists ::env(HANDOFF_MODEL)]} {
  read_spef $::env(HANDOFF_SPEF)
}

# worst slack into registers and macros, and into output ports, as sign-off
# reports them apart; recovery and removal are reported apart too
proc worst_endpoint_slack {delay outputs} {
  if {$outputs} {
    set paths [find_timing_paths -path_delay $delay -to [all_outputs] -group_path_count 1 -sort_by_slack]
  } else {
    set paths [find_timing_paths -path_delay $delay -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack]
  }
  set worst ""
  foreach path $paths {
    set pin [get_full_name [get_property $path endpoint]]
    set port [llength [get_ports -quiet $pin]]
    if {$port != $outputs || [regexp {/(RESET_B|SET_B)$} $pin]} {
      continue
    }
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "no [expr {$outputs ? {output} : {register}}] path for $delay delay"
  }
  return $worst
}

proc report_slack {label} {
  puts [format "slack %s %s setup %.4f hold %.4f output_setup %.4f output_hold %.4f" $label $::corner \
    [worst_endpoint_slack max 0] [worst_endpoint_slack min 0] [worst_endpoint_slack max 1] [worst_endpoint_slack min 1]]
}
