set ::clock_tree_built 1
source flow/settings.tcl
source flow/route_settings.tcl
source flow/eco_settings.tcl
source flow/helpers.tcl
source flow/report_stage.tcl
source flow/open_corners.tcl
source $::env(ECO_NETS)

set block [ord::get_db_block]
set reports $::env(FLOW_BUILD)/reports/e1_connect
file mkdir $reports
set record [open $reports/connections.txt w]

proc plain {name} {
  string map {\\ ""} $name
}

proc find_inst {name} {
  set block [ord::get_db_block]
  foreach form [list $name [string map {[ \\[ ] \\]} $name]] {
    set inst [$block findInst $form]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  error "no instance $name"
}

proc find_net {name} {
  set block [ord::get_db_block]
  foreach form [list $name [string map {[ \\[ ] \\]} $name]] {
    set net [$block findNet $form]
    if {$net ne "NULL"} {
      return $net
    }
  }
  error "no net $name"
}

proc centre {inst} {
  set box [$inst getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# the pins a net joins, driver first, as instance centres
proc net_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    lappend points [centre [$iterm getInst]]
  }
  return $points
}

proc mean_point {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

# layers a net's wiring uses
proc wire_layers {net} {
  set layers {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $layers
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {![catch {$decoder getLayer} layer] && $layer ne "NULL"} {
      dict set layers [$layer getName] 1
    }
  }
  dict keys $layers
}

# spare cells are free while every input but the clock sits on a spare tie net
proc is_free {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match spare_*_low_* [$net getName]]} {
      return 0
    }
  }
  return 1
}

# a spare counts only where its tie nets can be routed again below Metal5
proc ties_below_grid {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && [string match spare_*_low_* [$net getName]] &&
        [llength [lsearch -all -inline -not -regexp [wire_layers $net] {^Metal[1-4]$}]]} {
      return 0
    }
  }
  return 1
}

set groups {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_(nand|nor|inv|buf|mux|flop)_\d+$} [$inst getName] -> group kind] &&
      [is_free $inst] && [ties_below_grid $inst]} {
    dict lappend groups $group $kind $inst
  }
}

proc group_centre {group} {
  global groups
  set points {}
  foreach {kind inst} [dict get $groups $group] {
    lappend points [centre $inst]
  }
  mean_point $points
}

# the nearest group that still has the kinds asked for
proc nearest_group {point needs} {
  global groups
  set best ""
  foreach group [dict keys $groups] {
    set counts {}
    foreach {kind inst} [dict get $groups $group] {
      dict incr counts $kind
    }
    set enough 1
    foreach {kind count} $needs {
      if {![dict exists $counts $kind] || [dict get $counts $kind] < $count} {
        set enough 0
      }
    }
    if {!$enough} {
      continue
    }
    set reach [distance $point [group_centre $group]]
    if {$best eq "" || $reach < [lindex $best 1]} {
      set best [list $group $reach]
    }
  }
  if {$best eq ""} {
    error "no spare group has $needs"
  }
  return [lindex $best 0]
}

proc take_spare {group kind} {
  global groups
  set cells [dict get $groups $group]
  set index [lsearch -exact $cells $kind]
  set inst [lindex $cells [expr {$index + 1}]]
  dict set groups $group [lreplace $cells $index [expr {$index + 1}]]
  return $inst
}

# nets whose pins change, for the router
set touched {}

# an existing net may gain a load only below the fanout limit, and only if
# its new wiring can stay off the grid's layers
proc can_tap {net} {
  global max_fanout
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  expr {$loads < $max_fanout && [llength [lsearch -all -inline -not -regexp [wire_layers $net] {^Metal[1-4]$}]] == 0}
}

# spare gates are kept from the repair as dont_touch, and stay so once used
proc connect {inst pin net} {
  global touched record
  set keep [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set touched [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  $inst setDoNotTouch $keep
  dict set touched [$net getName] 1
  puts $record [format "%-28s %-5s %s" [$inst getName] $pin [$net getName]]
}

proc output_pin {inst} {
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT"} {
      return [$mterm getName]
    }
  }
}

proc new_net {name} {
  global touched
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  dict set touched $name 1
  return $net
}

# the nearest of several nets or instances, by the place of a net's driver
proc nearest {point items {key net}} {
  set best ""
  foreach item $items {
    set where [expr {$key eq "net" ? [centre [net_source $item]] : [centre $item]}]
    set reach [distance $point $where]
    if {$best eq "" || $reach < [lindex $best 1]} {
      set best [list $item $reach]
    }
  }
  return $best
}

# the global router follows the edits from here on, on Metal2 to Metal4
set_routing_layers -signal $eco_signal_layers
global_route -start_incremental

# nets of release 1.0 that the change reads
foreach key {det_valid det_flag det_ready enable_set read_bit} {
  set net($key) [find_net $eco_net($key)]
}
set read_register [find_inst $eco_register(read_bit)]
set rise_register [find_inst $eco_register(enable_rise)]

