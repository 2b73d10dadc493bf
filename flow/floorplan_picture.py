import os
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
from count_classes import Connectivity, Layout, classify, propagate_units
from netlist import read_lef

GROUPS = [
    ("lane 0", "#1f5fa8", ["lane 0"]),
    ("lane 1", "#7fb2e5", ["lane 1"]),
    ("lane 2", "#2a8a2a", ["lane 2"]),
    ("lane 3", "#93d67f", ["lane 3"]),
    ("lane control", "#16b5c4", ["lane control"]),
    ("spectrum input", "#f08c1e", ["spectrum input"]),
    ("inverse FFT", "#d23c32", ["inverse FFT"]),
    ("detector", "#8c5ac8", ["detector"]),
    ("registers, AHB, reset", "#8c5a3c", ["AHB slave", "registers", "core reset"]),
    ("MBIST", "#e678c3", ["MBIST"]),
    ("pass-through", "#b4b41e", ["pass-through"]),
    ("memory wrappers", "#f5c882", ["memory wrappers"]),
    ("clock tree", "#ffe600", []),
    ("spare cells", "#000000", []),
    ("no unit found", "#6e6e6e", []),
    ("fill and decap", "#dcdcdc", []),
]
MACRO_COLOUR = "#c8d2e1"
PIN_COLOUR = "#202020"
SUPPLY_COLOURS = {"VDD": "#e00000", "VSS": "#0030e0"}

cells = read_lef(sys.argv[1:])
layout = Layout(os.environ["PICTURE_DEF"], nets=True)
layout.cells = cells
classes = {name: classify(name, master) for name, (master, *_rest) in layout.components.items()}
units = propagate_units(layout, Connectivity(layout), classes)

group_of_unit = {unit: label for label, _, members in GROUPS for unit in members}
picture = db.Layout()
picture.dbu = 0.001
top = picture.create_cell("floorplan")
layer = {label: picture.layer(index + 1, 0) for index, (label, _, _) in enumerate(GROUPS)}
macro_layer = picture.layer(100, 0)
pin_layer = picture.layer(101, 0)
text_layer = picture.layer(102, 0)
legend_text_layer = picture.layer(108, 0)
die_layer = picture.layer(103, 0)
supply_layer = {net: picture.layer(104 + index, 0) for index, net in enumerate(SUPPLY_COLOURS)}


def box(x0, y0, x1, y1):
    return db.DBox(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def write(text, x, y, height, centred=False, target=text_layer):
    label = db.DText(text, x, y)
    label.size = height
    if centred:
        label.halign = db.HAlign.HAlignCenter
        label.valign = db.VAlign.VAlignCenter
    top.shapes(target).insert(label)


# standard cells by unit, the flow's own cells by kind
for name, (master, x, y, orient) in layout.components.items():
    kind = classes[name]
    view = cells[master]
    if kind == "macros":
        continue
    if kind in ("fill", "decap"):
        label = "fill and decap"
    elif kind in ("clock tree", "useful-skew clock cells"):
        label = "clock tree"
    elif kind == "spare cells":
        label = "spare cells"
    else:
        label = group_of_unit.get(units.get(name), "no unit found")
    top.shapes(layer[label]).insert(box(x, y, x + view.width, y + view.height))

# macros, named by their wrapper
for name, (master, x, y, orient) in layout.components.items():
    if classes[name] == "macros":
        view = cells[master]
        top.shapes(macro_layer).insert(box(x, y, x + view.width, y + view.height))
        write(name.split(".")[0], x + view.width / 2, y + view.height / 2, 70, centred=True)

# signal pins as ticks out of the edge; supply taps as larger marks
die_x0, die_y0, die_x1, die_y1 = layout.die
top.shapes(die_layer).insert(box(die_x0, die_y0, die_x1, die_y1))
tick = 22.0
for name, shapes in layout.pin_shapes.items():
    for shape_layer, x0, y0, x1, y1 in shapes:
        if name in SUPPLY_COLOURS:
            centre = (x0 + x1) / 2
            outward = 1 if y0 > (die_y0 + die_y1) / 2 else -1
            edge = die_y1 if outward > 0 else die_y0
            top.shapes(supply_layer[name]).insert(box(centre - 7, edge, centre + 7, edge + outward * 60))
            continue
        if x0 <= die_x0 + 1:
            top.shapes(pin_layer).insert(box(die_x0 - tick, y0 - 0.6, die_x0, y1 + 0.6))
        elif x1 >= die_x1 - 1:
            top.shapes(pin_layer).insert(box(die_x1, y0 - 0.6, die_x1 + tick, y1 + 0.6))
        elif y0 <= die_y0 + 1:
            top.shapes(pin_layer).insert(box(x0 - 0.6, die_y0 - tick, x1 + 0.6, die_y0))
        else:
            top.shapes(pin_layer).insert(box(x0 - 0.6, die_y1, x1 + 0.6, die_y1 + tick))

# legend below the die, in four columns
entries = [(label, colour, layer[label]) for label, colour, _ in GROUPS]
entries += [("macro", MACRO_COLOUR, macro_layer), ("signal pins", PIN_COLOUR, pin_layer)]
entries += [(f"{net} tap", colour, supply_layer[net]) for net, colour in SUPPLY_COLOURS.items()]
columns = 4
column_width = (die_x1 - die_x0) / columns
line_height = 65.0
legend_top = die_y0 - 120
for index, (label, colour, target) in enumerate(entries):
    column, row = index % columns, index // columns
    x = die_x0 + column * column_width
    y = legend_top - row * line_height
    top.shapes(target).insert(box(x, y - 50, x + 50, y))
    # the viewer marks a text's origin, so the origin lies under the colour box
    write("  " + label, x + 25, y - 44, 38, target=legend_text_layer)
legend_bottom = legend_top - ((len(entries) + columns - 1) // columns) * line_height

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("grid-show-ruler", "false")
# a stroke font with lower case, scaled with the text size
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


show(legend_text_layer, "#000000", width=1)
show(layer["fill and decap"], "#dcdcdc")
for label, colour, _ in GROUPS:
    if label != "fill and decap":
        show(layer[label], colour)
show(macro_layer, MACRO_COLOUR, frame="#304060", width=2)
show(die_layer, "#ffffff", frame="#000000", width=1, fill=False)
show(pin_layer, PIN_COLOUR)
for net, colour in SUPPLY_COLOURS.items():
    show(supply_layer[net], colour)
show(text_layer, "#000000", width=1)

margin = 60.0
frame = db.DBox(die_x0 - margin, legend_bottom - 20, die_x1 + margin, die_y1 + margin)
view.max_hier()
view.zoom_box(frame)
width = 1000
height = round(width * frame.height() / frame.width())
view.save_image(os.environ["PICTURE_OUT"], width, height)
print(f"floorplan picture: {os.environ['PICTURE_OUT']}, {width} x {height} px, "
      f"{sum(1 for unit in units.values() if unit)} cells with a unit")
