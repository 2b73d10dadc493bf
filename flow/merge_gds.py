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

# fill in the top cell, in the kit's filler datatype
dbu = layout.dbu


def um(value):
    return round(value / dbu)


# fill shapes per layer, largest first, and their space in um. Metal fill
# keeps 0.6 um from other fill and from metal, closer than the platform's
# fill.json, which left Metal1 to Metal4 below the global minimum. The
# kit's filler rules ask for 0.42 um.
fill_datatype = 22
fill_layers = [
    ("Activ", 1, [(4.8, 4.8), (4.8, 2.0), (2.0, 4.8), (2.0, 2.0)], 1.0),
    ("Metal1", 8, [(2.0, 5.0), (5.0, 2.0), (1.0, 2.0), (2.0, 1.0)], 0.6),
    ("Metal2", 10, [(5.0, 2.0), (2.0, 5.0), (2.0, 1.0), (1.0, 2.0)], 0.6),
    ("Metal3", 30, [(2.0, 5.0), (5.0, 2.0), (1.0, 2.0), (2.0, 1.0)], 0.6),
    ("Metal4", 50, [(5.0, 2.0), (2.0, 5.0), (2.0, 1.0), (1.0, 2.0)], 0.6),
    ("Metal5", 67, [(2.0, 5.0), (5.0, 2.0), (1.0, 2.0), (2.0, 1.0)], 0.6),
    ("TopMetal1", 126, [(10.0, 5.0), (5.0, 10.0)], 3.0),
    ("TopMetal2", 134, [(5.0, 10.0), (10.0, 5.0)], 3.0),
]

# clearance from drawn shapes in um
metal_clearance = {"TopMetal1": 4.9, "TopMetal2": 4.9}
keep_clear = {
    "Activ": [((1, 0), 0.6), ((5, 0), 1.2), ((6, 0), 1.2), ((31, 0), 1.2), ((32, 0), 1.2), ((26, 0), 1.2)],
}
for name, number, passes, space in fill_layers:
    if name not in keep_clear:
        clearance = metal_clearance.get(name, 0.6)
        keep_clear[name] = [((number, 0), clearance), ((number, 2), clearance)]

# Activ fill stays out of the cell outlines, since the fill cells in the
# rows already carry Activ and GatPoly. The die area lies on the outline
# layer in the top cell itself, so only the outlines below it count.
outline = layer(189, 4)
outline_margin = 0.5

# keep-out of the macros
macro_margin = 1.2
macros = db.Region()
for inst in top.each_inst():
    if inst.cell.name == sram:
        macros.insert(inst.bbox().enlarged(um(macro_margin), um(macro_margin)))

# Each pass fills what the passes before it left, so narrow gaps between
# wires still take the smaller shapes. A pattern's footprint is the shape
# grown by half the space, which keeps neighbours a full space apart.
scratch = db.Layout()
scratch.dbu = dbu
holder = scratch.create_cell("holder")
pattern = scratch.create_cell("pattern")


def fill_shapes(free, passes, space):
    shapes = db.Region()
    half = um(space) // 2
    for width, height in passes:
        width = um(width)
        height = um(height)
        footprint = db.Box(0, 0, width + 2 * half, height + 2 * half)
        remaining = db.Region()
        untouched = db.Region()
        holder.fill_region(free, pattern.cell_index(), footprint, None, remaining, db.Vector(0, 0), untouched, db.Box())
        for inst in holder.each_inst():
            for trans in inst.cell_inst.each_trans():
                corner = trans.disp
                shapes.insert(db.Box(corner.x + half, corner.y + half, corner.x + half + width, corner.y + half + height))
        holder.clear_insts()
        free = remaining + untouched
    return shapes


die = top.bbox()
tile = um(200.0)
area = die.area()
for name, number, passes, space in fill_layers:
    half = um(space) // 2
    fill_layer = layer(number, fill_datatype)
    rules = [(layer(*source), um(clearance)) for source, clearance in keep_clear[name]]
    reach = max(clearance for index, clearance in rules) + um(macro_margin)
    inner = db.Region(die.enlarged(-half, -half))
    fill_count = 0
    fill_area = 0
    drawn_area = 0
    for y in range(die.bottom, die.top, tile):
        for x in range(die.left, die.right, tile):
            box = db.Box(x, y, min(x + tile, die.right), min(y + tile, die.top))
            near = box.enlarged(reach, reach)
            free = db.Region(box) & inner
            free -= (macros & db.Region(near)).sized(-half)
            for index, clearance in rules:
                drawn = db.Region(top.begin_shapes_rec_touching(index, near)) & db.Region(near)
                free -= drawn.sized(clearance - half)
                if index == rules[0][0]:
                    drawn_area += (drawn & db.Region(box)).area()
            if name == "Activ":
                cells = top.begin_shapes_rec_touching(outline, near)
                cells.min_depth = 1
                free -= db.Region(cells).sized(um(outline_margin) - half)
            fill = fill_shapes(free, passes, space)
            top.shapes(fill_layer).insert(fill)
            fill_count += fill.count()
            fill_area += fill.area()
    print("%-9s fill %8d shapes, drawn %.1f %%, with fill %.1f %%" % (
        name, fill_count, 100.0 * drawn_area / area, 100.0 * (drawn_area + fill_area) / area), flush=True)

layout.write(out_file)
print("wrote", out_file)
