# release 1.1: the changed nets stay below Metal5 and TopMetal1, which carry the grid
set eco_signal_layers Metal2-Metal4
set eco_bottom_layer Metal2
set eco_top_layer Metal4

# spares: the take's repeaters, and the limit on every net that gains a load
set eco_repeater_spacing 450.0
set max_fanout 8
