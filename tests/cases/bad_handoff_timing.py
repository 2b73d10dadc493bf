import re
import sys

# damaged copies of the timing logs: the constraints read back 2 ps apart, the
# netlist 20 ps from sign-off's hold, and the model's fft_sos setup 0.1 ns late
reread, netlist, model, folder = sys.argv[1:5]


def shift(source, target, pattern, field, amount):
    lines = []
    changed = 0
    for line in open(source):
        if re.match(pattern, line):
            fields = line.split()
            fields[field] = f"{float(fields[field]) + amount:.5f}"
            line = " ".join(fields) + "\n"
            changed += 1
        lines.append(line)
    if changed != 1:
        sys.exit(f"{source}: {changed} lines match {pattern}")
    open(target, "w").writelines(lines)


shift(reread, f"{folder}/bad_reread.log", r"slack written ", 4, 0.002)
shift(netlist, f"{folder}/bad_netlist.log", r"slack netlist fast ", 6, -0.020)
shift(model, f"{folder}/bad_ports.log", r"port fft_sos ", 4, -0.1)
print(f"{folder}: damaged timing logs written")
