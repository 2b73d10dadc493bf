source flow/settings.tcl
source flow/route_settings.tcl

set corner $::env(WORST_CORNER)
set check $::env(WORST_CHECK)
foreach lef $lef_files {
  read_lef $lef
}
foreach lib [set ${corner}_libs] {
  read_liberty $lib
}
read_def $::env(WORST_DEF)
read_spef $::env(WORST_SPEF)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# drivers of loaded nets that the parasitics leave out, as a layout and
# parasitics of different runs would
proc unannotated_drivers {} {
  with_output_to_variable text {
    report_parasitic_annotation -report_unannotated
  }
  set found {}
  foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      lappend found $name
    }
  }
  return $found
}

set missing [unannotated_drivers]
if {[llength $missing]} {
  error "[llength $missing] loaded drivers have no parasitics, such as [lrange $missing 0 4]"
}

# ten of every group, the worst of each endpoint, clock paths in full
report_checks -path_delay $check -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -fields {input_pin} -digits 4 > $::env(WORST_OUT)/${check}_$corner.rpt
report_worst_slack -$check -digits 3
