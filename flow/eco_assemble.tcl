source flow/settings.tcl

foreach lef $lef_files {
  read_lef $lef
}
read_def $::env(ECO_DEF)
write_db $::env(STAGE_OUT)
write_def [file rootname $::env(STAGE_OUT)].def
