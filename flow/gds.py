import os
import re
import sys

import pya

# run as: klayout -zz -r flow/gds.py -rd top=NAME -rd def_file=X.def -rd out=X.gds -rd lefs="..." -rd streams="..." [-rd black_boxes=REGEX]
platform = os.environ["FLOW_HOME"] + "/platforms/asap7"

# layer map from the platform, lef files named in full
# the technology's own lef list counts from the def's folder, and a def streamed from elsewhere would lose its vias
technology = pya.Technology()
technology.load(platform + "/KLayout/asap7.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()

# cells from the libraries' streams
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for stream in streams.split():
    layout.read(stream)

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top).copy_tree(layout.cell(top))

errors = 0
allowed = re.compile(black_boxes) if "black_boxes" in globals() and black_boxes else None
for cell in merged.each_cell():
    if cell.is_empty() and cell.name != top:
        if allowed and allowed.match(cell.name):
            print(f"black box {cell.name}")
        else:
            print(f"ERROR cell {cell.name} has no layout")
            errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"ERROR orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(1)

merged.write(out)
print(f"wrote {out}")
