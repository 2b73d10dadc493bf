#!/usr/bin/env python3
"""Compare the signal wiring of two DEF files net by net.

Usage: eco_changed_nets.py BEFORE.def AFTER.def TOUCHED.txt REPORT

TOUCHED.txt lists the nets whose pins the change moved. Every other net must
keep its wiring; the report lists the nets whose wiring changed, with the
segments and vias that differ on each layer, and ends with a PASS or FAIL line.
"""

import re
import sys
from collections import Counter


def read_nets(path):
    nets = {}
    inside = False
    name = None
    for line in open(path):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        start = re.match(r"\s*-\s+(\S+)", line)
        if start:
            name = start.group(1)
            nets[name] = []
            line = line[start.end():]
        if name is None:
            continue
        for part in re.split(r"\+ ROUTED|\+ FIXED|\+ COVER|\bNEW\b", line):
            nets[name].extend(segments(part))
    return nets


# one wire or via element: layer, points and via, with the width and
# shape options left as they are
def segments(text):
    text = text.strip().rstrip(";").strip()
    match = re.match(r"(Metal\d|TopMetal\d)\b(.*)", text)
    if not match:
        return []
    layer, rest = match.groups()
    points = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+[-\d]+)?\s*\)", rest)
    via = re.search(r"\)\s*([A-Za-z_]\w*)\s*$", rest)
    rect = re.search(r"RECT\s*\(([^)]*)\)\s*\(([^)]*)\)", rest)
    return [(layer, tuple(points), via.group(1) if via else "", rect.groups() if rect else ())]


before_file, after_file, touched_file, report_file = sys.argv[1:5]
before = read_nets(before_file)
after = read_nets(after_file)
touched = set(line.strip() for line in open(touched_file) if line.strip())
touched = set(name.replace("\\", "") for name in touched)

changed = []
layers_touched = Counter()
layers_other = Counter()
for name in sorted(set(before) | set(after)):
    old = Counter(before.get(name, []))
    new = Counter(after.get(name, []))
    if old == new:
        continue
    difference = (old - new) + (new - old)
    layers = Counter()
    for element, count in difference.items():
        layer = element[0]
        if element[2]:
            layer = "via " + element[2]
        layers[layer] += count
    plain = name.replace("\\", "")
    changed.append((plain, plain in touched, layers))
    for layer, count in layers.items():
        (layers_touched if plain in touched else layers_other)[layer] += count

with open(report_file, "w") as report:
    report.write("%-40s %-8s %s\n" % ("net", "touched", "differing elements by layer"))
    for name, is_touched, layers in changed:
        report.write("%-40s %-8s %s\n" % (name, "yes" if is_touched else "no",
                                          " ".join("%s:%d" % item for item in sorted(layers.items()))))
    others = [name for name, is_touched, layers in changed if not is_touched]
    report.write("nets rerouted: %d (%d touched by the change, %d others)\n"
                 % (len(changed), len(changed) - len(others), len(others)))
    report.write("touched nets, elements by layer: %s\n"
                 % " ".join("%s:%d" % item for item in sorted(layers_touched.items())))
    report.write("other nets, elements by layer: %s\n"
                 % (" ".join("%s:%d" % item for item in sorted(layers_other.items())) or "none"))
    if others:
        report.write("FAIL  %d nets outside the change were rerouted\n" % len(others))
    else:
        report.write("PASS  only the nets of the change were rerouted\n")

print(open(report_file).read().splitlines()[-4:] and "\n".join(open(report_file).read().splitlines()[-4:]))
sys.exit(1 if others else 0)
