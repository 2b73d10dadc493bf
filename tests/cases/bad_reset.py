import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "scripts"))
from netlist import Netlist, read_lef

# a netlist copy whose det_valid register has its reset tied off
source, target = sys.argv[1:3]
design = Netlist(source)
design.hook_directions(read_lef(sys.argv[3:]))
_, (flop, _), _ = design.source("det_valid")
changes = {flop.name: {"RESET_B": "1'b1"}}

with open(target, "w") as handle:
    handle.write(design.edited(changes))
print(f"tied off the reset of {flop.name}")
