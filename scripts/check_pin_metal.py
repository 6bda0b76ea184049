"""Pins drawn as mask metal.

Run as: $PYTHON_EXE scripts/check_pin_metal.py GDS TOP

Every pin shape (a box or polygon on a metal's pin purpose, datatype 251) of the cell TOP and of each cell under it that
has such shapes (the partitions; the kit's cells carry only labels there) must lie wholly on drawn metal of the same
layer (datatype 0) in that cell. The pin purpose is a marker that no mask takes and that the kit's drc deck does not
read, while both routers take a pin's shape as metal: a pin left uncovered joins the wires inside a partition and
those of the level above only through the marker. The check fails on any uncovered pin, and stops with an error when it finds no pin or no such cell.
"""
import sys

import klayout.db as db

METALS = (19, 20, 30, 40, 50, 60, 70, 80, 90)


def main():
    if len(sys.argv) != 3:
        print("ERROR: usage: check_pin_metal.py GDS TOP")
        return 2
    gds, top_name = sys.argv[1:]
    layout = db.Layout()
    try:
        layout.read(gds)
    except RuntimeError as error:
        print(f"ERROR: {gds} not read: {error}")
        return 2
    top = layout.cell(top_name)
    if top is None:
        print(f"ERROR: no cell {top_name} in {gds}")
        return 2
    cells = [top.cell_index()] + list(top.each_child_cell())
    checked = 0
    failed = 0
    pins_total = 0
    for index in cells:
        cell = layout.cell(index)
        for metal in METALS:
            pin_layer = layout.find_layer(metal, 251)
            if pin_layer is None:
                continue
            pins = db.Region(cell.shapes(pin_layer))
            pins.merged_semantics = False
            if pins.is_empty():
                continue
            drawn_layer = layout.find_layer(metal, 0)
            drawn = db.Region(db.RecursiveShapeIterator(layout, cell, drawn_layer)) if drawn_layer is not None else db.Region()
            uncovered = pins.interacting(pins - drawn)
            count = pins.count()
            bad = uncovered.count()
            pins_total += count
            checked += 1
            failed += bad
            print(f"{cell.name} layer {metal}: {count} pin shapes, {bad} not wholly on drawn metal")
            for polygon in list(uncovered.each())[:3]:
                box = polygon.bbox().to_dtype(layout.dbu)
                print(f"  uncovered: ({box.left:.3f}, {box.bottom:.3f}) - ({box.right:.3f}, {box.top:.3f}) um")
    if not pins_total:
        print(f"ERROR: no pin shape in {top_name} or its cells")
        return 2
    if failed:
        print(f"FAIL: {failed} of {pins_total} pin shapes not wholly on drawn metal")
        return 1
    print(f"PASS: {pins_total} pin shapes on {checked} cell layers, all on drawn metal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
