# a spare cell is in use once its output drives a load, after a metal-only change
proc spare_in_use {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        return 1
      }
    }
  }
  return 0
}
