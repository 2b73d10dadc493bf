import argparse
import os
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# Metal1..Metal5, TopMetal1/2 and the vias between them, every datatype
METAL_LAYERS = {8, 10, 30, 50, 67, 126, 134, 19, 29, 49, 66, 125, 133}
THREADS = 4

parser = argparse.ArgumentParser(description="masks changed between two releases of the GDS, by XOR of each layer")
parser.add_argument("old")
parser.add_argument("new")
parser.add_argument("--top", required=True)
parser.add_argument("--report")
parser.add_argument("--expect", help="metal and via masks allowed to change, e.g. Metal2,Via2,Metal3")
arguments = parser.parse_args()

lines = []


def say(line=""):
    print(line, flush=True)
    lines.append(line)


def finish(status):
    if arguments.report:
        with open(arguments.report, "w") as report:
            report.write("\n".join(lines) + "\n")
    sys.exit(status)


def layer_names():
    names = {}
    path = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
    if not os.path.isfile(path):
        return names
    for entry in ElementTree.parse(path).iter("properties"):
        name, source = entry.findtext("name"), entry.findtext("source") or ""
        numbers = source.split("@")[0].strip().split("/")
        if name and len(numbers) == 2 and all(number.isdigit() for number in numbers):
            names[(int(numbers[0]), int(numbers[1]))] = name
    return names


def read_top(path):
    if not os.path.isfile(path):
        raise RuntimeError("no file %s" % path)
    layout = db.Layout()
    layout.read(path)
    if not layout.has_cell(arguments.top):
        raise RuntimeError("no cell %s in %s" % (arguments.top, path))
    return layout, layout.cell(arguments.top)


started = time.time()
try:
    old_layout, old_top = read_top(arguments.old)
    new_layout, new_top = read_top(arguments.new)
    if abs(old_layout.dbu - new_layout.dbu) > 1e-9:
        raise RuntimeError("database units differ: %g and %g um" % (old_layout.dbu, new_layout.dbu))
except Exception as error:
    say("FAIL  could not compare: %s" % error)
    finish(2)

say("old  %s" % arguments.old)
say("new  %s" % arguments.new)
say("top  %s" % arguments.top)
say()

names = layer_names()
layers = sorted({(info.layer, info.datatype) for layout in (old_layout, new_layout)
                 for info in (layout.get_info(index) for index in layout.layer_indexes())})
store = db.DeepShapeStore()
store.threads = THREADS

say("%-20s %-9s %-5s %12s %12s %10s" % ("layer", "gds", "class", "old shapes", "new shapes", "differing"))
changed = {}
try:
    for layer, datatype in layers:
        shapes = []
        for layout, top in ((old_layout, old_top), (new_layout, new_top)):
            index = layout.layer(db.LayerInfo(layer, datatype))
            polygons = db.Region(top.begin_shapes_rec(index), store)
            texts = db.Texts(top.begin_shapes_rec(index), store)
            shapes.append((polygons, texts))
        (old_polygons, old_texts), (new_polygons, new_texts) = shapes

        # texts become small boxes that carry their string, so a renamed label
        # differs as well as a moved one
        differing = (old_polygons ^ new_polygons).merged().count()
        if old_texts.count() or new_texts.count():
            old_boxes, new_boxes = old_texts.polygons(1, "text"), new_texts.polygons(1, "text")
            same = db.Region.SamePropertiesConstraint
            differing += old_boxes.not_(new_boxes, same).count() + new_boxes.not_(old_boxes, same).count()

        name = names.get((layer, datatype), "%d/%d" % (layer, datatype))
        kind = "metal" if layer in METAL_LAYERS else "base"
        say("%-20s %-9s %-5s %12d %12d %10d" % (name, "%d/%d" % (layer, datatype), kind,
            old_polygons.count() + old_texts.count(), new_polygons.count() + new_texts.count(), differing))
        if differing:
            changed[(layer, datatype)] = (name, kind, differing)
except Exception as error:
    say("FAIL  could not compare: %s" % error)
    finish(2)

# datatypes of one layer are one mask
masks = {}
for (layer, datatype), (name, kind, differing) in changed.items():
    masks[name.split(".")[0] if "." in name else "layer %d" % layer] = kind
metal_masks = sorted(mask for mask, kind in masks.items() if kind == "metal")
base_layers = ["%s %d/%d (%d)" % (name, layer, datatype, differing)
               for (layer, datatype), (name, kind, differing) in sorted(changed.items()) if kind == "base"]

say()
say("compared %d layers in %.0f s" % (len(layers), time.time() - started))
say("changed masks: %s" % (", ".join(sorted(masks)) or "none"))
failed = False
if arguments.expect is not None:
    unexpected = sorted(set(metal_masks) - set(arguments.expect.split(",")))
    if unexpected:
        say("FAIL  metal mask changed outside the expected list: %s" % ", ".join(unexpected))
        failed = True
if base_layers:
    say("FAIL  base layer changed: %s" % ", ".join(base_layers))
    failed = True
elif not failed:
    say("PASS  masks: %d metal layers changed, base layers identical" % len(metal_masks))
finish(1 if failed else 0)
