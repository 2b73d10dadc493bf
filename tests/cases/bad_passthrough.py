import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "scripts"))
from netlist import Netlist, read_lef

# a netlist copy with a third stage on pass-through bit 7 and a bypass of stage 2 on bit 9
source, target = sys.argv[1:3]
design = Netlist(source)
design.hook_directions(read_lef(sys.argv[3:]))
third_net, (third, _), _ = design.source("pass_out[7]")
bypassed_net, (bypassed, _), _ = design.source("pass_out[9]")

changes = {
    third.name: {"Q": "extra_stage_d"},
    bypassed.name: {"Q": "bypassed_stage_q"},
}
declarations = "\n wire extra_stage_d;\n wire bypassed_stage_q;"
additions = (
    f" sg13g2_sdfrbp_1 extra_stage (.CLK(clk), .D(extra_stage_d), .Q({design.reference(third_net)}),\n"
    f"    .RESET_B({design.reference(third.pins['RESET_B'])}), .SCD(1'b0), .SCE(1'b0));\n"
    f" assign {design.reference(bypassed_net)} = {design.reference(bypassed.pins['D'])};\n"
)

with open(target, "w") as handle:
    handle.write(design.edited(changes, declarations, additions))
print(f"third stage after {third.name}, bypass around {bypassed.name}")
