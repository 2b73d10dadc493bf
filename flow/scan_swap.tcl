source flow/settings.tcl
source flow/helpers.tcl
source flow/open_design.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set scan_cell [$db findMaster $scan_master]

set enable_port [$block findBTerm scan_en]
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}

# every flop becomes a scan flop with reset; the scan input loops back from
# the flop's own output until the chains are stitched after placement
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![is_flop $master] || $master eq $scan_cell} {
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  foreach {pin net} $connections {
    if {[$scan_cell findMTerm $pin] eq "NULL"} {
      error "$name: pin $pin of [$master getName] has no place on $scan_master"
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan_cell $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  set output [$inst findITerm Q]
  if {[$output getNet] eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_scan_q"]
    $output connect $net
  }
  [$inst findITerm SCD] connect [$output getNet]
  [$inst findITerm SCE] connect $enable_net
  incr swapped
}
puts "scan swap: $swapped flops"

write_db $::env(STAGE_OUT)
