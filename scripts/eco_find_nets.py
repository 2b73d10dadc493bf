#!/usr/bin/env python3
"""Find the nets that the STATUS.DETECTED change connects to, by query on
the final netlist of release 1.0.

Register outputs, ports and register inputs are found by name. The two
decode nets of the read path are found by their function: every net in the
fan-in of the STATUS read bits is simulated against the registers it depends
on, and those equal to the wanted decode are kept.

Usage: eco_find_nets.py NETLIST LIBERTY OUT.tcl
"""

import random
import re
import sys

import numpy as np

netlist_file, liberty_file, out_file = sys.argv[1:4]

# cell functions from Liberty
functions = {}
sequential = set()
cell = None
pin = None
for line in open(liberty_file):
    match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
    if match:
        cell = match.group(1)
        functions[cell] = {}
        continue
    if re.match(r'\s*(ff|latch)\s*\(', line) and cell:
        sequential.add(cell)
    match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
    if match:
        pin = match.group(1)
        continue
    match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
    if match and cell and pin:
        functions[cell][pin] = match.group(1)

# instances and their connections
text = open(netlist_file).read()
instances = {}
driver = {}
loads = {}
for master, name, body in re.findall(r'^\s*(sg13g2_\w+|RM_\w+)\s+(\S+)\s*\((.*?)\);', text, re.S | re.M):
    name = name.lstrip("\\")
    pins = {p: n.strip().lstrip("\\").strip() for p, n in re.findall(r'\.(\w+)\(([^()]*)\)', body)}
    instances[name] = (master, pins)
    outputs = functions.get(master, {})
    for pin_name, net in pins.items():
        if pin_name in outputs or master.startswith("RM_") and "DOUT" in pin_name:
            driver[net] = (name, pin_name)
        else:
            loads.setdefault(net, []).append((name, pin_name))


def register(prefix):
    found = [name for name in instances if re.fullmatch(re.escape(prefix) + r"\$_[A-Z0-9_]+_", name)]
    if len(found) != 1:
        sys.exit("register %s: %d matches" % (prefix, len(found)))
    return found[0]


def pin_net(inst, pin_name):
    return instances[inst][1][pin_name]


def is_combinational(master):
    return master in functions and master not in sequential and bool(functions[master]) \
        and "tie" not in master and "IQ" not in "".join(functions[master].values())


# fan-in cones stop at registers, ports and ties; their nets are the variables
def leaf_name(net):
    if net not in driver:
        return "port " + net
    inst, pin_name = driver[net]
    master = instances[inst][0]
    if is_combinational(master):
        return None
    return "%s.%s" % (inst.split("$")[0], pin_name)


def cone(net, depth, found):
    if net in found:
        return
    found[net] = leaf_name(net)
    if found[net] is not None or depth == 0:
        return
    inst, pin_name = driver[net]
    for input_pin, input_net in instances[inst][1].items():
        if input_pin not in functions[instances[inst][0]]:
            cone(input_net, depth - 1, found)


def evaluate(net, values, cache):
    if net in cache:
        return cache[net]
    leaf = leaf_name(net)
    if leaf is not None:
        result = values[leaf]
    else:
        inst, pin_name = driver[net]
        master, pins = instances[inst]
        expression = functions[master][pin_name]
        names = {p: evaluate(n, values, cache) for p, n in pins.items() if p not in functions[master]}
        python = expression.replace("!", "~").replace("*", "&").replace("+", "|")
        python = re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: "names['%s']" % m.group(1), python)
        result = eval(python)
    cache[net] = result
    return result


# registers the wanted decodes read
words = [register("u_registers.command_word[%d]" % bit) for bit in range(10)]
state = [register("u_registers.state[%d]" % bit) for bit in range(2)]
command_write = register("u_registers.command_write")
command_wdata = register("u_registers.command_wdata[0]")
blocked = register("u_registers.blocked")
enable = register("u_registers.enable")

# nets in the fan-in of the STATUS read bits
candidates = {}
for bit in range(6):
    cone(pin_net(register("u_registers.ack_rdata[%d]" % bit), "D"), 14, candidates)
leaves = sorted(set(name for name in candidates.values() if name is not None))

# vectors: every leaf random, command_word drawn from the decoded words
samples = 1 << 15
generator = np.random.default_rng(1)
values = {name: generator.integers(0, 2, samples).astype(bool) for name in leaves}
word = generator.choice([0, 1, 8, 1, 1], samples)
word = np.where(generator.integers(0, 4, samples) == 0, generator.integers(0, 1024, samples), word)
for bit, inst in enumerate(words):
    values["%s.Q" % inst.split("$")[0]] = (word >> bit) & 1 == 1
for name in list(values):
    if name.endswith(".Q_N"):
        values.setdefault(name[:-2], generator.integers(0, 2, samples).astype(bool))
        values[name] = ~values[name[:-2]]


def q(inst):
    return values.setdefault("%s.Q" % inst.split("$")[0], generator.integers(0, 2, samples).astype(bool))


decode = ~q(state[1]) & q(state[0])
write = q(command_write)
window = q(words[9])
write_ctrl = write & (word == 0)
write_mbist_start = write & (word == 8) & q(command_wdata)
error = q(blocked) & (window | write_mbist_start | (write_ctrl & q(command_wdata) & ~q(enable)))
wanted = {
    "status_select": word == 1,
    "read_qualifier": decode & ~write & ~error,
}

matches = {key: [] for key in wanted}
cache = {}
for net, leaf in candidates.items():
    if leaf is not None:
        continue
    result = evaluate(net, values, cache)
    for key, target in wanted.items():
        if np.array_equal(result, target):
            matches[key].append(net)

for key, nets in matches.items():
    print("%-15s %d nets: %s" % (key, len(nets), " ".join(sorted(nets))))
    if not nets:
        sys.exit("no net of the release netlist equals %s" % key)

# nets found by name
take_valid = register("u_detector.det_valid")
take_flag = register("u_detector.det_flag")
ready_buffer = [inst for inst, pin_name in loads.get("det_ready", [])]
if len(ready_buffer) != 1 or not instances[ready_buffer[0]][0].startswith("sg13g2_buf"):
    sys.exit("det_ready does not drive one port buffer")
named = {
    "det_valid": pin_net(take_valid, "Q"),
    "det_flag": pin_net(take_flag, "Q"),
    "det_ready": pin_net(ready_buffer[0], "X"),
    "enable_set": pin_net(register("u_registers.enable_rise"), "D"),
    "read_bit": pin_net(register("u_registers.ack_rdata[6]"), "D"),
}
for key, net in named.items():
    print("%-15s %s" % (key, net))

with open(out_file, "w") as out:
    out.write("# written by scripts/eco_find_nets.py from %s\n" % netlist_file)
    for key, net in named.items():
        out.write("set eco_net(%s) {%s}\n" % (key, net))
    for key, nets in matches.items():
        out.write("set eco_candidates(%s) {%s}\n" % (key, " ".join("{%s}" % n for n in sorted(nets))))
    out.write("set eco_register(read_bit) {%s}\n" % register("u_registers.ack_rdata[6]"))
    out.write("set eco_register(enable_rise) {%s}\n" % register("u_registers.enable_rise"))
