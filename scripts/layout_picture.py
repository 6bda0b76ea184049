#!/usr/bin/env python3
import sys

import klayout.lay as lay

if len(sys.argv) != 3:
    sys.exit("usage: layout_picture.py LAYOUT.gds PICTURE.png")

view = lay.LayoutView()
view.load_layout(sys.argv[1])
view.max_hier()
view.zoom_fit()

# the picture keeps the layout's aspect, 1600 pixels along its longer side
box = view.cellview(0).layout().top_cell().dbbox()
scale = 1600.0 / max(box.width(), box.height())
view.save_image(sys.argv[2], max(int(box.width() * scale), 200), max(int(box.height() * scale), 200))
