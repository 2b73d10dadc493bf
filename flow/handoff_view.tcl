source flow/handoff_open.tcl
write_timing_model -library_name ${top}_$corner $::env(HANDOFF_LIBERTY)
