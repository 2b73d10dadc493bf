#!/usr/bin/env python3
"""Compare the pins of two abstracts: name, direction, use and every port
shape must be equal.

Usage: compare_pins.py OLD.lef NEW.lef
"""

import re
import sys


def pins(path):
    found = {}
    name = None
    for line in open(path):
        start = re.match(r"\s*PIN\s+(\S+)", line)
        if start:
            name = start.group(1)
            found[name] = []
            continue
        if name is None:
            continue
        if re.match(r"\s*END\s+%s\s*$" % re.escape(name), line):
            name = None
            continue
        found[name].append(" ".join(line.split()))
    return found


old = pins(sys.argv[1])
new = pins(sys.argv[2])
failed = 0
for name in sorted(set(old) | set(new)):
    if old.get(name) != new.get(name):
        print("FAIL  pin %s differs" % name)
        failed += 1
order_same = list(old) == list(new)
if not order_same:
    print("FAIL  pin order differs")
    failed += 1
print("%d pins compared, %d differ%s" % (len(set(old) | set(new)), failed, "" if order_same else ", order differs"))
if failed == 0:
    print("PASS  pins equal release 1.0's")
sys.exit(1 if failed else 0)
