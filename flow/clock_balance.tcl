# the branches of the clock tree and their balance by delay cells in front of
# their roots; the tree stage balances on placement estimates, the global
# route stage again on the global routes
if {![info exists clock_estimate]} {
  set clock_estimate placement
  set clock_balance_passes {macros others latest}
  set clock_balance_trim 0
  set clock_round_begin {}
  set clock_round_end {}
}

# the taps, the macro buffers and the gates, copies included, each balanced
# by the mean arrival at its own registers
proc clock_branch_roots {} {
  set roots {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clock_tap_* [$inst getName]] || [string match clock_macro_* [$inst getName]] ||
        [[$inst getMaster] getName] eq $::clock_gate_cell} {
      lappend roots $inst
    }
  }
  return $roots
}

# registers below a clock cell, through the buffers of its tree
proc branch_registers {inst} {
  set found {}
  if {[is_flop [$inst getMaster]]} {
    return [list [get_pins [$inst getName]/CLK]]
  }
  if {[string match clock_macro_* [$inst getName]]} {
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
        lappend found [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
    return $found
  }
  foreach output {X Y GCLK} {
    if {[$inst findITerm $output] ne "NULL"} {
      break
    }
  }
  foreach iterm [[[$inst findITerm $output] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    set master [$load getMaster]
    if {[$master isBlock] || [string match clock_macro_* [$load getName]]} {
      continue
    }
    if {[is_flop $master]} {
      lappend found [get_pins [$load getName]/CLK]
    } elseif {[$master getName] ne $::clock_gate_cell} {
      lappend found {*}[branch_registers $load]
    }
  }
  return $found
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  expr {$sum / [llength $pins]}
}

# branch roots whose registers' mean arrival at the slow corner lies below
# the aim get delay in front of them, a cell a round. The aim is the latest
# branch before any delay, since chasing a later one would only raise the
# whole tree. Macro buffers aim at the sram lead
proc branch_means {roots} {
  if {$::clock_estimate ne "extracted"} {
    estimate_parasitics -$::clock_estimate
  }
  set means {}
  foreach root $roots {
    set pins [branch_registers $root]
    if {[llength $pins]} {
      dict set means $root [mean_arrival $pins]
    }
  }
  return $means
}

# a branch aimed off the latest; an early one raises the aim of the others
proc branch_lag {root} {
  set lag 0.0
  foreach {pattern offset} $::clock_branch_lag {
    if {[string match $pattern [$root getName]]} {
      set lag $offset
    }
  }
  return $lag
}

proc is_macro_buffer {root} {
  string match clock_macro_* [$root getName]
}

# delay cells in front of a root, nearest first
proc delay_chain {root} {
  set chain {}
  set inst $root
  while 1 {
    set input [expr {[$inst findITerm A] ne "NULL" ? "A" : "CLK"}]
    set driver [net_source [[$inst findITerm $input] getNet]]
    if {$driver eq "" || ![string match clock_delay* [$driver getName]]} {
      return $chain
    }
    lappend chain $driver
    set inst $driver
  }
}

# what a branch can gain if its delay cells are all made buffers, from
# the cells' delays at the slow corner
proc chain_saving {root} {
  set saving {sg13g2_dlygate4sd3_1 0.53 sg13g2_dlygate4sd1_1 0.12}
  set total 0.0
  foreach cell [delay_chain $root] {
    set master [[$cell getMaster] getName]
    if {[dict exists $saving $master]} {
      set total [expr {$total + [dict get $saving $master]}]
    }
  }
  return $total
}

# on the global routes some branches turn out later than the aim that the
# placement set: the delay cells in front of such a branch are swapped for
# shorter ones, a cell a round, before the early branches get more. The aim
# is the latest that a branch can come to with all its delay cells shortened
proc trim_late {roots aim} {
  global clock_balance_tolerance clock_balance_rounds sram_clock_lead
  set shorter {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}
  set trimmed 0
  for {set round 1} {$round <= $clock_balance_rounds} {incr round} {
    set late 0
    set means [branch_means $roots]
    uplevel #0 $::clock_round_begin
    dict for {root mean} $means {
      set target [expr {[is_macro_buffer $root] ? $aim - $sram_clock_lead : $aim}]
      if {$mean - [branch_lag $root] - $target <= $clock_balance_tolerance} {
        continue
      }
      foreach cell [delay_chain $root] {
        set master [[$cell getMaster] getName]
        if {[dict exists $shorter $master]} {
          replace_cell [get_cells [$cell getName]] [dict get $shorter $master]
          incr late
          incr trimmed
          break
        }
      }
    }
    uplevel #0 $::clock_round_end
    puts [format "clock trim round %d: aim %.3f ns, %d delay cells shortened" $round $aim $late]
    if {$late == 0} {
      break
    }
  }
  return $trimmed
}

proc balance_branches {roots} {
  global clock_balance_tolerance clock_balance_rounds clock_delay_cells sram_clock_lead
  set registers {}
  set latest ""
  dict for {root mean} [branch_means $roots] {
    if {![is_macro_buffer $root]} {
      lappend registers [expr {$mean - [branch_lag $root] - ($::clock_balance_trim ? [chain_saving $root] : 0.0)}]
      if {$latest eq "" || [lindex $registers end] > [tcl::mathfunc::max {*}[lrange $registers 0 end-1]]} {
        set latest [$root getName]
      }
    }
  }
  set aim [tcl::mathfunc::max {*}$registers]
  puts [format "clock balance: latest branch %s at %.3f ns" $latest $aim]
  if {$::clock_balance_trim} {
    trim_late $roots $aim
  }
  set macros [lmap root $roots { expr {[is_macro_buffer $root] ? $root : [continue]} }]
  set others [lmap root $roots { expr {[is_macro_buffer $root] ? [continue] : $root} }]
  set added 0
  # a last pass aims at the latest branch as the delay cells left it, since
  # they load the spines and draw the whole tree a little later
  set passes [list macros [list $macros [expr {$aim - $sram_clock_lead}]] others [list $others $aim] latest [list $others latest]]
  foreach {group target} [concat {*}[lmap pass $::clock_balance_passes { dict get $passes $pass }]] {
    if {$target eq "latest"} {
      set ranked [lsort -real -decreasing -stride 2 -index 1 [concat {*}[lmap {root mean} [branch_means $group] {
        list [$root getName] [expr {$mean - [branch_lag $root]}] }]]]
      set target [lindex $ranked 1]
      puts "clock balance: latest branches after delay [lrange $ranked 0 5]"
    }
    for {set round 1} {$round <= $clock_balance_rounds} {incr round} {
      set early 0
      set means [branch_means $group]
      uplevel #0 $::clock_round_begin
      dict for {root mean} $means {
        set deficit [expr {$target - $mean + [branch_lag $root]}]
        if {$deficit <= $clock_balance_tolerance} {
          continue
        }
        foreach {least cell} $clock_delay_cells {
          if {$deficit >= $least} {
            break
          }
        }
        # beside the root, so that the weak delay cell drives no long wire
        set input [expr {[$root findITerm A] ne "NULL" ? "A" : "CLK"}]
        lassign [$root getLocation] x y
        insert_buffer -buffer_cell $cell -load_pins [get_pins [$root getName]/$input] \
          -location [list [microns $x] [microns $y]] -buffer_name clock_delay -net_name clock_delay_net
        incr early
        incr added
      }
      uplevel #0 $::clock_round_end
      puts [format "clock balance round %d: aim %.3f ns, %d branches delayed" $round $target $early]
      if {$early == 0} {
        break
      }
    }
  }
  if {$::clock_estimate eq "placement"} {
    detailed_placement
  }
  dict for {root mean} [branch_means $roots] {
    puts [format "clock branch %s: %d pins, mean %.3f ns" [$root getName] [llength [branch_registers $root]] $mean]
  }
  return $added
}

# names of the delay cells in the design, as a dictionary
proc delay_cell_names {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clock_delay* [$inst getName]]} {
      dict set names [$inst getName] 1
    }
  }
  return $names
}

