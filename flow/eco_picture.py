import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "scripts"))
from count_classes import Layout
from netlist import read_lef

LAYER_COLOURS = {"Metal2": "#1f77b4", "Metal3": "#d62728", "Metal4": "#2ca02c"}
SPARE_COLOUR = "#000000"
MACRO_COLOUR = "#c8d2e1"

cells = read_lef(sys.argv[1:])
layout = Layout(os.environ["PICTURE_DEF"], nets=True)
layout.cells = cells
nets = set(line.strip() for line in open(os.environ["PICTURE_NETS"]) if line.strip())
nets = {name for name in nets if not re.match(r"spare_\d+_low_\d+$", name)}

picture = db.Layout()
picture.dbu = 0.001
top = picture.create_cell("change")
die_layer = picture.layer(1, 0)
macro_layer = picture.layer(2, 0)
spare_layer = picture.layer(3, 0)
text_layer = picture.layer(4, 0)
wire_layer = {name: picture.layer(10 + index, 0) for index, name in enumerate(LAYER_COLOURS)}

die_x0, die_y0, die_x1, die_y1 = layout.die
top.shapes(die_layer).insert(db.DBox(die_x0, die_y0, die_x1, die_y1))
for name, (master, x, y, orient) in layout.components.items():
    view = cells[master]
    if master.startswith("RM_"):
        top.shapes(macro_layer).insert(db.DBox(x, y, x + view.width, y + view.height))
        label = db.DText(name.split(".")[0], x + view.width / 2, y + view.height / 2)
        label.size = 70
        label.halign = db.HAlign.HAlignCenter
        label.valign = db.VAlign.VAlignCenter
        top.shapes(text_layer).insert(label)

# the spares put to use, drawn larger than they are so that they show
used = set()
inside = False
current = None
for line in open(os.environ["PICTURE_DEF"]):
    if line.startswith("NETS "):
        inside = True
        continue
    if line.startswith("END NETS"):
        break
    if not inside:
        continue
    start = re.match(r"\s*-\s+(\S+)", line)
    if start:
        current = start.group(1).replace("\\", "")
    if current not in nets:
        continue
    used.update(re.findall(r"\(\s*(spare_\d+_\w+_\d+)\s+\w+\s*\)", line))
    match = re.search(r"(Metal[234])\s+\(\s*(\d+)\s+(\d+)\s*\)\s*\(\s*([\d*]+)\s+([\d*]+)\s*\)", line)
    if match:
        name, x0, y0, x1, y1 = match.groups()
        x0, y0 = int(x0) / 1000, int(y0) / 1000
        x1 = x0 if x1 == "*" else int(x1) / 1000
        y1 = y0 if y1 == "*" else int(y1) / 1000
        half = 3.0
        top.shapes(wire_layer[name]).insert(
            db.DBox(min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half))
for name in used:
    master, x, y, orient = layout.components[name]
    centre_x = x + cells[master].width / 2
    centre_y = y + cells[master].height / 2
    top.shapes(spare_layer).insert(db.DBox(centre_x - 12, centre_y - 12, centre_x + 12, centre_y + 12))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("grid-show-ruler", "false")
view.set_config("text-font", "2")
view.set_config("apply-text-trans", "true")
view.show_layout(picture, False)
view.clear_layers()


def show(target, colour, frame=None, width=0, fill=True):
    node = lay.LayerPropertiesNode()
    node.source = f"{picture.get_info(target).layer}/0@1"
    node.fill_color = int(colour[1:], 16)
    node.frame_color = int((frame or colour)[1:], 16)
    node.dither_pattern = 0 if fill else 1
    node.width = width
    view.insert_layer(view.end_layers(), node)


show(macro_layer, MACRO_COLOUR, frame="#304060", width=1)
show(die_layer, "#ffffff", frame="#000000", width=1, fill=False)
for name, colour in LAYER_COLOURS.items():
    show(wire_layer[name], colour)
show(spare_layer, SPARE_COLOUR)
show(text_layer, "#000000", width=1)

margin = 40.0
frame = db.DBox(die_x0 - margin, die_y0 - margin, die_x1 + margin, die_y1 + margin)
view.max_hier()
view.zoom_box(frame)
width = 1000
height = round(width * frame.height() / frame.width())
view.save_image(os.environ["PICTURE_OUT"], width, height)
print(f"change picture: {os.environ['PICTURE_OUT']}, {len(nets)} nets, {len(used)} spares")
