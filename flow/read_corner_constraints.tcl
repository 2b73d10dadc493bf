# an input that drives nothing, such as haddr[1:0], is listed as an
# unconstrained endpoint once its delay has a reference pin; it starts no
# path, so the check is made again without such ports
if {[catch {source flow/read_constraints.tcl} message]} {
  if {$message ne "check_setup is not clean"} {
    error $message
  }
  set block [ord::get_db_block]
  set left {}
  foreach line [split $setup_report \n] {
    set line [string trim $line]
    if {$line eq "" || [string match "Warning: There are * unconstrained endpoints." $line]} {
      continue
    }
    set bterm [$block findBTerm $line]
    if {$bterm ne "NULL" && ([$bterm getNet] eq "NULL" || [llength [[$bterm getNet] getITerms]] == 0)} {
      puts "input $line drives nothing"
      continue
    }
    lappend left $line
  }
  if {[llength $left]} {
    error "check_setup is not clean: $left"
  }
}
