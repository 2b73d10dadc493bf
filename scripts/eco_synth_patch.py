#!/usr/bin/env python3
"""Patch a synthesized netlist with the registers whose function a change of
the RTL moved: each listed register and its whole fan-in cone, up to
registers and ports, are copied from the netlist of the patched RTL into the
netlist of the release before, and gates left without a load are removed.

Flat synthesis of the patched RTL restructures logic far from the change,
so the release before's netlist, patched so, is the one that the changed
layout is compared with; its own equivalence with the patched RTL is proved
separately.

Usage: eco_synth_patch.py OLD.v NEW.v OUT.v [--unscanned OUT2.v] REGISTER [REGISTER ...]

OUT2.v is the same netlist without the scan_out port, which the RTL ties low,
for the equivalence run.
"""

import re
import sys

old_file, new_file, out_file = sys.argv[1:4]
registers = sys.argv[4:]
unscanned_file = None
if registers[:1] == ["--unscanned"]:
    unscanned_file = registers[1]
    registers = registers[2:]
outputs = {"X", "Y", "Q", "Q_N", "L_LO", "L_HI", "GCLK"}
instance_pattern = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\S+)\s*\((.*?)\);\n", re.S | re.M)


def read(path):
    text = open(path).read()
    instances = []
    for match in instance_pattern.finditer(text):
        master, name, body = match.groups()
        pins = {p: n.strip() for p, n in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        instances.append((master, name, pins))
    first = instance_pattern.search(text).start()
    last = list(instance_pattern.finditer(text))[-1].end()
    return text[:first], instances, text[last:]


def plain(name):
    return name.lstrip("\\").strip()


def is_register(master):
    return re.match(r"sg13g2_(s?df|dl)", master) or master.startswith("RM_")


old_header, old_instances, old_footer = read(old_file)
new_header, new_instances, new_footer = read(new_file)

new_driver = {}
for index, (master, name, pins) in enumerate(new_instances):
    for pin, net in pins.items():
        if pin in outputs:
            new_driver[net] = index

# cones of the listed registers in the new netlist
copied = set()
leaves = set()
targets = []
for register in registers:
    found = [i for i, (m, n, p) in enumerate(new_instances) if plain(n).split("$")[0] == register and is_register(m)]
    if len(found) != 1:
        sys.exit("register %s: %d matches in %s" % (register, len(found), new_file))
    targets.append(found[0])
    pending = [net for pin, net in new_instances[found[0]][2].items() if pin not in outputs]
    while pending:
        net = pending.pop()
        if net not in new_driver:
            leaves.add(net)
            continue
        index = new_driver[net]
        master, name, pins = new_instances[index]
        if is_register(master):
            leaves.add(net)
            continue
        if index in copied:
            continue
        copied.add(index)
        pending.extend(n for p, n in pins.items() if p not in outputs)

# leaves: ports and constants by name, register outputs by register and pin
old_by_register = {}
for index, (master, name, pins) in enumerate(old_instances):
    if is_register(master):
        old_by_register[plain(name).split("$")[0]] = index
target_names = {plain(new_instances[i][1]).split("$")[0] for i in targets}
renamed = {}
extra_wires = []
for net in leaves:
    if net not in new_driver:
        renamed[net] = net
        continue
    master, name, pins = new_instances[new_driver[net]]
    register = plain(name).split("$")[0]
    pin = [p for p, n in pins.items() if n == net][0]
    if register in target_names:
        continue
    if register not in old_by_register:
        sys.exit("register %s of the cone is not in %s" % (register, old_file))
    old_pins = old_instances[old_by_register[register]][2]
    if old_pins.get(pin):
        renamed[net] = old_pins[pin]
    else:
        wire = "eco_%s_%s" % (re.sub(r"\W", "_", register), pin)
        old_pins[pin] = wire
        extra_wires.append(wire)
        renamed[net] = wire


def new_net(net):
    if net in renamed:
        return renamed[net]
    if net.startswith("\\"):
        return net
    wire = "eco" + net if net.startswith("_") else "eco_" + net
    if wire not in extra_wires:
        extra_wires.append(wire)
    return wire


# the listed registers keep their output nets; a new one declares its net
old_nets = set()
for master, name, pins in old_instances:
    old_nets.update(pins.values())
for index in targets:
    for pin, net in new_instances[index][2].items():
        if pin in outputs:
            renamed[net] = net
            if net not in old_nets and net not in extra_wires:
                extra_wires.append(net)

replaced = {plain(n).split("$")[0] for m, n, p in (new_instances[i] for i in targets)}
kept = [(m, n, p) for m, n, p in old_instances if not (is_register(m) and plain(n).split("$")[0] in replaced)]
added = []
for index in sorted(copied) + targets:
    master, name, pins = new_instances[index]
    if index in copied:
        name = "\\eco_" + plain(name) + " " if name.startswith("\\") else "eco" + name if name.startswith("_") else "eco_" + name
    added.append((master, name, {p: new_net(n) for p, n in pins.items()}))

# gates of the release before left without a load
instances = kept + added
while True:
    loads = set()
    for master, name, pins in instances:
        loads.update(n for p, n in pins.items() if p not in outputs)
    header_ports = set(re.findall(r"\b(?:output)\s+(?:\[[^]]*\]\s*)?(\w+)", old_header))
    dead = [i for i, (m, n, p) in enumerate(instances)
            if not is_register(m) and "tie" not in m
            and all(net not in loads and re.sub(r"\[.*", "", net) not in header_ports
                    for pin, net in p.items() if pin in outputs)]
    if not dead:
        break
    dead = set(dead)
    instances = [item for i, item in enumerate(instances) if i not in dead]

# an escaped name ends at white space
def spaced(net):
    return net + " " if net.startswith("\\") else net


with open(out_file, "w") as out:
    out.write("// written by scripts/eco_synth_patch.py: %s patched with %s from %s\n"
              % (old_file, " ".join(registers), new_file))
    out.write(old_header)
    for wire in extra_wires:
        out.write("  wire %s;\n" % spaced(wire))
    for master, name, pins in instances:
        body = ",\n".join("    .%s(%s)" % (p, spaced(n)) for p, n in pins.items())
        out.write("  %s %s (\n%s\n  );\n" % (master, spaced(name.strip()), body))
    out.write(old_footer)
if unscanned_file:
    text = open(out_file).read()
    text = re.sub(r"(\bscan_in), scan_out,", r"\1,", text, count=1)
    text = re.sub(r"\n(\s*)output (\[\d+:0\]) scan_out;", r"\n\1wire \2 unused_scan_out;", text, count=1)
    text = re.sub(r"\bscan_out\[", "unused_scan_out[", text)
    open(unscanned_file, "w").write(text)

print("%d gates and %d registers copied, %d leaves, %d instances of the release before removed"
      % (len(copied), len(targets), len(leaves), len(old_instances) + len(added) - len(instances)))
