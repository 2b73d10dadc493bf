set ::clock_tree_built 1
source flow/settings.tcl
source flow/route_settings.tcl
source flow/helpers.tcl
source flow/report_stage.tcl
set flow_sdc constraints/func.sdc
source flow/open_corners.tcl

set out $::env(SHIFT_DIR)
# the layout with fill lists every endpoint, since hold repair leaves
# thousands within a few ps of each other and one of the worst without fill
# can drop out of the first 2,000 with it
set listed {plain 2000 fill 100000}
foreach version {plain fill} {
  foreach corner {slow fast} {
    read_spef -corner $corner $out/${version}_$corner.spef
  }
  set count [dict get $listed $version]
  report_checks -path_delay max -scenes slow -group_path_count $count -endpoint_path_count 1 \
    -format end -digits 4 > $out/${version}_setup_slow.rpt
  report_checks -path_delay min -scenes fast -group_path_count $count -endpoint_path_count 1 \
    -format end -digits 4 > $out/${version}_hold_fast.rpt

  # worst slack of the functional mode at each corner
  set file [open $out/${version}_corners.txt w]
  foreach corner {slow fast} {
    puts $file "setup $corner [corner_slack $corner max]"
    puts $file "hold $corner [corner_slack $corner min]"
  }
  close $file
}
