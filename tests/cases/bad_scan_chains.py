import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "scripts"))
from netlist import Netlist

# a netlist copy with chain 3 cut, two flops of chain 5 swapped and a flop
# of chain 15 moved to the core clock
source, chain_file, target = sys.argv[1:4]
design = Netlist(source)
chains = {}
with open(chain_file) as handle:
    for line in handle:
        words = line.split()
        chains[int(words[0])] = [word.strip("{}").replace("\\", "") for word in words[3:]]

# chain 3 cut at its hundredth flop, whose scan input is tied low
changes = {chains[3][99]: {"SCD": "1'b0"}}

# the scan inputs of the tenth and twentieth flops of chain 5 exchanged,
# which shortens the chain by ten and closes the flops between into a loop
early = design.instances[chains[5][9]]
late = design.instances[chains[5][19]]
changes[early.name] = {"SCD": design.reference(late.pins["SCD"])}
changes[late.name] = {"SCD": design.reference(early.pins["SCD"])}

# the fortieth flop of chain 15 clocked by clk instead of hclk
changes[chains[15][39]] = {"CLK": "clk"}

with open(target, "w") as handle:
    handle.write(design.edited(changes))
print(f"cut chain 3 at {chains[3][99]}, swapped {early.name} and {late.name} in chain 5, "
      f"{chains[15][39]} on clk")
