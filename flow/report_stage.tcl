# worst slack of one corner, from the end of each path group
proc corner_slack {corner side} {
  with_output_to_variable text {
    report_checks -path_delay $side -scenes $corner -format end -group_path_count 1 -digits 3
  }
  set worst ""
  foreach line [split $text \n] {
    if {[regexp {\s(-?\d+\.\d+)\s+\((?:MET|VIOLATED)\)} $line -> slack]} {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# summary, paths and limits of a stage, at both corners
proc report_stage {stage} {
  set reports $::env(FLOW_BUILD)/reports/$stage
  file mkdir $reports
  foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -group_path_count 20 -format end -digits 3 > $reports/setup_ends_$corner.rpt
    report_checks -path_delay max -scenes $corner -group_path_count 5 -fields {fanout cap slew} -digits 3 > $reports/setup_paths_$corner.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 20 -format end -digits 3 > $reports/hold_ends_$corner.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 5 -fields {fanout cap slew} -digits 3 > $reports/hold_paths_$corner.rpt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
  report_design_area > $reports/area.rpt
  set summary [list "stage $stage"]
  foreach corner {slow fast} {
    lappend summary "setup $corner [corner_slack $corner max]"
    lappend summary "hold $corner [corner_slack $corner min]"
  }
  with_output_to_variable text {
    report_tns -max -digits 3
    report_tns -min -digits 3
    report_design_area
  }
  lappend summary [string trim $text]
  set summary [join $summary \n]
  puts $summary
  set file [open $reports/summary.rpt w]
  puts $file $summary
  close $file
}

proc save_stage {} {
  write_db $::env(STAGE_OUT)
  write_def [file rootname $::env(STAGE_OUT)].def
}

# The router's extractor has no corner scaling, so each corner is extracted
# by the open extractor from a DEF of the present layout; both run side by side.
proc extract_corners {name} {
  set folder $::env(FLOW_BUILD)/extract
  file mkdir $folder
  set def $folder/$name.def
  write_def $def
  set jobs {}
  foreach corner {slow fast} {
    file delete $folder/${name}_$corner.spef
    lappend jobs "EXTRACT_DEF=$def EXTRACT_CORNER=$corner EXTRACT_SPEF=$folder/${name}_$corner.spef $::env(EXTRACT_RUN) flow/extract_corner.tcl > $folder/${name}_$corner.log 2>&1 &"
  }
  exec bash -c "[join $jobs \n]\nwait"
  foreach corner {slow fast} {
    if {![file exists $folder/${name}_$corner.spef]} {
      error "no $corner extraction of $name, see $folder/${name}_$corner.log"
    }
    read_spef -corner $corner $folder/${name}_$corner.spef
  }
  file delete $def
}
