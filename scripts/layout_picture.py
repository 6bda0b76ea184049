#!/usr/bin/env python3
import sys

import klayout.lay as lay

if len(sys.argv) != 3:
    sys.exit("usage: layout_picture.py LAYOUT.gds PICTURE.png")

view = lay.LayoutView()
view.load_layout(sys.argv[1])
view.max_hier()
view.zoom_fit()

# the supply straps on M5 and above would cover the floor plan in hatch, so only the cells, the lower metals and the
# outlines are drawn (ASAP7 layers 50 to 99 are M5 to M9 and their vias)
hidden = 0
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current()
    if properties.source_layer >= 50 and properties.source_layer < 100:
        properties.visible = False
        view.set_layer_properties(iterator, properties)
        hidden += 1
    iterator.next()
if hidden == 0:
    sys.exit("no layer of M5 or above found to hide")

# the picture keeps the layout's aspect, 1600 pixels along its longer side
box = view.cellview(0).layout().top_cell().dbbox()
scale = 1600.0 / max(box.width(), box.height())
view.save_image(sys.argv[2], max(int(box.width() * scale), 200), max(int(box.height() * scale), 200))
