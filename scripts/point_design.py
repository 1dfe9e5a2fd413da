#!/usr/bin/env python3
# usage: scripts/point_design.py COPY
import json
import sys

# the RTL and testbench are read from the copy; specification, model and bench data stay at the root
copy = sys.argv[1].rstrip("/")
path = f"{copy}/design.json"
with open(path) as file:
    design = json.load(file)


def point(names):
    return [f"{copy}/{name}" if name.startswith(("rtl/", "tb/")) else name for name in names]


for table in (design, design["bench"]):
    table["files"] = point(table["files"])
    table["inc"] = point(table["inc"])

with open(path, "w") as file:
    json.dump(design, file, indent=2)
    file.write("\n")
print(f"{path}: {len(design['files'])} RTL files and {len(design['bench']['files'])} bench files in {copy}")
