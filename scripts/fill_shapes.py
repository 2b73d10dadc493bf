import os
import sys

import klayout.db as db

gds_file = os.environ["FILL_GDS"]
out_file = os.environ["FILL_SHAPES"]

# metal fill of the merged GDS, in the kit's filler datatype
fill_datatype = 22
metals = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}

layout = db.Layout()
layout.read(gds_file)
top = layout.cell("kanyakumari")
scale = round(0.001 / layout.dbu)
with open(out_file, "w") as out:
    for name, number in metals.items():
        index = layout.find_layer(number, fill_datatype)
        if index is None:
            sys.exit("no fill on %s in %s" % (name, gds_file))
        count = 0
        for box in db.Region(top.begin_shapes_rec(index)).each():
            box = box.bbox()
            out.write("%s %d %d %d %d\n" % (name, box.left // scale, box.bottom // scale, box.right // scale, box.top // scale))
            count += 1
        print("%-7s %d fill shapes" % (name, count))
