source flow/settings.tcl
source flow/helpers.tcl
source flow/open_design.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set scan_cell [$db findMaster $scan_master]

# flops by clock, with their placed centres
set domains {clk {} hclk {}}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $scan_cell} {
    continue
  }
  set domain [clock_root [$inst findITerm CLK]]
  if {![dict exists $domains $domain]} {
    error "flop [$inst getName] is clocked from '$domain', not from clk or hclk"
  }
  set box [$inst getBBox]
  dict lappend domains $domain [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc reset_driven {inst} {
  set net [[$inst findITerm RESET_B] getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    return 0
  }
  set source [net_source $net]
  if {$source eq ""} {
    return [expr {[llength [$net getBTerms]] > 0}]
  }
  expr {![string match *tie* [[$source getMaster] getName]]}
}

# one chain from the south edge up the west half of a strip and back down its east half
proc order_strip {flops} {
  set by_x [lsort -integer -index 1 $flops]
  set half [expr {[llength $by_x] / 2}]
  set up [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
  concat $up $down
}

# clk flops in vertical strips of equal count for chains 0 to 14, hclk flops in chain 15
set core_flops [lsort -integer -index 1 [dict get $domains clk]]
set core_chains [expr {$scan_chains - 1}]
set count [llength $core_flops]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $count / $core_chains}]
  set last [expr {($chain + 1) * $count / $core_chains - 1}]
  lappend chains [list clk [order_strip [lrange $core_flops $first $last]]]
}
lappend chains [list hclk [order_strip [dict get $domains hclk]]]

# the flop on each scan output has a driven reset, so that the output is
# known after reset, and is no synchronizer's first stage; most datapath
# flops have none, so a strip without such a flop trades its last flop for
# one of the nearest strip of its clock that has two or more
proc may_end {inst domain} {
  expr {[reset_driven $inst] && ![is_first_stage $inst $domain]}
}
set chain_insts {}
set enders {}
foreach entry $chains {
  lassign $entry domain flops
  set insts [lmap flop $flops { lindex $flop 0 }]
  lappend chain_insts $insts
  lappend enders [lsearch -all [lmap inst $insts { may_end $inst $domain }] 1]
}
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  if {[llength [lindex $enders $chain]]} {
    continue
  }
  set domain [lindex $chains $chain 0]
  set donor ""
  for {set step 1} {$step < [llength $chains] && $donor eq ""} {incr step} {
    foreach other [list [expr {$chain - $step}] [expr {$chain + $step}]] {
      if {$other >= 0 && $other < [llength $chains] && [lindex $chains $other 0] eq $domain &&
          [llength [lindex $enders $other]] >= 2} {
        set donor $other
        break
      }
    }
  }
  if {$donor eq ""} {
    error "chain $chain finds no flop with a driven reset that may end it"
  }
  set given [lindex $enders $donor 0]
  set own [lindex $chain_insts $chain]
  set other_insts [lindex $chain_insts $donor]
  set flop [lindex $other_insts $given]
  lset other_insts $given [lindex $own end]
  lset own end $flop
  lset chain_insts $chain $own
  lset chain_insts $donor $other_insts
  lset enders $chain [list [expr {[llength $own] - 1}]]
  lset enders $donor [lrange [lindex $enders $donor] 1 end]
  puts "scan chain $chain ends on [$flop getName] from chain $donor"
}

set report [open $::env(FLOW_BUILD)/scan_chains.txt w]
set chain 0
foreach entry $chains insts $chain_insts ends $enders {
  set domain [lindex $entry 0]
  if {[llength $insts] == 0 || [llength $insts] > $scan_chain_limit} {
    error "chain $chain on $domain would hold [llength $insts] flops"
  }
  set index [lindex $ends end]
  set insts [concat [lreplace $insts $index $index] [list [lindex $insts $index]]]

  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set net [$in_port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_port connect $net
  }
  foreach inst $insts {
    set input [$inst findITerm SCD]
    $input disconnect
    $input connect $net
    set net [[$inst findITerm Q] getNet]
  }

  # the rtl ties the scan output low until this point
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$out_port getNet]
  if {$tie_net ne "NULL"} {
    $out_port disconnect
    if {[llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
      set tie [[lindex [$tie_net getITerms] 0] getInst]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
  }
  $out_port connect $net

  puts $report "$chain $domain [llength $insts] [lmap inst $insts { $inst getName }]"
  puts "scan chain $chain: $domain, [llength $insts] flops"
  incr chain
}
close $report

write_db $::env(STAGE_OUT)
