import os
import sys

import klayout.db as db

MACROS = ["fakeram7_128x64", "fakeram7_64x256", "fakeregfile_64x64"]

def_file, gds_file = sys.argv[1], sys.argv[2]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
lef = os.path.join(platform, "lef")
config.lef_files = [os.path.join(lef, name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
)] + [os.path.join(lef, macro + ".lef") for macro in MACROS]

# cells come from the kit's layouts, never from their LEF abstracts
config.macro_resolution_mode = 2

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"read {def_file}: top cell {top.name}, {layout.cells()} cells")

for name in ("asap7sc7p5t_28_L_220121a.gds", "asap7sc7p5t_28_SL_220121a.gds"):
    layout.read(os.path.join(platform, "gds", name))

# library cells that the design does not use
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# every used cell has a layout except the SRAM macros, which stay empty black boxes
empty = sorted(layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).is_empty())
missing = [name for name in empty if name not in MACROS]
print(f"empty cells kept as black boxes: {', '.join(empty)}")
if missing:
    sys.exit(f"no layout for {', '.join(missing)}")
if len(layout.top_cells()) != 1:
    sys.exit(f"{len(layout.top_cells())} top cells after the merge")

layout.write(gds_file)
print(f"wrote {gds_file}: {len(list(top.each_child_cell()))} cells under {top.name}")
