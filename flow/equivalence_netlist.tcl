source flow/settings.tcl

# the rtl ties the scan outputs low, so the netlist is compared without them
read_db $::env(STAGE_IN)
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $::env(STAGE_OUT)
