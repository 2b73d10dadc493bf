# checkpoint of the stage before, timed at the slow and the fast corner
define_corners slow fast
read_db $::env(STAGE_IN)
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
source $rc_file
set_routing_layers -signal $signal_layers -clock $signal_layers
set_dont_use $flow_dont_use

# behind the tree the port budgets count from the registers' mean arrival,
# which the constraints measure as they are read
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  estimate_parasitics -placement
}
source flow/read_corner_constraints.tcl
