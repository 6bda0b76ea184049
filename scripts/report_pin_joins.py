"""Partition pins joined only through their pin-purpose shape.

Run as: $PYTHON_EXE scripts/report_pin_joins.py GDS PARTITION_CELL

A diagnostic beside scripts/check_pin_metal.py: for each pin shape of each placed PARTITION_CELL on M4 and M6 (the
partition's pin layers), the drawn metal of the whole layout (datatype 0, flattened) that lies on the pin is merged;
two or more pieces mean that the partition's wire and the top's meet only through the pin purpose (datatype 251),
which no mask takes. Prints the counts; exits 1 if any pin is joined so, 2 if the cell is missing or has no pins.
"""
import sys

import klayout.db as db


def main():
    if len(sys.argv) != 3:
        print("ERROR: usage: report_pin_joins.py GDS PARTITION_CELL")
        return 2
    layout = db.Layout()
    layout.read(sys.argv[1])
    top = layout.top_cell()
    partition = layout.cell(sys.argv[2])
    if partition is None:
        print(f"ERROR: no cell {sys.argv[2]}")
        return 2
    split_total = 0
    pins_total = 0
    for metal in (40, 60):
        pin_layer = layout.find_layer(metal, 251)
        drawn_layer = layout.find_layer(metal, 0)
        if pin_layer is None or drawn_layer is None:
            continue
        pins = db.Region()
        for inst in top.each_inst():
            if inst.cell_index == partition.cell_index():
                shapes = db.Region(partition.shapes(pin_layer))
                shapes.transform(inst.cplx_trans)
                pins += shapes
        pins.merged_semantics = False
        drawn = db.Region(db.RecursiveShapeIterator(layout, top, drawn_layer))
        drawn.merge()
        split = 0
        for pin in pins.each():
            pieces = drawn & db.Region(pin)
            pieces.merge()
            if pieces.count() >= 2:
                split += 1
        print(f"layer {metal}: {pins.count()} partition pin shapes, {split} with drawn metal in two or more pieces")
        split_total += split
        pins_total += pins.count()
    if not pins_total:
        print("ERROR: no placed partition pin")
        return 2
    print(f"{'FAIL' if split_total else 'PASS'}: {split_total} of {pins_total} partition pins joined only through the pin purpose")
    return 1 if split_total else 0


if __name__ == "__main__":
    sys.exit(main())
