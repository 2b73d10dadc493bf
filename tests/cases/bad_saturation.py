import json
import os
import sys

# DROPPED_RESULTS that wraps at 0xFFFF, in a copy of the rtl with its own design file
target = sys.argv[1]
os.makedirs(os.path.join(target, "rtl"), exist_ok=True)
design = json.load(open("design.json"))
files = []
for path in design["files"]:
    text = open(path).read()
    if path.endswith("kk_registers.sv"):
        wrapped = text.replace("if (dropped_event && !(&dropped_results)) begin", "if (dropped_event) begin")
        if wrapped == text:
            sys.exit("the saturation condition was not found in %s" % path)
        text = wrapped
    copy = os.path.join(target, path)
    with open(copy, "w") as out:
        out.write(text)
    files.append(copy)
design["files"] = files
json.dump(design, open(os.path.join(target, "design.json"), "w"), indent=2)
