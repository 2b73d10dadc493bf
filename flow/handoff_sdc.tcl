source flow/handoff_open.tcl
report_slack original

set sdc $::env(HANDOFF_SDC)
write_sdc -digits 6 $sdc

# the writer's stamp goes, and each driving cell loses the library name so
# that the file reads with either corner's library
set file [open $sdc]
set lines [split [read -nonewline $file] \n]
close $file
set file [open $sdc w]
foreach line $lines {
  if {[regexp {^# (generated-by|libraries):} $line]} {
    continue
  }
  if {[string match "set_driving_cell *" $line]} {
    regsub { -library \S+} $line {} line
  }
  puts $file $line
}
close $file
