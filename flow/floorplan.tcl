source flow/settings.tcl
source flow/helpers.tcl

foreach lef $lef_files {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $::env(STAGE_IN)
link_design $top
source flow/read_constraints.tcl

set db [ord::get_db]
set block [ord::get_db_block]

# area after scan insertion, every flop counted as the scan flop it becomes
set scan_area [microns [microns [[$db findMaster $scan_master] getArea]]]
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [microns [microns [$master getArea]]]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[is_flop $master]} {
    incr flop_count
    set cell_area [expr {$cell_area + $scan_area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# outline, held from the first revision; the cells may fill less of it
lassign $core_size core_width core_height
set filled [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
if {$filled > $utilization} {
  error [format "cells and macros fill %.2f%% of the held core, above %.0f%%" [expr {100 * $filled}] [expr {100 * $utilization}]]
}
lassign $core_margin margin_bottom margin_top margin_left margin_right
set die_width [expr {$core_width + $margin_left + $margin_right}]
set die_height [expr {$core_height + $margin_bottom + $margin_top}]
puts [format "floorplan: %d flops, cells %.0f um2, macros %.0f um2, core %.1f x %.1f um, %.2f%% filled" \
  $flop_count $cell_area $macro_area $core_width $core_height [expr {100 * $filled}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_left $margin_bottom [expr {$margin_left + $core_width}] [expr {$margin_bottom + $core_height}]]

# tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1
make_tracks TopMetal2

# bands from north to south; the logic bands share what rows and fixed bands leave
set macros [find_macros $sram_master]
set sample [dict get $macros sb0]
set macro_width [microns [[$sample getMaster] getWidth]]
set macro_height [microns [[$sample getMaster] getHeight]]
set logic_height [expr {$core_height - 6 * $macro_height}]
dict for {band height} $fixed_bands {
  set logic_height [expr {$logic_height - $height}]
}
set share_sum [tcl::mathop::+ {*}[dict values $logic_band_share]]
set top_y [expr {$margin_bottom + $core_height}]
foreach band $band_order {
  if {[dict exists $fixed_bands $band]} {
    set height [dict get $fixed_bands $band]
  } elseif {[dict exists $logic_band_share $band]} {
    set height [expr {$logic_height * [dict get $logic_band_share $band] / $share_sum}]
  } else {
    set height $macro_height
  }
  set low_y [expr {$top_y - $height}]
  if {$band eq [lindex $band_order end]} {
    set low_y $margin_bottom
  } elseif {![dict exists $fixed_bands $band] && ![dict exists $logic_band_share $band]} {
    set low_y [expr {$margin_bottom + floor(($low_y - $margin_bottom) / $row_height) * $row_height}]
  }
  dict set span $band [list $low_y $top_y]
  puts [format "band %-5s %8.2f .. %8.2f" $band $low_y $top_y]
  set top_y $low_y
}
lassign [dict get $span [lindex $band_order end]] low_y high_y
if {$logic_height < 150 || $high_y - $low_y < 0.5 * [dict get $fixed_bands [lindex $band_order end]]} {
  error "the outline leaves too little room for the logic bands"
}

# macros in three columns, centred, with channels between them
set column_x {}
set x [snap [expr {$margin_left + ($core_width - 3 * $macro_width - [tcl::mathop::+ {*}$macro_gaps]) / 2}] $site_width]
foreach gap [concat $macro_gaps 0] {
  lappend column_x $x
  set x [snap [expr {$x + $macro_width + $gap}] $site_width]
}
foreach {row orientation wrappers} $macro_rows {
  lassign [dict get $span $row] low_y high_y
  if {[llength $wrappers] != 3} {
    error "row $row does not have three columns"
  }
  foreach wrapper $wrappers x $column_x {
    if {$wrapper eq ""} {
      continue
    }
    if {![dict exists $macros $wrapper]} {
      error "no macro found for wrapper $wrapper"
    }
    set inst [dict get $macros $wrapper]
    place_macro -macro_name [$inst getName] -location [list $x $low_y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
  }
}
if {[llength [dict keys $macros]] != 16} {
  error "found [llength [dict keys $macros]] macros, not 16"
}

# rows keep a halo from the macros, and the channels between macros stay free
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
foreach {row orientation wrappers} $macro_rows {
  lassign [dict get $span $row] low_y high_y
  for {set column 0} {$column < 2} {incr column} {
    if {[lindex $wrappers $column] eq ""} {
      continue
    }
    set left [expr {[lindex $column_x $column] + $macro_width}]
    create_blockage -region [list $left $low_y [lindex $column_x [expr {$column + 1}]] $high_y]
  }
}

# cut_rows keeps rows about a row farther from the macros than the halo,
# which leaves channel Q no row over the macro columns; a row that keeps
# macro_halo_y from both macro faces is laid again over the whole width
lassign [dict get $span row4] upper_face
set lower_face [expr {[lindex [dict get $span row5] 0] + $macro_height}]
set channel_row ""
for {set y $margin_bottom} {$y + $row_height <= $upper_face - $macro_halo_y + 0.001} {set y [expr {$y + $row_height}]} {
  if {$y >= $lower_face + $macro_halo_y - 0.001} {
    set channel_row $y
  }
}
if {$channel_row eq ""} {
  error "channel Q has no room for a row $macro_halo_y um from the macros"
}
set core_box [$block getCoreArea]
set row_orient ""
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] == [dbu $channel_row]} {
    set row_orient [$row getOrient]
    set row_site [$row getSite]
    odb::dbRow_destroy $row
  }
}
if {$row_orient eq ""} {
  error "no row at [format %.2f $channel_row] um to lay again across channel Q"
}
odb::dbRow_create $block ROW_CHANNEL_Q $row_site [$core_box xMin] [dbu $channel_row] $row_orient HORIZONTAL \
  [expr {[$core_box dx] / [dbu $site_width]}] [dbu $site_width]
puts [format "channel Q row at %.2f um" $channel_row]

# channels P and Q carry the pass-through and load wires west to east, so
# logic from the bands beside them is held to a part of their rows
foreach channel {P Q} {
  lassign [dict get $span $channel] low_y high_y
  create_blockage -region [list $margin_left $low_y [expr {$margin_left + $core_width}] $high_y] \
    -max_density $channel_density
}

# pins, spread evenly along a stretch of one side and alternating over the layers given
proc place_pin_stretch {names side layers from to} {
  global die_width die_height pin_length track_pitch_x track_pitch_y
  set count [llength $names]
  set step [expr {double($to - $from) / $count}]
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $step}]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    switch $side {
      west  { set location [list [expr {$pin_length / 2}] [snap $along $track_pitch_y]] }
      east  { set location [list [expr {$die_width - $pin_length / 2}] [snap $along $track_pitch_y]] }
      south { set location [list [snap $along $track_pitch_x] [expr {$pin_length / 2}]] }
      north { set location [list [snap $along $track_pitch_x] [expr {$die_height - $pin_length / 2}]] }
    }
    if {$side in {west east}} {
      set size [list $pin_length 0.2]
    } else {
      set size [list 0.2 $pin_length]
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    incr index
  }
}

proc bus {name first last} {
  set bits {}
  set step [expr {$last >= $first ? 1 : -1}]
  for {set bit $first} {$bit != $last + $step} {incr bit $step} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

proc band_stretch {band} {
  global span pin_inset
  lassign [dict get $span $band] low high
  list [expr {$high - $pin_inset}] [expr {$low + $pin_inset}]
}

# west: lanes 0 and 1 face band A, lanes 2 and 3 band B, the pass-through channel P
place_pin_stretch [concat [bus fft_data 0 31] fft_valid fft_sos [bus fft_data 32 63]] west Metal3 {*}[band_stretch A]
place_pin_stretch [bus fft_data 64 127] west Metal3 {*}[band_stretch B]
lassign [dict get $span P] low high
place_pin_stretch [bus pass_in 0 129] west {Metal3 Metal5} [expr {$high - 5}] [expr {$low + 5}]

# east: pass-through at channel P, the result beside the detector in band C
place_pin_stretch [bus pass_out 0 129] east {Metal3 Metal5} [expr {$high - 5}] [expr {$low + 5}]
place_pin_stretch [concat det_valid det_ready det_flag [bus det_lag 0 8] [bus det_metric 0 15]] east Metal3 {*}[band_stretch C]

# north: the ahb-lite slave, over the middle of the edge
set ahb_pins [concat hsel [bus htrans 0 1] hwrite [bus hsize 0 2] hready [bus haddr 0 11] [bus hwdata 0 31] \
  [bus hrdata 0 31] hreadyout hresp]
set middle [expr {$die_width / 2}]
place_pin_stretch $ahb_pins north Metal2 [expr {$middle - 2.0 * [llength $ahb_pins]}] [expr {$middle + 2.0 * [llength $ahb_pins]}]

# south: clocks, resets and test controls in the middle, each chain's ports below its stretch of the core
set control_pins {mbist_start mbist_done mbist_fail scan_en clk rst_n hclk hresetn test_mode}
place_pin_stretch $control_pins south Metal2 [expr {$middle - 40}] [expr {$middle + 40}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set x [expr {$margin_left + ($chain + 0.5) * $core_width / $scan_chains}]
  place_pin_stretch [list "scan_in\[$chain\]" "scan_out\[$chain\]"] south Metal2 [expr {$x - 4}] [expr {$x + 4}]
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0 || [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "pins without a place: $unplaced"
}

write_db $::env(STAGE_OUT)
