source flow/settings.tcl
source flow/helpers.tcl
source flow/open_design.tcl

set block [ord::get_db_block]
set die [$block getDieArea]

# port registers
proc port_pin_y {inst} {
  foreach pin {D Q} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      set box [[lindex [$bterm getBPins] 0] getBBox]
      return [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  error "register [$inst getName] has no port on its D or Q pin"
}

# free slots of the rows outside every blockage, within reach of one side;
# the legalizer treats the channels' partial blockages as full, and a fixed
# cell inside one fails the placement check
set blockage_boxes [lmap blockage [$block getBlockages] { $blockage getBBox }]
proc edge_slots {side width} {
  global block die blockage_boxes edge_reach edge_margin edge_slot_pitch site_width
  set pitch [expr {$edge_slot_pitch * $width}]
  set reach [dbu [expr {$edge_reach - $edge_margin}]]
  set slots {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set open 1
    foreach blockage $blockage_boxes {
      if {[$box yMin] < [$blockage yMax] && [$box yMax] > [$blockage yMin] &&
          [$box xMin] < [$blockage xMax] && [$box xMax] > [$blockage xMin]} {
        set open 0
        break
      }
    }
    if {!$open} {
      continue
    }
    set y [$box yMin]
    if {$side eq "west"} {
      for {set x [$box xMin]} {$x + $width <= [$box xMax] && $x + $width / 2 - [$die xMin] <= $reach} {incr x $pitch} {
        lappend slots [list $x $y [$row getOrient] [expr {$x - [$die xMin]}]]
      }
    } else {
      for {set x [expr {[$box xMax] - $width}]} {$x >= [$box xMin] && [$die xMax] - $x - $width / 2 <= $reach} {incr x -$pitch} {
        lappend slots [list $x $y [$row getOrient] [expr {[$die xMax] - $x - $width}]]
      }
    }
  }
  return $slots
}

# each register in the free slot nearest its pin, taken in the order of the pins
set taken {}
foreach {side pattern} $edge_registers {
  set registers {}
  foreach inst [$block getInsts] {
    if {[regexp $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend registers [list $inst [port_pin_y $inst]]
    }
  }
  if {[llength $registers] == 0} {
    error "no register matches $pattern"
  }
  set width [[[lindex $registers 0 0] getMaster] getWidth]
  set height [[[lindex $registers 0 0] getMaster] getHeight]
  set slots [edge_slots $side $width]
  set farthest 0.0
  foreach entry [lsort -integer -index 1 $registers] {
    lassign $entry inst pin_y
    set best ""
    set index 0
    foreach slot $slots {
      lassign $slot x y orient inset
      if {![dict exists $taken [list $x $y]]} {
        set cost [expr {abs($y + $height / 2 - $pin_y) + $inset}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $index]
        }
      }
      incr index
    }
    if {$best eq ""} {
      error "no free slot near the $side edge for [$inst getName]"
    }
    lassign [lindex $slots [lindex $best 1]] x y orient inset
    dict set taken [list $x $y] 1
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set farthest [expr {max($farthest, abs([microns [expr {$y + $height / 2 - $pin_y}]]))}]
  }
  puts [format "edge registers %s %s: %d fixed, up to %.1f um from their pins' rows" \
    $side $pattern [llength $registers] $farthest]
}

# the netlist stays as synthesis and the scan swap left it, so that the
# utilization of the outline can be measured on it
global_placement -density $place_density -random_seed 1

write_db $::env(STAGE_OUT)
