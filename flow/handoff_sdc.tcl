source flow/handoff_open.tcl
report_slack original

set sdc $::env(HANDOFF_SDC)
write_sdc -digits 6 $sdc

# port budgets as plain numbers against the clock's edge at its port: each
# -reference_pin gives way to that register's arrival, early for -min and
# late for -max, which is how sign-off's timer reads the reference. The
# router's timer takes the late arrival for an output's -min, 0.084 ns apart
# on pass_out[120] at the fast corner of release 2.2
proc plain_budget {line} {
  if {![regexp {^(set_(input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]*)\}\] (.*)$} \
      $line -> command direction value options pin rest]} {
    return [list $line]
  }
  set sides [lmap side {min max} { expr {[lsearch -exact [regexp -all -inline {\S+} $options] -$side] >= 0 ? $side : [continue]} }]
  if {![llength $sides]} {
    set sides {min max}
  }
  regsub -all -- { -(min|max)(?= |$)} " $options" {} options
  set lines {}
  foreach side $sides {
    set arrival [get_property [get_pins $pin] arrival_${side}_rise]
    set budget [expr {$direction eq "input" ? $value + $arrival : $value - $arrival}]
    lappend lines [format "%s %.6f %s -%s %s" $command $budget [string trim $options] $side $rest]
  }
  return $lines
}

# the writer's stamp and date go, and each driving cell loses the library
# name so that the file reads with either corner's library
set file [open $sdc]
set lines [split [read -nonewline $file] \n]
close $file
set file [open $sdc w]
set converted 0
set heading 1
foreach line $lines {
  if {$heading && [string match "#*" $line]} {
    continue
  }
  set heading 0
  if {[string match "set_driving_cell *" $line]} {
    regsub { -library \S+} $line {} line
  }
  set budgets [plain_budget $line]
  if {[llength $budgets] > 1 || [lindex $budgets 0] ne $line} {
    incr converted
  }
  foreach budget $budgets {
    puts $file $budget
  }
}
close $file
puts "port budgets made plain: $converted"
