import json
import os
import sys

import klayout.db as db

platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram")
sram = "RM_IHPSG13_2P_256x32_c2_bm_bist"
top_name = "kanyakumari"
def_file = os.environ["GDS_DEF"]
out_file = os.environ["GDS_OUT"]

lef_files = [
    os.path.join(platform_dir, "lef", "sg13g2_tech.lef"),
    os.path.join(platform_dir, "lef", "sg13g2_stdcell.lef"),
    os.path.join(sram_dir, "lef", sram + ".lef"),
]
gds_files = [
    os.path.join(platform_dir, "gds", "sg13g2_stdcell.gds"),
    os.path.join(sram_dir, "gds", sram + ".gds"),
]

# the DEF with absolute LEF paths, so that nothing depends on the folder it lies in
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = os.path.join(platform_dir, "sg13g2.map")
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False
lefdef.produce_lef_pins = True
lefdef.produce_pins = True
layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    sys.exit("no cell %s in %s" % (top_name, def_file))

# cells take their drawn layout from the kit's GDS in place of their LEF
# view; the vias stay as the DEF reader made them
drawn_cells = set()
for path in gds_files:
    library = db.Layout()
    library.read(path)
    drawn_cells.update(cell.name for cell in library.each_cell())
used = set(inst.cell.name for inst in top.each_inst())
for name in used & drawn_cells:
    layout.cell(name).clear()
for path in gds_files:
    layout.read(path)
empty = sorted(name for name in used if layout.cell(name).is_empty())
if empty:
    sys.exit("cells without layout: %s" % " ".join(empty[:20]))


def layer(number, datatype):
    return layout.layer(number, datatype)


# vias of the routing and the grid must have survived the DEF reader
via_layers = {"Via1": 19, "Via2": 29, "Via3": 49, "Via4": 66, "TopVia1": 125}
for name, number in via_layers.items():
    count = db.Region(top.begin_shapes_rec(layer(number, 0))).count()
    print("%-8s %d shapes" % (name, count), flush=True)
    if name != "TopVia1" and count == 0:
        sys.exit("no shapes on %s: the vias were lost" % name)

# pins on the pin datatype with their labels, as the decks want them
metals = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
pin_count = 0
label_count = 0
for name, number in metals.items():
    pin_count += top.shapes(layer(number, 2)).size()
    label_count += top.shapes(layer(number, 25)).size()
print("pin shapes %d, labels %d" % (pin_count, label_count))
if pin_count == 0:
    sys.exit("the top cell has no pin shapes")

# metal fill in the top cell, tile by tile: a grid of the kit's fill
# shapes, kept where each lies clear of other metal and of the macros
with open(os.path.join(platform_dir, "fill.json")) as handle:
    rules = json.load(handle)["layers"]
dbu = layout.dbu
die = top.bbox()
tile = round(200.0 / dbu)
macros = db.Region()
for inst in top.each_inst():
    if inst.cell.name == sram:
        macros.insert(inst.bbox())
for name, rule in rules.items():
    shape = rule["non-opc"]
    width = round(shape["width"][0] / dbu)
    height = round(shape["height"][0] / dbu)
    step_x = width + round(shape["space_to_fill"] / dbu)
    step_y = height + round(shape["space_to_fill"] / dbu)
    clearance = round(shape["space_to_non_fill"] / dbu)
    drawn_layers = [layer(rule["layer"], 0), layer(rule["layer"], 2)]
    fill_layer = layer(rule["layer"], shape["datatype"])
    inner = die.enlarged(-clearance, -clearance)
    fill_count = 0
    fill_area = 0
    drawn_area = 0
    # tiles hold whole steps of the grid, so the grid runs on across them
    tile_x = max(1, tile // step_x) * step_x
    tile_y = max(1, tile // step_y) * step_y
    y = inner.bottom
    while y < inner.top:
        x = inner.left
        while x < inner.right:
            box = db.Box(x, y, min(x + tile_x, inner.right), min(y + tile_y, inner.top))
            near = box.enlarged(2 * clearance, 2 * clearance)
            drawn = db.Region()
            for index in drawn_layers:
                drawn.insert(top.begin_shapes_rec_touching(index, near))
            drawn &= db.Region(near)
            drawn_area += (drawn & db.Region(box)).area()
            free = db.Region(box) & db.Region(inner)
            free -= drawn.sized(clearance)
            free -= (macros & db.Region(near)).sized(clearance)
            grid = db.Region()
            for row in range(box.bottom, box.top - height + 1, step_y):
                for column in range(box.left, box.right - width + 1, step_x):
                    grid.insert(db.Box(column, row, column + width, row + height))
            fill = grid.inside(free)
            top.shapes(fill_layer).insert(fill)
            fill_count += fill.count()
            fill_area += fill.area()
            x += tile_x
        y += tile_y
    area = die.area()
    print("%-9s fill %7d shapes, drawn %.1f %%, with fill %.1f %%" % (
        name, fill_count, 100.0 * drawn_area / area, 100.0 * (drawn_area + fill_area) / area), flush=True)

layout.write(out_file)
print("wrote", out_file)
