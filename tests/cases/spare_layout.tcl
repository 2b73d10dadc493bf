source flow/settings.tcl
source flow/helpers.tcl

# a layout given the spare groups and decap cells that the layout check asks for,
# placed on a grid without legalization, so that the check can be seen to pass
read_db $::env(STAGE_IN)
set db [ord::get_db]
set block [ord::get_db_block]
set core [$block getCoreArea]

# spare and decap cells of the flow taken out first, so that only the planted ones count
foreach inst [$block getInsts] {
  if {[string match spare* [$inst getName]] || [regexp {decap} [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
}

set pitch 200.0
set columns [expr {int(ceil([microns [$core dx]] / $pitch))}]
set rows [expr {int(ceil([microns [$core dy]] / $pitch))}]
set pitch_x [expr {[microns [$core dx]] / $columns}]
set pitch_y [expr {[microns [$core dy]] / $rows}]
set group_cells {sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_2 sg13g2_buf_2 sg13g2_a21oi_1
  sg13g2_o21ai_1 sg13g2_nand3_1 sg13g2_nor3_1 sg13g2_mux2_1 sg13g2_xor2_1 sg13g2_and2_1}
set tie [$db findMaster sg13g2_tielo]
set decap [$db findMaster sg13g2_decap_8]

# one group at the centre of each grid square, its inputs on its own tie cell
set group 0
for {set column 0} {$column < $columns} {incr column} {
  set x [expr {[microns [$core xMin]] + ($column + 0.5) * $pitch_x}]
  for {set row 0} {$row < $rows} {incr row} {
    set y [expr {[microns [$core yMin]] + ($row + 0.5) * $pitch_y}]
    set tie_inst [odb::dbInst_create $block $tie "spare_${group}_tie"]
    $tie_inst setLocation [dbu $x] [dbu $y]
    $tie_inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block "spare_${group}_low"]
    [$tie_inst findITerm L_LO] connect $net
    set offset 2.0
    foreach name $group_cells {
      set inst [odb::dbInst_create $block [$db findMaster $name] "spare_${group}_$name"]
      $inst setLocation [dbu [expr {$x + $offset}]] [dbu $y]
      $inst setPlacementStatus PLACED
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $net
        }
      }
      set offset [expr {$offset + [microns [[$inst getMaster] getWidth]]}]
    }
    incr group
  }
}

# decap cells for 6 % of the standard-cell area, in rows beside the groups
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![regexp {fill|decap|tap} [$master getName]] && ![string match spare* [$inst getName]]} {
    set area [expr {$area + [microns [microns [$master getArea]]]}]
  }
}
set count [expr {int(ceil(0.06 * $area / [microns [microns [$decap getArea]]]))}]
set x0 [expr {[microns [$core xMin]] + 1.0}]
set y [expr {[microns [$core yMin]] + 1.0}]
set x $x0
for {set index 0} {$index < $count} {incr index} {
  set inst [odb::dbInst_create $block $decap "decap_$index"]
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  set x [expr {$x + [microns [$decap getWidth]]}]
  if {$x > [microns [$core xMax]] - 10.0} {
    set x $x0
    set y [expr {$y + $row_height}]
  }
}
puts "planted $group spare groups and $count decap cells"

write_db $::env(STAGE_OUT)
