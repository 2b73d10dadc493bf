source flow/settings.tcl
source flow/helpers.tcl
source flow/open_design.tcl

# the netlist stays as synthesis and the scan swap left it, so that the
# utilization of the outline can be measured on it
global_placement -density $place_density -random_seed 1

write_db $::env(STAGE_OUT)
