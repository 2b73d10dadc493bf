source flow/settings.tcl
source flow/helpers.tcl

# a placed design with one planted fault of each kind the floorplan check covers
read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set macros [find_macros $sram_master]

# sb1 turned to R0, although its row faces band A with pins north
set turned [dict get $macros sb1]
set corner [$turned getBBox]
set x [$corner xMin]
set y [$corner yMin]
$turned setPlacementStatus PLACED
$turned setOrient R0
$turned setLocation $x $y
$turned setPlacementStatus FIRM

# a cell in the channel between sb0 and nt0
set left [[dict get $macros sb0] getBBox]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst isPlaced]} {
    $inst setLocation [expr {[$left xMax] + [dbu 10]}] [$left yMin]
    break
  }
}

# a lane 0 input pin moved to the north edge
set pin [lindex [[$block findBTerm "fft_data\[5\]"] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
set top [[$block getDieArea] yMax]
odb::dbBox_create $pin $layer [dbu 1000] [expr {$top - [dbu 1]}] [expr {[dbu 1000] + [dbu 0.2]}] $top

# chain 3 cut after its first flop
set net [[$block findBTerm "scan_in\[3\]"] getNet]
foreach iterm [$net getITerms] {
  if {[[$iterm getMTerm] getName] eq "SCD"} {
    set first [$iterm getInst]
  }
}
[$first findITerm Q] disconnect

write_db $::env(STAGE_OUT)
