#!/usr/bin/env python3
# usage: scripts/compare_masks.py START.gds FINAL.gds LAYER... (the layers that may change, such as M2 V1)
import os
import sys

import klayout.db as db

# drawn layers of the kit's layer map, and the metals and cuts that a metal-only change may touch
LAYERS = {
    "M1": (19, 0), "M2": (20, 0), "M3": (30, 0), "M4": (40, 0), "M5": (50, 0), "M6": (60, 0),
    "M7": (70, 0), "M8": (80, 0), "M9": (90, 0), "V0": (18, 0), "V1": (21, 0), "V2": (25, 0),
    "V3": (35, 0), "V4": (45, 0), "V5": (55, 0), "V6": (65, 0), "V7": (75, 0), "V8": (85, 0),
    "V9": (95, 0),
}


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read(path):
    if not os.path.exists(path):
        fail(f"no file {path}")
    layout = db.Layout()
    layout.read(path)
    if len(layout.top_cells()) != 1:
        fail(f"{path} has {len(layout.top_cells())} top cells")
    return layout


start_path, final_path, allowed = sys.argv[1], sys.argv[2], sys.argv[3:]
unknown = [name for name in allowed if name not in LAYERS]
if unknown:
    fail(f"unknown layers {', '.join(unknown)}")
start = read(start_path)
final = read(final_path)
if start.dbu != final.dbu:
    fail(f"database units {start.dbu} and {final.dbu}")

# every layer of either file, the kit's names where it has them
numbers = {(info.layer, info.datatype) for layout in (start, final) for info in layout.layer_infos()}
names = {number: name for name, number in LAYERS.items()}
store = db.DeepShapeStore()
changed = []
for number in sorted(numbers):
    name = names.get(number, f"{number[0]}/{number[1]}")
    regions = []
    for layout in (start, final):
        index = layout.find_layer(*number)
        if index is None:
            regions.append(db.Region())
        else:
            regions.append(db.Region(layout.top_cell().begin_shapes_rec(index), store))
    difference = regions[0] ^ regions[1]
    if difference.is_empty():
        print(f"{name:6s} unchanged")
        continue
    box = difference.bbox().to_dtype(start.dbu)
    area = difference.area() * start.dbu * start.dbu
    print(f"{name:6s} changed: {difference.count()} shapes, {area:.6f} um2 within ({box.left:.3f}, {box.bottom:.3f}) "
          f"to ({box.right:.3f}, {box.top:.3f}) um")
    if name not in allowed:
        changed.append(name)

if changed:
    fail(f"layers changed outside {' '.join(allowed) or 'none'}: {' '.join(changed)}")
print(f"compare_masks: only {' '.join(allowed) or 'no layer'} may differ, and no other layer does")
