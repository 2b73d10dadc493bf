source flow/settings.tcl
source flow/helpers.tcl

# the rtl ties the scan outputs low, so the netlist is compared without them
read_db $::env(STAGE_IN)
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}

# a clock gate's copy is the same cell on its original's enable and clock, so
# for the proof its tree is hung back on the original and the copy removed;
# the copy's pins are held to the original's first
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {[llength [$net getBTerms]] == 0} {
    set driver [net_source $net]
    if {$driver eq "" || ![regexp {^sg13g2_(buf_\d+|dlygate4sd\d_1)$} [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# the driver of a pin behind the repair's buffers and inverter pairs, with the
# number of inversions on the way
proc logic_source {iterm} {
  set net [$iterm getNet]
  set inverted 0
  while 1 {
    set driver [net_source $net]
    if {$driver eq ""} {
      return [list [$net getName] $inverted]
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      set net [[$driver findITerm A] getNet]
    } elseif {[string match sg13g2_inv_* $master]} {
      set net [[$driver findITerm A] getNet]
      set inverted [expr {!$inverted}]
    } else {
      return [list [$driver getName] $inverted]
    }
  }
}

set folded 0
foreach copy [$block getInsts] {
  if {[[$copy getMaster] getName] ne "sg13g2_slgcp_1" ||
      ![regexp {^(.*)_[A-Za-z]+_(west|east)$} [$copy getName] -> name]} {
    continue
  }
  set original [$block findInst $name]
  if {$original eq "NULL"} {
    continue
  }
  if {[logic_source [$copy findITerm GATE]] ne [logic_source [$original findITerm GATE]]} {
    error "clock gate copy [$copy getName] is not on its original's enable"
  }
  foreach gate [list $copy $original] {
    if {[clock_source [$gate findITerm CLK]] ne "clk"} {
      error "clock gate [$gate getName] is not clocked from clk through buffers"
    }
  }
  set target [[$original findITerm GCLK] getNet]
  set own [[$copy findITerm GCLK] getNet]
  foreach iterm [$own getITerms] {
    if {[$iterm getInst] ne $copy} {
      $iterm disconnect
      $iterm connect $target
    }
  }
  odb::dbInst_destroy $copy
  odb::dbNet_destroy $own
  incr folded
}
puts "clock gate copies folded onto their originals: $folded"

write_verilog $::env(STAGE_OUT)
