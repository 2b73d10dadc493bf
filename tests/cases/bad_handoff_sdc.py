import sys

# a copy of a hand-off SDC with a helper call, a path of this machine and a variable
source, target = sys.argv[1:3]
lines = open(source).read().splitlines()
lines += [
    "source /opt/signoff/sdc.tcl",
    "set_input_delay -clock clk -max 2.5 [get_ports {fft_sos}] {*}[at_mean_arrival clk]",
    "set_max_delay $crossing_bound -from [get_clocks {clk}] -to [get_clocks {hclk}]",
]
open(target, "w").write("\n".join(lines) + "\n")
print(f"{target}: planted a helper call, a machine path and a variable")
