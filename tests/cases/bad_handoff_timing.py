import re
import sys

# damaged copies of the timing logs: every figure of the constraints read back
# 2 ps apart, every figure of the netlist at both corners 20 ps from
# sign-off's, and the model's fft_sos setup 0.1 ns late
reread, netlist_slow, netlist_fast, model, folder = sys.argv[1:6]
FIGURE_FIELDS = (4, 6, 8, 10)


def shift(source, target, pattern, fields, amount):
    lines = []
    changed = 0
    for line in open(source):
        if re.match(pattern, line):
            words = line.split()
            for field in fields:
                words[field] = f"{float(words[field]) + amount:.5f}"
            line = " ".join(words) + "\n"
            changed += 1
        lines.append(line)
    if changed != 1:
        sys.exit(f"{source}: {changed} lines match {pattern}")
    open(target, "w").writelines(lines)


shift(reread, f"{folder}/bad_reread.log", r"slack written ", FIGURE_FIELDS, 0.002)
shift(netlist_slow, f"{folder}/bad_netlist_slow.log", r"slack netlist slow ", FIGURE_FIELDS, -0.020)
shift(netlist_fast, f"{folder}/bad_netlist_fast.log", r"slack netlist fast ", FIGURE_FIELDS, -0.020)
shift(model, f"{folder}/bad_ports.log", r"port fft_sos ", (4,), -0.1)
print(f"{folder}: damaged timing logs written")