# four groups: the take beside the east port, the sticky register beside
# the ENABLE decode, the read select beside the STATUS decode, and the mux
# beside the held read data. The decode nets are long and slow already, so
# they only get short branches, and spare drivers carry the select north.
set east_point [mean_point [list [centre [net_source $net(det_valid)]] [centre [net_source $net(det_flag)]] [centre [net_source $net(det_ready)]]]]
set east [nearest_group $east_point {nand 2 inv 2}]
set sticky [nearest_group [centre [net_source $net(enable_set)]] {nor 2 buf 1 flop 1}]
set sticky_point [group_centre $sticky]
set decode_nets {}
foreach key {status_select read_qualifier} {
  foreach name $eco_candidates($key) {
    lappend decode_nets [find_net $name]
  }
}
set decode_point [mean_point [lmap decode $decode_nets {centre [net_source $decode]}]]
set reader [nearest_group $decode_point {nand 1 inv 1}]
set reader_point [group_centre $reader]
set muxer [nearest_group [centre $read_register] {mux 1}]

# of equal decode nets, the one nearest the read group that can take a load
foreach key {status_select read_qualifier} {
  set usable {}
  foreach name $eco_candidates($key) {
    set candidate [find_net $name]
    if {[can_tap $candidate]} {
      lappend usable $candidate
    }
  }
  if {![llength $usable]} {
    error "no $key net can take another load on Metal1 to Metal4"
  }
  set net($key) [lindex [nearest $reader_point $usable] 0]
}
foreach key {det_valid det_flag det_ready enable_set status_select read_qualifier} {
  if {![can_tap $net($key)]} {
    error "net [$net($key) getName] ($key) is at the fanout limit or wired on [wire_layers $net($key)]"
  }
}

# take of a flagged result, at the east group
set valid_ready_n [new_net detected_valid_ready_n]
set valid_ready [new_net detected_valid_ready]
set take_n [new_net detected_take_n]

set gate [take_spare $east nand]
connect $gate A $net(det_valid)
connect $gate B $net(det_ready)
connect $gate Y $valid_ready_n
set gate [take_spare $east inv]
connect $gate A $valid_ready_n
connect $gate Y $valid_ready
set gate [take_spare $east nand]
connect $gate A $valid_ready
connect $gate B $net(det_flag)
connect $gate Y $take_n

# the take crosses the core north and then west, on spare buffers of the
# groups along the way, because one driver over that length breaks the
# transition limit and the antenna rule
set driver [take_spare $east inv]
connect $driver A $take_n
set path_length [distance $east_point $sticky_point]
set repeaters [expr {int(ceil($path_length / $eco_repeater_spacing)) - 1}]
set corner [list [lindex $east_point 0] [lindex $sticky_point 1]]
set first_leg [distance $east_point $corner]
for {set index 1} {$index <= $repeaters} {incr index} {
  set along [expr {$path_length * $index / ($repeaters + 1)}]
  if {$along <= $first_leg} {
    set target [list [lindex $east_point 0] [expr {[lindex $east_point 1] + ($along * ([lindex $sticky_point 1] > [lindex $east_point 1] ? 1 : -1))}]]
  } else {
    set target [list [expr {[lindex $corner 0] + ($along - $first_leg) * ([lindex $sticky_point 0] > [lindex $corner 0] ? 1 : -1)}] [lindex $corner 1]]
  }
  set leg [new_net detected_take_$index]
  connect $driver [output_pin $driver] $leg
  set driver [take_spare [nearest_group $target {buf 1}] buf]
  connect $driver A $leg
}
set take [new_net detected_take]
connect $driver [output_pin $driver] $take

# sticky register at its group, cleared as ENABLE rises
set detected [new_net status_detected]
set detected_far [new_net status_detected_far]
set hold_n [new_net detected_hold_n]
set next [new_net detected_next]
set flop [take_spare $sticky flop]

set gate [take_spare $sticky nor]
connect $gate A $detected
connect $gate B $take
connect $gate Y $hold_n
set gate [take_spare $sticky nor]
connect $gate A $net(enable_set)
connect $gate B $hold_n
connect $gate Y $next
connect $flop D $next
connect $flop Q $detected
set gate [take_spare $sticky buf]
connect $gate A $detected
connect $gate X $detected_far

# STATUS[6] into the held read data, which read 0 there in release 1.0
set read_n [new_net status_read_n]
set read [new_net status_read]
set read_bit [new_net status_read_bit]

set gate [take_spare $reader nand]
connect $gate A $net(read_qualifier)
connect $gate B $net(status_select)
connect $gate Y $read_n
set gate [take_spare $reader inv]
connect $gate A $read_n
connect $gate Y $read

# the bit and its select each get a spare buffer halfway to the mux, because
# one buf_2 over that length breaks the transition limit at the slow corner
set muxer_point [group_centre $muxer]
set halfway [mean_point [list $sticky_point $muxer_point]]
set detected_north [new_net status_detected_north]
set gate [take_spare [nearest_group $halfway {buf 1}] buf]
connect $gate A $detected_far
connect $gate X $detected_north
set read_north [new_net status_read_north]
set gate [take_spare [nearest_group $halfway {buf 1}] buf]
connect $gate A $read
connect $gate X $read_north

