source flow/settings.tcl
source flow/route_settings.tcl

set out $::env(HANDOFF_DIR)
read_db $::env(HANDOFF_DB)

# the router's abstract, which scripts/handoff_lef.py orders and opens at the pins
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_WORK)/${top}_router.lef

# fill cells hold no devices, so the netlist for the chip's LVS leaves them
# out; decap and antenna diodes stay, with their supply pins
write_verilog $out/$top.v
write_verilog -include_pwr_gnd -remove_cells $fill_cells $out/${top}_lvs.v
