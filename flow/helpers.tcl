proc snap {value grid} {
  expr {round($value / $grid) * $grid}
}

proc microns {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc dbu {value} {
  expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc is_flop {master} {
  expr {[$master isSequential] && [$master findMTerm D] ne "NULL" && [$master findMTerm CLK] ne "NULL"}
}

# macros of the kit's two-port sram, keyed by their wrapper's instance name
proc find_macros {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    if {![regexp {^(?:.*[./])?([^./]+)[./]macro$} [$inst getName] -> wrapper]} {
      error "macro [$inst getName] is not the instance 'macro' of a wrapper"
    }
    dict set found $wrapper $inst
  }
  return $found
}

# the clock port behind a clock pin, through clock gates and buffers
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set through ""
    foreach name {CLK A} {
      set input [$driver findITerm $name]
      if {$input ne "NULL"} {
        set through $input
        break
      }
    }
    if {$through eq ""} {
      break
    }
    set net [$through getNet]
  }
  return ""
}

# the flop or tie cell that drives a net, if no logic stands between
proc net_source {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getInst]
    }
  }
  return ""
}

# first stage of a synchronizer: loads a constant or a flop of the other clock
proc is_first_stage {inst domain} {
  set source [net_source [[$inst findITerm D] getNet]]
  if {$source eq ""} {
    return 0
  }
  set master [$source getMaster]
  if {[string match *tie* [$master getName]]} {
    return 1
  }
  if {[is_flop $master] && [clock_root [$source findITerm CLK]] ne $domain} {
    return 1
  }
  return 0
}
