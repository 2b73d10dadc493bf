source flow/settings.tcl
source flow/route_settings.tcl

set out $::env(HANDOFF_DIR)
file mkdir $out
foreach lef $lef_files {
  read_lef $lef
}
read_db $::env(FLOW_BUILD)/final/$top.odb

# abstract, pins in the order of the top module's ports
write_abstract_lef -bloat_occupied_layers $out/$top.lef
write_verilog $out/$top.v

# nominal extraction; the corners scale its capacitance as sign-off does
extract_parasitics -ext_model_file $extraction_rules
write_spef $out/${top}_nominal.spef
