source flow/settings.tcl
source flow/route_settings.tcl
source flow/helpers.tcl
source flow/report_stage.tcl
source flow/open_corners.tcl

set block [ord::get_db_block]

# scan enable tree, built by the repair at placement
proc net_tree {net level} {
  set buffers 0
  set sinks 0
  set depth $level
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
      lassign [net_tree [[$inst findITerm [expr {[string match *buf* $master] ? "X" : "Y"}]] getNet] [expr {$level + 1}]] b s d
      incr buffers [expr {$b + 1}]
      incr sinks $s
      set depth [expr {max($depth, $d)}]
    } else {
      incr sinks
    }
  }
  list $buffers $sinks $depth
}
lassign [net_tree [[$block findBTerm scan_en] getNet] 0] buffers sinks depth
puts "scan_en tree: $buffers buffers in $depth levels to $sinks pins"
if {$buffers == 0} {
  error "scan_en has no buffer tree"
}

# a buffer at each port, kept from the repairs, which would take out a
# buffer before or after a single gate; the clocks get their trees instead
proc is_buffer {inst} {
  string match sg13g2_buf_* [[$inst getMaster] getName]
}
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getName] in {clk hclk} || $net eq "NULL" || [$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set buffers {}
  set bare 0
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] {
      if {[is_buffer [$iterm getInst]]} {
        lappend buffers [$iterm getInst]
      } else {
        set bare 1
      }
    }
  } else {
    set driver [net_source $net]
    if {$driver ne "" && [is_buffer $driver]} {
      lappend buffers $driver
    } else {
      set bare 1
    }
  }
  if {$bare} {
    set buffer [insert_buffer -buffer_cell $port_buffer -net [$net getName] \
      -buffer_name port_buffer_$port_buffers -net_name port_net_$port_buffers]
    set_dont_touch $buffer
    incr port_buffers
  }
  foreach buffer $buffers {
    $buffer setDoNotTouch 1
  }
}
puts "ports given a buffer: $port_buffers"

source flow/clock_tree.tcl

# leaf trees below the taps and the clock gates, and the fabric clock's tree
set leaf_nets [list [[$block findBTerm hclk] getNet]]
dict for {band sides} $taps {
  dict for {side net} $sides {
    lappend leaf_nets $net
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $clock_gate_cell} {
    lappend leaf_nets [[$inst findITerm GCLK] getNet]
  }
}
estimate_parasitics -placement
clock_tree_synthesis \
  -clk_nets [lmap net $leaf_nets { $net getName }] \
  -sink_clustering_size $cts_cluster_size \
  -buf_list $clock_leaf_cells \
  -max_skew $cts_max_skew \
  -clone_clock_gates

puts "clock balance: [balance_branches [clock_branch_roots]] delay cells"

# the tree builder can leave a weak buffer on a heavy branch, whose slow edge
# makes its registers late by a nanosecond; such a buffer gets a stronger cell
estimate_parasitics -placement
foreach inst [get_cells clkbuf_*] {
  set name [get_full_name $inst]
  foreach {output strong} [list X $cts_strong_buffer Y $cts_strong_inverter] {
    set pin [get_pins -quiet $name/$output]
    if {[llength $pin] && [get_property $pin slew_max] > $cts_buffer_slew} {
      puts "clock cell $name ([get_property $inst ref_name]) has a [get_property $pin slew_max] ns edge"
      replace_cell $inst $strong
    }
  }
}

# port budgets follow the tree
set ::clock_tree_built 1
estimate_parasitics -placement
source flow/read_corner_constraints.tcl

estimate_parasitics -placement
repair_design
# setup and hold in one call, since hold cells on the reset tree would
# otherwise cost the reset's bound what setup repair had won
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin
repair_timing -recover_power 100 -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_stage 8_cts
set reports $::env(FLOW_BUILD)/reports/8_cts
report_clock_latency -digits 3 > $reports/clock_latency.rpt
report_clock_skew -digits 3 >> $reports/clock_latency.rpt
report_clock_skew -hold -digits 3 >> $reports/clock_latency.rpt

# the srams' clock pins against the registers' mean
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    foreach pin $sram_clock_pins {
      lappend sram_pins [$inst getName]/$pin
    }
  }
}
set file [open $reports/sram_clock.rpt w]
foreach corner {slow fast} {
  puts $file "mean clk arrival at $corner: [format %.3f [mean_clock_arrival clk $corner]]"
}
foreach pin $sram_pins {
  with_output_to_variable text {
    report_arrival -scene slow -digits 3 [get_pins $pin]
  }
  puts $file "$pin $text"
}
close $file
save_stage
