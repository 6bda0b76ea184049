#!/usr/bin/env python3
"""usage: scripts/schedule_table.py SCHEDULE_CSV ARRIVALS_LOG [--update RST_FILE --marker NAME]"""
import argparse
import csv
import re
import sys

COLUMNS = ["group", "clock", "instances", "offset_ps", "low_ps", "high_ps", "reason"]


def fail(message):
    sys.exit(f"schedule_table: {message}")


def read_schedule(path):
    try:
        with open(path, newline="") as handle:
            lines = [line for line in handle if not line.startswith("#")]
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    reader = csv.DictReader(lines)
    missing = [name for name in COLUMNS if name not in (reader.fieldnames or [])]
    if missing:
        fail(f"{path}: no column {', '.join(missing)}")
    rows = list(reader)
    if not rows:
        fail(f"{path}: no group")
    for row in rows:
        for name in ("offset_ps", "low_ps", "high_ps"):
            try:
                row[name] = float(row[name])
            except (TypeError, ValueError):
                fail(f"{path}: group {row['group']} has no number in {name}")
    return rows


def read_arrivals(path, groups):
    # the check prints one FIGURE line a group and a closing verdict; anything else means it did not finish
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    if re.search(r"^ERROR", text, re.M):
        fail(f"{path}: the arrival check stopped on an error")
    if not re.search(r"^(PASS|FAIL) scheduled arrivals", text, re.M):
        fail(f"{path}: no verdict of the arrival check")
    errors = {}
    for group in groups:
        found = re.findall(rf"^FIGURE {re.escape(group)}_arrival_error_ps (-?[\d.]+)$", text, re.M)
        if len(found) != 1:
            fail(f"{path}: {len(found)} arrival figures for group {group}")
        errors[group] = float(found[0])
    return errors


def picoseconds(value):
    if round(value, 1) == 0:
        return "0.0 ps"
    return f"{value:+.1f}".replace("-", "\u2212") + " ps"


def table(rows, errors):
    header = ["Group", "Clock", "Registers", "Offset", "Window", "Worst routed arrival", "Error", "Reason"]
    body = []
    for row in rows:
        error = errors[row["group"]]
        body.append([
            f"``{row['group']}``",
            f"``{row['clock']}``",
            ", ".join(f"``{pattern}``" for pattern in row["instances"].split()),
            picoseconds(row["offset_ps"]),
            f"{picoseconds(row['low_ps'])} to {picoseconds(row['high_ps'])}",
            picoseconds(row["offset_ps"] + error),
            picoseconds(error),
            row["reason"],
        ])
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for cells in [header] + body:
        lines.append(f"   * - {cells[0]}")
        lines += [f"     - {cell}" for cell in cells[1:]]
    return lines


def update(path, marker, lines):
    try:
        with open(path) as handle:
            text = handle.read().split("\n")
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    begin = f".. begin {marker}"
    end = f".. end {marker}"
    if text.count(begin) != 1 or text.count(end) != 1 or text.index(begin) > text.index(end):
        fail(f"{path}: needs exactly one '{begin}' line before one '{end}' line")
    first = text.index(begin)
    last = text.index(end)
    text[first + 1:last] = [""] + lines + [""]
    with open(path, "w") as handle:
        handle.write("\n".join(text))


def main():
    parser = argparse.ArgumentParser(usage=__doc__.strip()[7:])
    parser.add_argument("schedule")
    parser.add_argument("arrivals")
    parser.add_argument("--update")
    parser.add_argument("--marker")
    options = parser.parse_args()
    if bool(options.update) != bool(options.marker):
        fail("--update and --marker go together")

    rows = read_schedule(options.schedule)
    errors = read_arrivals(options.arrivals, [row["group"] for row in rows])
    lines = table(rows, errors)
    if options.update:
        update(options.update, options.marker, lines)
    else:
        print("\n".join(lines))


if __name__ == "__main__":
    main()
