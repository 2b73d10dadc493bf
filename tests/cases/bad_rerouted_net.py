#!/usr/bin/env python3
"""deliberate test fault: shift the first wire point of one net that the
change did not touch by one track. Usage: bad_rerouted_net.py DEF TOUCHED OUT"""

import re
import sys

source, touched_file, out_file = sys.argv[1:4]
touched = set(line.strip() for line in open(touched_file))
done = False
inside = False
current = None
with open(out_file, "w") as out:
    for line in open(source):
        if line.startswith("NETS "):
            inside = True
        start = re.match(r"\s*-\s+(\S+)", line) if inside else None
        if start:
            current = start.group(1)
        if inside and not done and current not in touched and "+ ROUTED Metal2 (" in line:
            line = re.sub(r"\( (\d+) (\d+) \)", lambda m: "( %d %s )" % (int(m.group(1)) + 480, m.group(2)), line, count=1)
            done = True
        out.write(line)
if not done:
    sys.exit("no net to move")