set gate [take_spare $muxer mux]
connect $gate A0 $net(read_bit)
connect $gate A1 $detected_north
connect $gate S $read_north
connect $gate X $read_bit
connect $read_register D $read_bit

# core reset from the nearest leaf of the tree that resets the register
# file, traced from its root so that no tie net can stand in
proc is_repeater {inst} {
  regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]
}

proc reset_leaves {net} {
  set root $net
  while {1} {
    set driver [net_source $root]
    if {$driver eq "" || ![is_repeater $driver]} {
      break
    }
    set root [[$driver findITerm A] getNet]
  }
  set leaves {}
  set parity [dict create [$root getName] 0]
  set queue [list $root]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "RESET_B"} {
        dict set leaves [$current getName] $current
      }
      if {[$iterm isInputSignal] && [is_repeater $inst]} {
        set output NULL
        foreach pin [$inst getITerms] {
          if {[$pin isOutputSignal]} {
            set output [$pin getNet]
          }
        }
        if {$output ne "NULL" && ![dict exists $parity [$output getName]]} {
          set flip [string match sg13g2_inv_* [[$inst getMaster] getName]]
          dict set parity [$output getName] [expr {[dict get $parity [$current getName]] ^ $flip}]
          lappend queue $output
        }
      }
    }
  }
  set same {}
  set polarity [dict get $parity [$net getName]]
  foreach {name leaf} $leaves {
    if {[dict get $parity $name] == $polarity && [can_tap $leaf]} {
      lappend same $leaf
    }
  }
  return $same
}

set flop_point [centre $flop]
lassign [nearest $flop_point [reset_leaves [[$rise_register findITerm RESET_B] getNet]]] reset_leaf reset_reach
if {$reset_leaf eq ""} {
  error "no leaf of the core reset tree can take another load"
}
connect $flop RESET_B $reset_leaf

# scan: the new flop goes in front of the nearest clk chain flop, taking its
# scan enable and scan input
set chains {}
set file [open $::env(SCAN_CHAINS)]
while {[gets $file line] >= 0} {
  lappend chains $line
}
close $file
set best ""
foreach line $chains {
  set members [lassign $line index clock length]
  if {$clock ne "clk"} {
    continue
  }
  set position 0
  foreach name $members {
    set inst [find_inst [plain $name]]
    set reach [distance $flop_point [centre $inst]]
    if {($best eq "" || $reach < [lindex $best 3]) &&
        [can_tap [[$inst findITerm SCE] getNet]] && [can_tap [[$inst findITerm SCD] getNet]]} {
      set best [list $index $position $inst $reach]
    }
    incr position
  }
}
lassign $best chain_index chain_position successor successor_reach
connect $flop SCE [[$successor findITerm SCE] getNet]
connect $flop SCD [[$successor findITerm SCD] getNet]
connect $successor SCD $detected

set updated {}
foreach line $chains {
  set members [lassign $line index clock length]
  if {$index == $chain_index} {
    set members [linsert $members $chain_position [$flop getName]]
    set line [concat [list $index $clock [llength $members]] $members]
  }
  lappend updated $line
}
set file [open $::env(FLOW_BUILD)/scan_chains.txt w]
puts $file [join $updated \n]
close $file
close $record

# the fanout limit holds on every net the change joined
foreach name [dict keys $touched] {
  set loads 0
  foreach iterm [[$block findNet $name] getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > $max_fanout} {
    error "net $name has $loads loads"
  }
}

# spares chosen, where they stand, and the farthest pin each one joins
set file [open $reports/spares.txt w]
puts $file [format "%-22s %-16s %8s %8s %12s" spare cell x_um y_um farthest_um]
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || [is_free $inst]} {
    continue
  }
  set points {}
  foreach iterm [$inst getITerms] {
    set other [$iterm getNet]
    if {$other eq "NULL" || [$other getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] eq "CLK"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      foreach load [$other getITerms] {
        if {[$load getInst] ne $inst} {
          lappend points [centre [$load getInst]]
        }
      }
    } else {
      lappend points [centre [net_source $other]]
    }
  }
  set reach 0.0
  foreach point $points {
    set reach [expr {max($reach, [distance [centre $inst] $point])}]
  }
  lassign [centre $inst] x y
  puts $file [format "%-22s %-16s %8.1f %8.1f %12.1f" [$inst getName] [[$inst getMaster] getName] $x $y $reach]
}
close $file

puts "groups: east $east, sticky $sticky, read select $reader, mux $muxer; $repeaters repeaters over [format %.0f $path_length] um"
puts "reset leaf [$reset_leaf getName], [format %.1f $reset_reach] um"
puts "scan chain $chain_index, in front of [$successor getName] at position $chain_position, [format %.1f $successor_reach] um"
set file [open $::env(FLOW_BUILD)/touched_nets.txt w]
puts $file [join [lsort [dict keys $touched]] \n]
close $file
puts "nets touched: [dict size $touched]"

# touched nets lose their wiring and are routed again
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
save_stage
