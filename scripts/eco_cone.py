#!/usr/bin/env python3
"""Print the fan-in cone of register inputs in a netlist, up to registers and
ports, one gate a line with its inputs.

Usage: eco_cone.py NETLIST REGISTER:PIN [REGISTER:PIN ...]
"""

import re
import sys

netlist_file = sys.argv[1]
text = open(netlist_file).read()
instances = {}
driver = {}
outputs = {"X", "Y", "Q", "Q_N", "L_LO", "L_HI", "GCLK"}
for master, name, body in re.findall(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\S+)\s*\((.*?)\);", text, re.S | re.M):
    name = name.lstrip("\\")
    pins = {p: n.strip().lstrip("\\").strip() for p, n in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
    instances[name] = (master, pins)
    for pin, net in pins.items():
        if pin in outputs:
            driver[net] = (name, pin)


def is_register(master):
    return re.match(r"sg13g2_(s?df|dl)", master) or master.startswith("RM_")


def walk(net, seen, lines, depth):
    if net in seen or depth > 12:
        return
    seen.add(net)
    if net not in driver:
        lines.append("%s  port or constant" % net)
        return
    inst, pin = driver[net]
    master, pins = instances[inst]
    if is_register(master):
        lines.append("%s  register %s.%s" % (net, inst.split("$")[0], pin))
        return
    inputs = " ".join("%s=%s" % (p, n) for p, n in sorted(pins.items()) if p not in outputs)
    lines.append("%s  %s %s  %s" % (net, master, inst, inputs))
    for p, n in sorted(pins.items()):
        if p not in outputs:
            walk(n, seen, lines, depth + 1)


for target in sys.argv[2:]:
    register, pin = target.rsplit(":", 1)
    names = [name for name in instances if name.split("$")[0] == register and is_register(instances[name][0])]
    if len(names) != 1:
        sys.exit("register %s: %d matches" % (register, len(names)))
    lines = []
    walk(instances[names[0]][1][pin], set(), lines, 0)
    print("%s (%s) %s, %d nets" % (register, instances[names[0]][0], pin, len(lines)))
    for line in lines:
        print("  " + line)
