source flow/settings.tcl
source flow/route_settings.tcl

foreach lef $lef_files {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# metal fill of the GDS, where asked for, as grounded shapes of VSS
if {[info exists ::env(EXTRACT_FILL)]} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set wire [odb::dbSWire_create [$block findNet VSS] ROUTED]
  set count 0
  set file [open $::env(EXTRACT_FILL)]
  while {[gets $file line] >= 0} {
    lassign $line name left bottom right top
    odb::dbSBox_create $wire [$tech findLayer $name] $left $bottom $right $top FILLWIRE
    incr count
  }
  close $file
  puts "fill shapes added: $count"
}

# one model of nominal rules, scaled to the corner's capacitance
set corner $::env(EXTRACT_CORNER)
set capacitance_factor [dict get $corner_capacitance $corner]
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $extraction_rules
adjust_rc -res_factor 1.0 -cc_factor $capacitance_factor -gndc_factor $capacitance_factor
write_spef $::env(EXTRACT_SPEF).part
file rename -force $::env(EXTRACT_SPEF).part $::env(EXTRACT_SPEF)
