# checkpoint of the stage before, with its libraries and constraints
read_db $::env(STAGE_IN)
foreach lib $slow_libs {
  read_liberty $lib
}
source flow/read_constraints.tcl
source $rc_file
set_routing_layers -signal $signal_layers -clock $signal_layers
set_dont_use $flow_dont_use
