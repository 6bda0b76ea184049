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

# pins as mask metal
# the DEF reader puts a pin's shape on its metal's pin purpose (datatype 251) alone, which is a marker layer: the kit's
# cells carry only labels there, and the kit's drc deck reads only the drawing datatype. Both routers take a pin's shape
# as the net's metal and end their wires on it, so at the top of record saloum_top_10 the partitions' wires and the
# top's met at 4,376 of the 4,520 partition pins only through that marker shape, with a gap of 148 nm of drawn M4 or
# M6 between them (scripts/check_pin_metal.py). Each pin shape of the level's own cell is drawn on its metal's
# drawing layer as well, so that a partition's GDS carries its pins as metal and the top's ports are metal too
metal_layers = {19, 20, 30, 40, 50, 60, 70, 80, 90}
top_cell = merged.cell(top)
drawn = 0
for index in list(merged.layer_indexes()):
    info = merged.get_info(index)
    if info.datatype != 251 or info.layer not in metal_layers:
        continue
    drawing = merged.find_layer(info.layer, 0)
    if drawing is None:
        drawing = merged.insert_layer(pya.LayerInfo(info.layer, 0))
    for shape in top_cell.shapes(index).each():
        if shape.is_box() or shape.is_polygon() or shape.is_path():
            top_cell.shapes(drawing).insert(shape.polygon)
            drawn += 1
print(f"{drawn} pin shapes of {top} drawn on their metal's drawing layer")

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