# on the routed layout, with extracted wires, every branch is brought to the
# latest in one round, as many delay cells as its deficit takes, since each
# round costs a detailed route and an extraction
proc balance_routed {roots} {
  global clock_balance_tolerance sram_clock_lead
  set delays {sg13g2_dlygate4sd3_1 0.64 sg13g2_dlygate4sd1_1 0.23 sg13g2_buf_2 0.11}
  set means [branch_means $roots]
  set aim [tcl::mathfunc::max {*}[lmap {root mean} $means {
    expr {[is_macro_buffer $root] ? [continue] : $mean - [branch_lag $root]} }]]
  set added 0
  set inserted {}
  uplevel #0 $::clock_round_begin
  dict for {root mean} $means {
    set target [expr {[is_macro_buffer $root] ? $aim - $sram_clock_lead : $aim}]
    set deficit [expr {$target - $mean + [branch_lag $root]}]
    set input [expr {[$root findITerm A] ne "NULL" ? "A" : "CLK"}]
    lassign [$root getLocation] x y
    foreach {cell delay} $delays {
      while {$deficit >= $delay || ($cell eq "sg13g2_buf_2" && $deficit > $delay / 2 && $deficit > $clock_balance_tolerance)} {
        set before [delay_cell_names]
        insert_buffer -buffer_cell $cell -load_pins [get_pins [$root getName]/$input] \
          -location [list [microns $x] [microns $y]] -buffer_name clock_delay -net_name clock_delay_net
        foreach name [dict keys [delay_cell_names]] {
          if {![dict exists $before $name]} {
            dict set inserted $name [list $x $y]
          }
        }
        set deficit [expr {$deficit - $delay}]
        incr added
      }
    }
  }
  # a delay cell that legalization puts far from its branch's root drives a
  # long trunk wire and makes the branch late by more than its own delay
  # (release 2.2 trial: a buffer moved 155 um out of channel P left that tap
  # 0.2 ns after the others); such cells are taken out again before routing
  detailed_placement
  set far {}
  set found 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $inserted $name]} {
      continue
    }
    lassign [dict get $inserted $name] x y
    lassign [$inst getLocation] cx cy
    incr found
    set moved [expr {([microns [expr {abs($cx - $x)}]] + [microns [expr {abs($cy - $y)}]])}]
    if {$moved > $::clock_delay_reach} {
      puts [format "clock delay cell %s moved %.1f um from its root: taken out" $name $moved]
      lappend far $name
    }
  }
  if {$found != [dict size $inserted]} {
    error "clock balance: $found of [dict size $inserted] delay cells found after legalization"
  }
  if {[llength $far]} {
    remove_buffers {*}$far
    set added [expr {$added - [llength $far]}]
  }
  uplevel #0 $::clock_round_end
  puts [format "clock balance on the extracted wires: aim %.3f ns, %d delay cells" $aim $added]
  return $added
}
