source flow/settings.tcl
source flow/route_settings.tcl

# one corner of the final layout, functional mode
set corner $::env(CLOCK_CORNER)
set out $::env(CLOCK_OUT)
file mkdir $out
foreach lib [set ${corner}_libs] {
  read_liberty $lib
}

# a stage's checkpoint is judged on estimated wires, the final layout on
# its extracted parasitics
set estimate [expr {[info exists ::env(CLOCK_ESTIMATE)] ? $::env(CLOCK_ESTIMATE) : ""}]
if {$estimate ne ""} {
  read_db $::env(CLOCK_DB)
} else {
  foreach lef $lef_files {
    read_lef $lef
  }
  read_def $::env(CLOCK_DEF)
  read_spef $::env(CLOCK_SPEF)
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
if {$estimate ne ""} {
  source $rc_file
  set_routing_layers -signal $signal_layers -clock $signal_layers
  estimate_parasitics -$estimate
}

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

set file [open $out/parasitics_$corner.txt w]
if {$estimate ne ""} {
  puts $file "estimated $estimate"
} else {
  set missing [unannotated_drivers]
  puts $file "[llength $missing] [lrange $missing 0 4]"
}
close $file

# clock gate and leaf buffer above each clock net, memoized by net
proc clock_branch {net} {
  global branch_of
  set name [$net getName]
  if {[info exists branch_of($name)]} {
    return $branch_of($name)
  }
  set branch {free ""}
  if {[llength [$net getBTerms]] == 0} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      set driver_name [string map {\\ {}} [$driver getName]]
      set master [[$driver getMaster] getName]
      if {$master eq "sg13g2_slgcp_1"} {
        set branch [list $driver_name $driver_name]
      } elseif {[set input [$driver findITerm A]] ne "NULL" && [$input getNet] ne "NULL"} {
        set branch [list [lindex [clock_branch [$input getNet]] 0] $driver_name]
      } else {
        error "clock net $name is driven by $master, which is no buffer, inverter or clock gate"
      }
    }
  }
  set branch_of($name) $branch
  return $branch
}

# rising-edge arrival, early and late, at one pin
proc pin_arrival {pin} {
  with_output_to_variable text {
    report_arrival -digits 4 $pin
  }
  if {![regexp {\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> clock early late]} {
    error "no rising clock arrival at [get_full_name $pin]: [string trim $text]"
  }
  list $clock $early $late
}

# registers, macro clock pins and clock gate outputs
set sinks {}
foreach pin [all_registers -clock_pins] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  dict set sinks [get_full_name $pin] [expr {$master eq $sram_master ? "macro" : "register"}]
}
foreach inst [get_cells -filter "ref_name == $sram_master"] {
  foreach name $sram_clock_pins {
    dict set sinks [get_full_name $inst]/$name macro
  }
}
foreach inst [get_cells -filter "ref_name == sg13g2_slgcp_1"] {
  dict set sinks [get_full_name $inst]/GCLK gate
}

set file [open $out/sinks_$corner.tsv w]
puts $file "clock\tkind\tbranch\tleaf\tpin\tearly\tlate\tslew"
dict for {name kind} $sinks {
  lassign [pin_arrival [get_pins $name]] clock early late
  set slew [get_property [get_pins $name] slew_max]
  set iterm [$block findITerm $name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "clock pin $name has no net in the layout"
  }
  lassign [clock_branch [$iterm getNet]] branch leaf
  puts $file [join [list $clock $kind $branch $leaf $name $early $late $slew] \t]
}
close $file
puts "clock sinks: [dict size $sinks]"

# worst path of every endpoint, both checks
set path_count 1000000
report_checks -path_delay max -group_path_count $path_count -endpoint_path_count 1 -format full -digits 4 \
  > $out/setup_$corner.rpt
report_checks -path_delay min -group_path_count $path_count -endpoint_path_count 1 -format full -digits 4 \
  > $out/hold_$corner.rpt
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# the check reads nothing from a session that stopped early
close [open $out/complete_$corner w]
