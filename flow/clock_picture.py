# picture of the core clock's distribution over the floorplan: macros, the
# trunk from the pin through spines and feeders to taps, gates and macro
# buffers, and the leaf levels as lines from each clock cell to its loads
import os
import re

import klayout.db as db
import klayout.lay as lay

def_path = os.environ["PICTURE_DEF"]
out_path = os.environ["PICTURE_OUT"]

place = {}
masters = {}
nets = {}
die = (0, 0)
units = 1000.0
section = None
current = None
with open(def_path) as text:
    for line in text:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [int(word) for word in re.findall(r"-?\d+", line)]
            die = (numbers[2] / units, numbers[3] / units)
        elif words[0] in ("COMPONENTS", "NETS", "PINS", "SPECIALNETS"):
            section = words[0]
        elif words[0] == "END":
            section = None
        elif section == "COMPONENTS" and words[0] == "-":
            name = words[1].replace("\\", "")
            masters[name] = words[2]
            found = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if found:
                place[name] = (int(found.group(1)) / units, int(found.group(2)) / units)
        elif section == "NETS":
            if words[0] == "-":
                current = words[1].replace("\\", "")
                nets[current] = []
            if current is not None:
                for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line):
                    nets[current].append((instance.replace("\\", ""), pin))
            if line.rstrip().endswith(";"):
                current = None

OUTPUTS = {"X", "Y", "GCLK"}
CLOCK_CELL = re.compile(r"clock_|clkbuf_|.*_gate\.gate$")

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("clock")
layers = {
    "die": layout.layer(1, 0),
    "macro": layout.layer(2, 0),
    "trunk": layout.layer(3, 0),
    "gated": layout.layer(4, 0),
    "leaf": layout.layer(5, 0),
    "cell": layout.layer(6, 0),
}


def point(x, y):
    return db.Point(round(x / layout.dbu), round(y / layout.dbu))


outline = [point(0, 0), point(die[0], 0), point(*die), point(0, die[1]), point(0, 0)]
top.shapes(layers["die"]).insert(db.Path(outline, round(4.0 / layout.dbu)))
for name, master in masters.items():
    if master.startswith("RM_") and name in place:
        x, y = place[name]
        top.shapes(layers["macro"]).insert(db.Box(point(x, y), point(x + 703.0, y + 137.0)))

drawn = 0
for net, pins in nets.items():
    drivers = [instance for instance, pin in pins if pin in OUTPUTS and CLOCK_CELL.match(instance)]
    if net == "clk":
        start = place.get("clock_root")
        loads = [instance for instance, _ in pins if instance != "PIN" and instance in place]
    elif drivers:
        start = place.get(drivers[0])
        loads = [instance for instance, pin in pins if pin not in OUTPUTS and instance in place]
    else:
        continue
    if start is None:
        continue
    name = drivers[0] if drivers else "clock_root"
    if name.startswith("clock_"):
        kind, width = "trunk", 6.0
    elif name.endswith("gate.gate") or "__" in net:
        kind, width = "gated", 1.0
    else:
        kind, width = "leaf", 1.0
    for load in loads:
        top.shapes(layers[kind]).insert(db.Path([point(*start), point(*place[load])], round(width / layout.dbu)))
        drawn += 1
    top.shapes(layers["cell"]).insert(db.Box(point(start[0] - 4, start[1] - 4), point(start[0] + 4, start[1] + 4)))
if drawn == 0:
    raise SystemExit(f"no clock connections found in {def_path}")

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
colors = {"die": 0x000000, "macro": 0x6080b0, "trunk": 0xd00000, "gated": 0x20a040, "leaf": 0xe0a000, "cell": 0x800080}
for key, index in layers.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(index).layer}/0@1"
    properties.frame_color = colors[key]
    properties.fill_color = colors[key]
    properties.dither_pattern = 1 if key == "macro" else (0 if key in ("trunk", "cell") else 1)
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(out_path, 1400, 900)
print(f"clock picture: {drawn} connections, {out_path}")
