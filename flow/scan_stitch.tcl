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

set report [open $::env(FLOW_BUILD)/scan_chains.txt w]
set chain 0
foreach entry $chains {
  lassign $entry domain flops
  set insts [lmap flop $flops { lindex $flop 0 }]
  if {[llength $insts] == 0 || [llength $insts] > $scan_chain_limit} {
    error "chain $chain on $domain would hold [llength $insts] flops"
  }

  # a synchronizer's first stage must not drive a scan output
  for {set index [expr {[llength $insts] - 1}]} {$index >= 0} {incr index -1} {
    if {![is_first_stage [lindex $insts $index] $domain]} {
      break
    }
  }
  if {$index < 0} {
    error "chain $chain holds only first stages of synchronizers"
  }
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
