# a spare cell is in use once a metal change makes it drive logic, directly
# or through other spares; ties and the spare flops' clock buffers are not
proc spare_in_use {inst {seen {}}} {
  if {[lsearch -exact $seen $inst] >= 0} {
    return 0
  }
  lappend seen $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      set other [$load getInst]
      if {![$load isInputSignal] || $other eq $inst} {
        continue
      }
      if {![string match spare* [$other getName]] || [spare_in_use $other $seen]} {
        return 1
      }
    }
  }
  return 0
}
