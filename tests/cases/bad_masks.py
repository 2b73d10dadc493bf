import os
import sys

import klayout.db as db

# copies of a GDS with one change each: a standard cell moved by one site,
# an active fill shape removed, and a Metal2 rectangle added, which alone
# changes no base mask
source, top_name, folder = sys.argv[1:4]
moved_master = sys.argv[4] if len(sys.argv) > 4 else "sg13g2_nand2_1"
site_um = 0.48


def copy_with(name, change):
    layout = db.Layout()
    layout.read(source)
    top = layout.cell(top_name)
    if top is None:
        sys.exit("no cell %s in %s" % (top_name, source))
    print("%s: %s" % (name, change(layout, top)))
    layout.write(os.path.join(folder, name + ".gds"))


def move_cell(layout, top):
    master = layout.cell(moved_master)
    instance = next((parent.child_inst() for parent in master.each_parent_inst() if parent.parent_cell_index() == top.cell_index()), None)
    if instance is None:
        sys.exit("no %s placed in %s" % (moved_master, top_name))
    instance.transform(db.DTrans(site_um, 0))
    return "%s now at %s" % (moved_master, instance.dcplx_trans)


def remove_active_fill(layout, top):
    shape = next(top.shapes(layout.layer(1, 22)).each(), None)
    if shape is None:
        sys.exit("no active fill in %s" % top_name)
    removed = str(shape.dbox)
    shape.delete()
    return "removed active fill %s" % removed


def add_metal2(layout, top):
    outline = top.dbbox()
    box = db.DBox(outline.right + 2, outline.bottom, outline.right + 4, outline.bottom + 1)
    top.shapes(layout.layer(10, 0)).insert(box)
    return "Metal2 rectangle %s" % box


os.makedirs(folder, exist_ok=True)
copy_with("moved_cell", move_cell)
copy_with("active_fill", remove_active_fill)
copy_with("extra_metal2", add_metal2)
