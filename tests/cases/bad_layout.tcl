source flow/settings.tcl
source flow/helpers.tcl

# the planted spare layout with one fault of each kind the layout check covers
read_db $::env(STAGE_IN)
set block [ord::get_db_block]

# a hole of 600 um square at the core's centre with no spare group
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set half [dbu 300]
set removed 0
foreach inst [$block getInsts] {
  if {![string match spare* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  if {abs([$box xMin] - $centre_x) < $half && abs([$box yMin] - $centre_y) < $half} {
    odb::dbInst_destroy $inst
    incr removed
  }
}

# four cells taken from every group, which brings the share under 1.5 %
foreach inst [$block getInsts] {
  if {[regexp {^spare_\d+_sg13g2_(nand2|nor2|inv|buf)_} [$inst getName]]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}

# one input of a remaining spare cell left loose
foreach inst [$block getInsts] {
  if {[string match spare_*_sg13g2_xor2_1 [$inst getName]]} {
    [$inst findITerm B] disconnect
    break
  }
}

# half the decap cells gone
set index 0
foreach inst [$block getInsts] {
  if {[string match decap_* [$inst getName]] && [incr index] % 2} {
    odb::dbInst_destroy $inst
  }
}
puts "removed $removed spare cells and half the decap cells"

write_db $::env(STAGE_OUT)
