source flow/handoff_open.tcl

# worst setup and hold slack of every timed port, by its capturing or
# launching clock; the constraints give each port a delay of zero
proc port_slack {side direction port} {
  if {$direction eq "input"} {
    set ends [find_timing_paths -from $port -path_delay $side -group_path_count 100 -endpoint_path_count 1 -unique_paths_to_endpoint]
  } else {
    set ends [find_timing_paths -to $port -path_delay $side -group_path_count 100 -endpoint_path_count 1]
  }
  set worst {}
  foreach end $ends {
    set slack [get_property $end slack]
    if {$direction eq "input"} {
      set clock [get_property $end endpoint_clock]
    } else {
      set clock [get_property $end startpoint_clock]
    }
    if {$clock eq "" || $clock eq "NULL"} {
      continue
    }
    set name [get_name $clock]
    if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
      dict set worst $name $slack
    }
  }
  return $worst
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

foreach port [get_ports *] {
  set direction [get_property $port direction]
  set name [get_name $port]
  if {$name in $clock_ports} {
    continue
  }
  set setup [port_slack max $direction $port]
  set hold [port_slack min $direction $port]
  foreach clock [lsort -unique [concat [dict keys $setup] [dict keys $hold]]] {
    set values {}
    foreach found [list $setup $hold] {
      if {[dict exists $found $clock]} {
        lappend values [format %.5f [dict get $found $clock]]
      } else {
        lappend values none
      }
    }
    puts "port $name $direction $clock [join $values { }]"
  }
}
