# a query in the constraints that matches nothing stops the flow
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
  rename $query checked_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [checked_QUERY {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      error "constraint query 'QUERY $args' matches nothing"
    }
    return $found
  }]
}

read_sdc $flow_sdc

foreach query {get_ports get_pins get_cells get_nets get_clocks} {
  rename $query {}
  rename checked_$query $query
}

# every endpoint must be constrained, and every register clocked once
with_output_to_variable setup_report {
  check_setup -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks -verbose
}
if {[string trim $setup_report] ne ""} {
  puts $setup_report
  error "check_setup is not clean"
}
