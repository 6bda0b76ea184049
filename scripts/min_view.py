#!/usr/bin/env python3
"""usage: scripts/min_view.py MAX_LIB ARRIVALS_CSV MIN_LIB

Writes the min (early) timing view of a block from the view that write_timing_model gave (flow/views.tcl).
That view gives each clocked output the latest arrival of its paths; here every rising_edge arc's cell_rise and
cell_fall delays take the difference between the earliest and the latest arrival at the port (ARRIVALS_CSV, timed
without derates as the model is) added to them. Transitions, checks and clock tree arcs are kept as they are.
The library is named as the input with _min added; the cell keeps its name, so that read_liberty -min maps it.
Fails on an arc without a row, a row without an arc, or an earliest arrival later than the latest."""
import csv
import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__.strip())
    max_lib, arrivals_csv, min_lib = sys.argv[1:]

    deltas = {}
    with open(arrivals_csv, newline="") as handle:
        for row in csv.DictReader(handle):
            early, late = float(row["min"]), float(row["max"])
            if early > late + 1e-6:
                sys.exit(f"min_view: {row['port']} from {row['clock_pin']} ({row['transition']}): "
                         f"earliest arrival {early} after the latest {late}")
            deltas[(row["port"], row["clock_pin"], row["transition"])] = early - late
    if not deltas:
        sys.exit(f"min_view: {arrivals_csv} has no arrivals")

    with open(max_lib) as handle:
        lines = handle.read().split("\n")

    used = set()
    out = []
    pin = related = timing_type = table = None
    renamed = False
    for line in lines:
        stripped = line.strip()
        match = re.match(r'library\s*\((\S+)\)\s*\{', stripped)
        if match and not renamed:
            line = line.replace(match.group(1), match.group(1) + "_min", 1)
            renamed = True
        match = re.match(r'pin\("?([^")]+)"?\)\s*\{', stripped)
        if match:
            pin = match.group(1)
        if stripped.startswith("timing()"):
            related = timing_type = None
        match = re.match(r'related_pin\s*:\s*"?([^";]+)"?\s*;', stripped)
        if match:
            related = match.group(1)
        match = re.match(r'timing_type\s*:\s*(\S+)\s*;', stripped)
        if match:
            timing_type = match.group(1)
        match = re.match(r'(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\(', stripped)
        if match:
            table = match.group(1)
        if stripped.startswith("values(") and timing_type == "rising_edge" and table in ("cell_rise", "cell_fall"):
            key = (pin, related, "rise" if table == "cell_rise" else "fall")
            if key not in deltas:
                sys.exit(f"min_view: no early and late arrival for the {key[2]} arc of {pin} from {related}")
            used.add(key)
            body = re.match(r'(\s*values\(")([^"]*)("\);?.*)', line)
            if not body:
                sys.exit(f"min_view: unparsed values line of {pin}: {stripped}")
            values = [float(value) + deltas[key] for value in body.group(2).split(",")]
            line = body.group(1) + ",".join(f"{value:.5f}" for value in values) + body.group(3)
        out.append(line)

    if not renamed:
        sys.exit(f"min_view: {max_lib} has no library group")
    unused = sorted(set(deltas) - used)
    if unused:
        sys.exit(f"min_view: {len(unused)} arrivals without an arc in {max_lib}, first {unused[0]}")
    with open(min_lib, "w") as handle:
        handle.write("\n".join(out))
    shift = [deltas[key] for key in used]
    print(f"min_view: {min_lib}: {len(used)} arcs, earliest minus latest from {min(shift):.1f} to {max(shift):.1f} ps")


if __name__ == "__main__":
    main()
