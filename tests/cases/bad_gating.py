#!/usr/bin/env python3
"""deliberate test fault: a copy of the RTL whose command registers are
clocked in every cycle, and a file list that names it.
Usage: bad_gating.py FILES.F OUT_DIR"""

import os
import shutil
import sys

files, out = sys.argv[1:3]
os.makedirs(out, exist_ok=True)
listed = []
for line in open(files):
    path = line.strip()
    if path.startswith("rtl/"):
        target = os.path.join(out, path)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copy(path, target)
        path = target
    listed.append(path)

registers = os.path.join(out, "rtl", "kk_registers.sv")
text = open(registers).read()
old = ".enable  (accept || !rst_n),"
if text.count(old) != 1:
    sys.exit(f"the command gate's enable is not found once in {registers}")
open(registers, "w").write(text.replace(old, ".enable  (1'b1),"))
with open(os.path.join(out, "files.f"), "w") as handle:
    handle.write("\n".join(listed) + "\n")
print(f"command gate held open in {registers}")
