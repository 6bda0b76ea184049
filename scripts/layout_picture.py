#!/usr/bin/env python3
"""Layout picture of a level, drawn from its routed DEF.

Run as: $PYTHON_EXE scripts/layout_picture.py LEVEL.def PICTURE.png [PARTITION.def]

The GDS, drawn with its own layers, shows the supply straps and fill over everything, so the picture is drawn from the
placement instead: the outline, every placed logic cell (fill, decap and taps left out) in grey, the partitions in blue
with their own logic cells drawn inside them when PARTITION.def is given, the SRAM macros in purple, and the clock
distribution in yellow (the planned trunks, branches and band taps: the spine) and orange (the tree's buffers and
leaf drivers). Cell sizes come from the LEF files of the ASAP7 platform under $FLOW_HOME and from the LEF beside the
partition's DEF (saloum_lane.lef in the same folder). The picture keeps the layout's aspect, 1,600 pixels along its
longer side. The script stops when a component's master has no size.
"""
import glob
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

SKIP = re.compile(r"^(FILLER|DECAP|TAPCELL)")
SPINE = re.compile(r"_trunk|_branch|lane_clk\d+_buffer|scan_clk_")
TREE = re.compile(r"^(clkbuf|clkload|top_clock_leaf)")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                    name = None
    return sizes


def read_def(path):
    """Returns (units, die box in DEF units, [(name, master, x, y, orient)])."""
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    components = []
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            components.append((name, master, int(x), int(y), orient))
    return units, die, components


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: layout_picture.py LEVEL.def PICTURE.png [PARTITION.def]")
    level_def, picture = sys.argv[1:3]
    partition_def = sys.argv[3] if len(sys.argv) == 4 else None
    platform = os.environ["FLOW_HOME"] + "/platforms/asap7/lef"
    lefs = glob.glob(platform + "/asap7sc7p5t_28_*_1x_220121a.lef") + glob.glob(platform + "/fakeram*.lef")
    if partition_def:
        lefs.append(os.path.join(os.path.dirname(partition_def), "saloum_lane.lef"))
    sizes = lef_sizes(lefs)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layers = {key: layout.layer(number, 0) for number, key in enumerate(
        ["die", "cells", "partition", "macro", "tree", "spine", "label"], start=1)}

    def place(components, units, dx, dy, counts):
        for name, master, x, y, orient in components:
            if SKIP.match(master):
                continue
            if master not in sizes:
                sys.exit(f"no LEF size for {master} ({name})")
            width, height = sizes[master]
            if orient in ("W", "E", "FW", "FE"):
                width, height = height, width
            box = db.DBox(dx + x / units, dy + y / units, dx + x / units + width, dy + y / units + height)
            if master == "saloum_lane":
                kind = "partition"
            elif master.startswith("fakeram"):
                kind = "macro"
            elif SPINE.search(name):
                kind = "spine"
            elif TREE.search(name):
                kind = "tree"
            else:
                kind = "cells"
            top.shapes(layers[kind]).insert(box)
            counts[kind] = counts.get(kind, 0) + 1
            if kind == "partition":
                top.shapes(layers["label"]).insert(db.DText(name, db.DTrans(box.left + 2.0, box.top - 6.0)))
                yield box
            elif kind == "macro":
                top.shapes(layers["label"]).insert(db.DText(master.replace("fakeram", "").lstrip("_7"),
                                                            db.DTrans(box.left + 0.5, box.bottom + 1.0)))

    units, die, components = read_def(level_def)
    top.shapes(layers["die"]).insert(db.DBox(die[0] / units, die[1] / units, die[2] / units, die[3] / units))
    counts = {}
    partitions = list(place(components, units, 0.0, 0.0, counts))
    if partition_def:
        if not partitions:
            sys.exit("a partition DEF was given, but the level places no saloum_lane")
        lane_units, _, lane_components = read_def(partition_def)
        inner = {}
        for box in partitions:
            list(place(lane_components, lane_units, box.left, box.bottom, inner))
        counts["cells in partitions"] = inner.get("cells", 0)
        counts["tree in partitions"] = inner.get("tree", 0)
        counts["cells"] = counts.get("cells", 0)
    if not counts.get("cells"):
        sys.exit("no logic cell placed")
    print("drawn: " + ", ".join(f"{key} {value}" for key, value in sorted(counts.items())))

    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.clear_layers()
    view.set_config("background-color", "#101418")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("default-text-size", "4")
    view.set_config("text-color", "#ffffff")
    styles = {
        "die": ("#000000", "#9aa0a6", 1, 2),
        "cells": ("#6f7f74", "#6f7f74", 0, 0),
        "partition": ("#163a6b", "#5aa0ff", 3, 2),
        "macro": ("#7b3fa0", "#d08cff", 0, 2),
        "tree": ("#ff8c1a", "#ff8c1a", 0, 2),
        "spine": ("#ffe033", "#ffe033", 0, 4),
        "label": ("#ffffff", "#ffffff", 0, 1),
    }
    order = ["die", "partition", "cells", "macro", "tree", "spine", "label"]
    for key in order:
        fill, frame, pattern, width = styles[key]
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layers[key]).layer}/0@1"
        properties.fill_color = int(fill[1:], 16)
        properties.frame_color = int(frame[1:], 16)
        properties.dither_pattern = pattern
        properties.width = width
        properties.transparent = key == "die"
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    box = top.dbbox()
    scale = 1600.0 / max(box.width(), box.height())
    view.save_image(picture, max(int(box.width() * scale), 200), max(int(box.height() * scale), 200))
    print(f"wrote {picture}")


if __name__ == "__main__":
    main()
