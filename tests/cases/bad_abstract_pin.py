#!/usr/bin/env python3
"""deliberate test fault: move the port shape of det_ready by one track.
Usage: bad_abstract_pin.py LEF OUT"""

import re
import sys

source, out_file = sys.argv[1:3]
inside = False
moved = False
with open(out_file, "w") as out:
    for line in open(source):
        if re.match(r"\s*PIN det_ready\s*$", line):
            inside = True
        if inside and not moved and re.match(r"\s*RECT ", line):
            numbers = line.split()
            line = line.replace(numbers[2], "%.3f" % (float(numbers[2]) + 0.42), 1)
            moved = True
        out.write(line)
if not moved:
    sys.exit("no det_ready shape")
