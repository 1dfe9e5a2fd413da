#!/usr/bin/env python3
# usage: scripts/point_design.py COPY
import json
import sys

copy = sys.argv[1].rstrip("/")
# the specification, model, bench data and flow stay with the project, since the bench reads its data
# from the root
copied = ("rtl/", "tb/")
path = f"{copy}/design.json"
with open(path) as file:
    design = json.load(file)


def point(paths):
    return [f"{copy}/{name}" if name.startswith(copied) else name for name in paths]


design["files"] = point(design["files"])
design["inc"] = point(design["inc"])
design["bench"]["files"] = point(design["bench"]["files"])
design["bench"]["inc"] = point(design["bench"]["inc"])

with open(path, "w") as file:
    json.dump(design, file, indent=2)
    file.write("\n")
print(f"{path}: {len(design['files'])} RTL files and {len(design['bench']['files'])} bench files in {copy}")
