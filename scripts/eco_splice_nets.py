#!/usr/bin/env python3
"""Put the routing of the changed nets, from the session that routed them
alone, into the DEF of the changed netlist.

Usage: eco_splice_nets.py BASE.def ROUTED.def TOUCHED.txt OUT.def
"""

import re
import sys

base_file, routed_file, touched_file, out_file = sys.argv[1:5]
touched = set(line.strip() for line in open(touched_file) if line.strip())


# each net of the NETS section as its lines, by name
def net_entries(path):
    entries = {}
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
            entries[name] = []
        entries[name].append(line)
    return entries


routed = net_entries(routed_file)
missing = sorted(touched - set(routed))
if missing:
    sys.exit("nets missing from %s: %s" % (routed_file, " ".join(missing[:10])))

replaced = 0
with open(out_file, "w") as out:
    inside = False
    skipping = False
    for line in open(base_file):
        if line.startswith("NETS "):
            inside = True
        elif line.startswith("END NETS"):
            inside = False
        start = re.match(r"\s*-\s+(\S+)", line) if inside else None
        if start:
            skipping = start.group(1) in touched
            if skipping:
                out.writelines(routed[start.group(1)])
                replaced += 1
        if not skipping:
            out.write(line)
if replaced != len(touched):
    sys.exit("replaced %d nets of %d" % (replaced, len(touched)))
print("routing of %d nets spliced into %s" % (replaced, out_file))
