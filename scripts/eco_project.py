#!/usr/bin/env python3
"""Point the design description of a patched copy of the project at the
copy's own files, so that tools run from the project's root read them.

Usage: eco_project.py COPY_DIR
"""

import json
import os
import sys

copy = sys.argv[1]
path = os.path.join(copy, "design.json")
design = json.load(open(path))


def local(name):
    return os.path.join(copy, name) if os.path.exists(os.path.join(copy, name)) else name


design["files"] = [local(name) for name in design["files"]]
design["bench"]["files"] = [local(name) for name in design["bench"]["files"]]
design["model"] = local(design["model"])
json.dump(design, open(path, "w"), indent=2)
print("design files of %s point into the copy" % copy)
