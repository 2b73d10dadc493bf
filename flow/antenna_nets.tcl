source flow/settings.tcl

# nets that break an antenna rule as sign-off reads the routed layout, each
# with the gate pin where it breaks
foreach lef $lef_files {
  read_lef $lef
}
read_def $::env(ANTENNA_DEF)
set report $::env(ANTENNA_NETS).rpt
check_antennas -report_file $report

set file [open $report]
set text [read $file]
close $file
set found {}
set net ""
foreach line [split $text \n] {
  if {[regexp {^Net: (\S+)} $line -> net]} {
    continue
  }
  if {$net ne "" && [regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
    lappend found "$net $pin"
    set net ""
  }
}
set file [open $::env(ANTENNA_NETS) w]
puts $file [join $found \n]
close $file
puts "antenna nets: [llength $found]"
