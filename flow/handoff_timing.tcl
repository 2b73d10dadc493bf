source flow/handoff_open.tcl
report_slack $::env(HANDOFF_LABEL)
