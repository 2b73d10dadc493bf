#!/usr/bin/env python3
"""deliberate test fault: a copy of the RTL with one clock gate held open, and
a file list that names it.
Usage: bad_gating.py FILES.F OUT_DIR FAULT"""

import os
import shutil
import sys

# fault: file, the gate's enable as written, the enable held open
FAULTS = {
    "command": ("kk_registers.sv", ".enable  (accept || !rst_n),", ".enable  (1'b1),"),
    "load_words": ("kk_lane_control.sv", ".enable  (returning[2]),", ".enable  (1'b1),"),
    "write_bank": ("kk_ifft.sv", ".enable  (bank_write),", ".enable  (1'b1),"),
}

files, out, fault = sys.argv[1:4]
if fault not in FAULTS:
    sys.exit(f"unknown fault {fault}, one of {', '.join(FAULTS)}")
name, old, new = FAULTS[fault]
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

source = os.path.join(out, "rtl", name)
text = open(source).read()
if text.count(old) != 1:
    sys.exit(f"the gate's enable {old} is not found once in {source}")
open(source, "w").write(text.replace(old, new))
with open(os.path.join(out, "files.f"), "w") as handle:
    handle.write("\n".join(listed) + "\n")
print(f"{fault} gate held open in {source}")
