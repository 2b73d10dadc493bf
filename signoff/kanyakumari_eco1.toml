# release 1.1: the sticky STATUS.DETECTED bit as a metal-only change of release 1.0
include = ["signoff/kanyakumari.limits.toml", "signoff/kanyakumari_common.toml"]
name = "kanyakumari-eco1"
design = "build/eco1/project/design.json"
patience = 2

[files]
synth = "build/eco1/synth/kanyakumari_patched.v"
def = "build/eco1/flow/final/kanyakumari.def"
gds = "build/eco1/flow/final/kanyakumari.gds"

[decks]
extra_rules = false

# base masks of release 1.0 are ordered: cells, their places, the clock tree,
# pins and outline stay. The change routes on Metal2 to Metal4 alone, and on
# those layers only the nets that the change script lists may differ; the
# other metal and via layers are compared as whole masks with release 1.0's GDS
[frozen]
start = "build/flow/final/kanyakumari.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["Metal2", "Metal3", "Metal4", "Via1", "Via2", "Via3"]
except = [
  # new nets of the take, the sticky register and the STATUS[6] read
  "detected_*", "status_*",
  # nets of release 1.0 that gain a spare load: det_valid, det_flag and det_ready
  # at the east port, the ENABLE rise decode, the STATUS select and read qualifier,
  # the old read data of bit 6, a core reset leaf, a scan enable leaf and the
  # scan input taken over by the new flop
  "net9688", "port_net_024295", "port_net_2624321", "_043100_", "_015274_", "net26509",
  "_060939_", "net16719", "net29550", "u_ifft.transform_cycles[0]",
  # tie nets of the spares put to use, which lose those inputs
  "spare_33_low_0", "spare_33_low_1", "spare_84_low_1", "spare_93_low_0", "spare_93_low_1",
  "spare_93_low_2", "spare_95_low_1", "spare_98_low_1", "spare_100_low_1", "spare_111_low_1",
  "spare_127_low_1", "spare_144_low_1",
]
reason = "metal-only change on the spare cells of release 1.0, which adds STATUS.DETECTED"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
min = 39
max = 39
