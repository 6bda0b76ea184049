#!/usr/bin/env python3

import argparse
import csv
import math
import sys

REFERENCE = "ref"
INFINITY = math.inf
TOLERANCE = 1e-6

# the specification's offset limits, by clock name prefix
OFFSET_LIMITS = [
    ("core_clk", -150.0, 0.0),
    ("lane_clk", -150.0, 30.0),
    ("", -150.0, 150.0),
]

# the specification's uncertainties, used where the path file leaves them blank
SETUP_UNCERTAINTY = [("acq_clk", 24.0), ("", 30.0)]
HOLD_UNCERTAINTY = 8.0

HELP = """\
Builds difference constraints between register groups from placed or routed
timing, solves them by all-pairs shortest paths (Floyd-Warshall, following the
interval-propagation method of Girodias et al., Theoretical Computer Science
173, 1997, section 5.1) and reports the window of feasible clock offsets of
every group.
A negative cycle means that no schedule exists: the groups and rows on the
cycle are printed and the exit status is 1.

Offsets x are in ps at SS, positive for a later clock. The reference group
"ref" (node 0) holds every unscheduled register and port at offset 0.

Group file (CSV, header required, lines starting with # are skipped):
  group       name, whole words, never "ref"
  clock       clock of the group (core_clk, lane_clk3, acq_clk)
  instances   space-separated instance patterns (registers and SRAMs)
  low_ps      optional lower bound, may only narrow the clock's limit
  high_ps     optional upper bound, may only narrow the clock's limit
  k_help      optional FF/SS ratio where the offset helps hold (else --k-help)
  k_cost      optional FF/SS ratio where the offset costs hold (else --k-cost)
  reason      why the group is scheduled, copied into the schedule
The clock limits are -150 to 150 ps, core_clk at most 0 and lane_clk* at
most 30.

Path file (CSV, written by extract_group_paths.tcl, header required):
  launch, capture        group names, "ref" for unscheduled logic
  clock                  capture clock
  period_ps              T
  dmax_ps, setup_ps      SS maximum delay including clock-to-q, setup time
  setup_uncertainty_ps   blank for the specification's 30 ps (24 on acq_clk)
  dmin_ps, hold_ps       FF minimum delay, hold time
  hold_uncertainty_ps    blank for the specification's 8 ps
  further columns        kept for reference only
Either half of a row may be blank when the pair has only setup or only hold
paths. Several rows for one pair are allowed, the tightest counts.

Rows, for a launch group a and a capture group b:
  setup  x_a - x_b <= T - Dmax - setup - u_setup = w
  hold   at FF the skew s = x_b - x_a is assumed to shrink to k * s, where
         k is the FF/SS delay ratio of the built tree. The hold condition
         k * s <= h, with h = Dmin - hold - u_hold, becomes
             s <= h / k_cost   when h >= 0 (the skew can only cost hold)
             s <= h / k_help   when h < 0  (the skew must help hold)
         so that every hold row stays a difference constraint in the SS
         offsets. k_cost is the larger and k_help the smaller of the two
         groups' ratios (ref has none). With the defaults 0.5 and 1.0 an
         early capture clock that has to repair 20 ps of FF hold must be
         40 ps early at SS.
  bound  low <= x_g <= high
An edge b -> a of weight w stands for x_a - x_b <= w. The window of group g
is [-d[g][0], d[0][g]].

Schedule: each group in file order is fixed at the centre of its remaining
window (--pick centre) or at the value nearest 0 (--pick zero), and the fix
is propagated before the next group, so the offsets are consistent. Every
row is then checked again and its slack printed, hold slack in FF ps.
--margin reserves that many ps on every setup and hold row.

Schedule file (CSV, written by --schedule, read by --verify):
  group, clock, instances, offset_ps, low_ps, high_ps, reason
The offset applies to the clock pins of the instances. low_ps and high_ps
are the window found when the schedule was written.
--verify checks a given schedule against the path file instead of choosing
one, for example the committed schedule against routed timing.

Exit status: 0 feasible and verified, 1 infeasible or a failing row,
2 bad input.
"""


class InputError(Exception):
    pass


def number(text, where, default=None):
    text = (text or "").strip()
    if text == "":
        if default is None:
            raise InputError(f"{where}: missing number")
        return default
    try:
        return float(text)
    except ValueError:
        raise InputError(f"{where}: not a number: {text!r}")


def by_prefix(table, clock):
    for prefix, *values in table:
        if clock.startswith(prefix):
            return values


def read_rows(path):
    with open(path, newline="") as handle:
        lines = [line for line in handle if line.strip() and not line.lstrip().startswith("#")]
    return list(csv.DictReader(lines))


def read_groups(path, k_help, k_cost):
    groups = [{"name": REFERENCE, "clock": "", "instances": "", "low": 0.0, "high": 0.0,
               "k_help": None, "k_cost": None, "reason": ""}]
    for line, row in enumerate(read_rows(path), start=2):
        where = f"{path}: group row {line - 1}"
        name = (row.get("group") or "").strip()
        clock = (row.get("clock") or "").strip()
        if not name or name == REFERENCE or any(g["name"] == name for g in groups):
            raise InputError(f"{where}: bad or repeated group name {name!r}")
        if not clock:
            raise InputError(f"{where}: group {name} has no clock")
        limit_low, limit_high = by_prefix(OFFSET_LIMITS, clock)
        low = number(row.get("low_ps"), where, limit_low)
        high = number(row.get("high_ps"), where, limit_high)
        if low < limit_low or high > limit_high:
            raise InputError(f"{where}: bounds of {name} exceed the limits of {clock} "
                             f"({limit_low:g} to {limit_high:g} ps)")
        help_ratio = number(row.get("k_help"), where, k_help)
        cost_ratio = number(row.get("k_cost"), where, k_cost)
        if not 0.0 < help_ratio <= cost_ratio:
            raise InputError(f"{where}: need 0 < k_help <= k_cost for {name}")
        groups.append({"name": name, "clock": clock, "instances": (row.get("instances") or "").strip(),
                       "low": low, "high": high,
                       "k_help": help_ratio, "k_cost": cost_ratio,
                       "reason": (row.get("reason") or "").strip()})
    return groups


def read_paths(path, index, margin):
    rows = []
    for line, row in enumerate(read_rows(path), start=2):
        where = f"{path}: path row {line - 1}"
        launch = (row.get("launch") or "").strip()
        capture = (row.get("capture") or "").strip()
        for name in (launch, capture):
            if name not in index:
                raise InputError(f"{where}: unknown group {name!r}")
        clock = (row.get("clock") or "").strip()
        has_setup = (row.get("dmax_ps") or "").strip() != ""
        has_hold = (row.get("dmin_ps") or "").strip() != ""
        if not has_setup and not has_hold:
            raise InputError(f"{where}: neither dmax_ps nor dmin_ps given")
        if has_setup:
            period = number(row.get("period_ps"), where)
            dmax = number(row.get("dmax_ps"), where)
            setup = number(row.get("setup_ps"), where)
            uncertainty = number(row.get("setup_uncertainty_ps"), where,
                                 by_prefix(SETUP_UNCERTAINTY, clock)[0])
            rows.append({"kind": "setup", "launch": index[launch], "capture": index[capture],
                         "limit": period - dmax - setup - uncertainty - margin})
        if has_hold:
            dmin = number(row.get("dmin_ps"), where)
            hold = number(row.get("hold_ps"), where)
            uncertainty = number(row.get("hold_uncertainty_ps"), where, HOLD_UNCERTAINTY)
            rows.append({"kind": "hold", "launch": index[launch], "capture": index[capture],
                         "limit": dmin - hold - uncertainty - margin})
    return rows


def hold_ratios(groups, launch, capture):
    members = [groups[g] for g in (launch, capture) if g != 0]
    if not members:
        return 1.0, 1.0
    return min(g["k_help"] for g in members), max(g["k_cost"] for g in members)


def build_edges(groups, rows):
    # each edge is (tail, head, weight, label) for x_head - x_tail <= weight
    edges = []
    for row in rows:
        a, b = row["launch"], row["capture"]
        label = f"{row['kind']} {groups[a]['name']} -> {groups[b]['name']}"
        if row["kind"] == "setup":
            edges.append((b, a, row["limit"], label))
        else:
            k_help, k_cost = hold_ratios(groups, a, b)
            ratio = k_cost if row["limit"] >= 0 else k_help
            edges.append((a, b, row["limit"] / ratio, label))
    for g, group in enumerate(groups[1:], start=1):
        edges.append((0, g, group["high"], f"bound {group['name']} <= {group['high']:g}"))
        edges.append((g, 0, -group["low"], f"bound {group['name']} >= {group['low']:g}"))
    return edges


def closed_walk_to_cycle(walk, weight):
    # split a negative closed walk at a repeated node until a simple cycle is left
    while True:
        nodes = [tail for tail, _ in walk]
        seen = {}
        repeat = None
        for position, node in enumerate(nodes):
            if node in seen:
                repeat = (seen[node], position)
                break
            seen[node] = position
        if repeat is None:
            return walk
        first, second = repeat
        inner = walk[first:second]
        outer = walk[:first] + walk[second:]
        walk = inner if sum(weight[e] for e in inner) < 0 else outer


def floyd_warshall(count, edges):
    distance = [[INFINITY] * count for _ in range(count)]
    best = [[None] * count for _ in range(count)]
    for i in range(count):
        distance[i][i] = 0.0
    weight = {}
    for position, (tail, head, value, _) in enumerate(edges):
        weight[position] = value
        if tail == head:
            if value < -TOLERANCE:
                return None, [(tail, position)]
            continue
        if value < distance[tail][head]:
            distance[tail][head] = value
            best[tail][head] = position
    following = [[head if best[tail][head] is not None else None for head in range(count)]
                 for tail in range(count)]

    def walk(source, target):
        steps = []
        node = source
        while node != target:
            step = following[node][target]
            steps.append((node, best[node][step]))
            node = step
        return steps

    # stop at the pivot that would first make some d[i][i] negative, because up to that pivot every
    # stored path is simple, so the cycle can still be read back from the successor table.
    for k in range(count):
        for i in range(count):
            if i != k and distance[i][k] + distance[k][i] < -TOLERANCE:
                cycle = walk(i, k) + walk(k, i)
                return None, closed_walk_to_cycle(cycle, weight)
        for i in range(count):
            through = distance[i][k]
            if through == INFINITY:
                continue
            row_i = distance[i]
            row_k = distance[k]
            for j in range(count):
                candidate = through + row_k[j]
                if candidate < row_i[j]:
                    row_i[j] = candidate
                    following[i][j] = following[i][k]
    return distance, None


def add_edge(distance, tail, head, value):
    count = len(distance)
    for i in range(count):
        to_tail = distance[i][tail]
        if to_tail == INFINITY:
            continue
        for j in range(count):
            candidate = to_tail + value + distance[head][j]
            if candidate < distance[i][j]:
                distance[i][j] = candidate


def choose_schedule(groups, distance, pick):
    distance = [row[:] for row in distance]
    offsets = [0.0] * len(groups)
    for g in range(1, len(groups)):
        low, high = -distance[g][0], distance[0][g]
        value = (low + high) / 2 if pick == "centre" else min(max(0.0, low), high)
        value = min(max(round(value, 1), low), high)
        offsets[g] = value
        add_edge(distance, 0, g, value)
        add_edge(distance, g, 0, -value)
    return offsets


def row_slacks(groups, rows, offsets):
    results = []
    for row in rows:
        a, b = row["launch"], row["capture"]
        if row["kind"] == "setup":
            slack = row["limit"] - (offsets[a] - offsets[b])
        else:
            skew = offsets[b] - offsets[a]
            k_help, k_cost = hold_ratios(groups, a, b)
            slack = row["limit"] - (k_cost if skew > 0 else k_help) * skew
        results.append((row["kind"], groups[a]["name"], groups[b]["name"], row["limit"], slack))
    for g, group in enumerate(groups[1:], start=1):
        results.append(("bound", group["name"], "", group["low"], offsets[g] - group["low"]))
        results.append(("bound", group["name"], "", group["high"], group["high"] - offsets[g]))
    return results


def read_schedule(path, groups):
    offsets = [0.0] * len(groups)
    given = {}
    for line, row in enumerate(read_rows(path), start=2):
        name = (row.get("group") or "").strip()
        given[name] = number(row.get("offset_ps"), f"{path}: row {line - 1}")
    names = [g["name"] for g in groups[1:]]
    missing = [n for n in names if n not in given]
    unknown = [n for n in given if n not in names]
    if missing or unknown:
        raise InputError(f"{path}: groups missing {missing}, unknown {unknown}")
    for g, name in enumerate(names, start=1):
        offsets[g] = given[name]
    return offsets


def write_schedule(path, groups, distance, offsets):
    unexplained = [g["name"] for g, x in zip(groups[1:], offsets[1:]) if x != 0 and not g["reason"]]
    if unexplained:
        raise InputError(f"no reason given for the offsets of {', '.join(unexplained)}")
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["group", "clock", "instances", "offset_ps", "low_ps", "high_ps", "reason"])
        for g, group in enumerate(groups[1:], start=1):
            writer.writerow([group["name"], group["clock"], group["instances"], f"{offsets[g]:.1f}",
                             f"{-distance[g][0]:.1f}", f"{distance[0][g]:.1f}", group["reason"]])


def print_cycle(groups, edges, cycle):
    total = sum(edges[e][2] for _, e in cycle)
    names = " ".join(groups[node]["name"] for node, _ in cycle)
    print(f"INFEASIBLE negative cycle: {names} (total {total:.1f} ps)")
    for _, e in cycle:
        tail, head, value, label = edges[e]
        print(f"  {label:48s} x_{groups[head]['name']} - x_{groups[tail]['name']} <= {value:.1f}")


def parse_arguments():
    parser = argparse.ArgumentParser(description=HELP, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--groups", required=True, help="group file (CSV)")
    parser.add_argument("--paths", required=True, help="path file (CSV) from extract_group_paths.tcl")
    parser.add_argument("--k-help", type=float, default=0.5, help="FF/SS ratio where an offset helps hold (0.5)")
    parser.add_argument("--k-cost", type=float, default=1.0, help="FF/SS ratio where an offset costs hold (1.0)")
    parser.add_argument("--margin", type=float, default=0.0, help="ps reserved on every setup and hold row")
    parser.add_argument("--pick", choices=["centre", "zero"], default="centre", help="offset chosen in each window")
    parser.add_argument("--schedule", help="write the chosen schedule (CSV)")
    parser.add_argument("--verify", help="check this schedule (CSV) instead of choosing one")
    return parser.parse_args()


def main():
    arguments = parse_arguments()
    try:
        groups = read_groups(arguments.groups, arguments.k_help, arguments.k_cost)
        index = {g["name"]: n for n, g in enumerate(groups)}
        rows = read_paths(arguments.paths, index, arguments.margin)
    except (InputError, OSError) as error:
        print(f"ERROR {error}", file=sys.stderr)
        return 2

    idle = [g["name"] for n, g in enumerate(groups) if n and not any(n in (r["launch"], r["capture"]) for r in rows)]
    if idle:
        print(f"WARNING groups without paths: {' '.join(idle)}")

    edges = build_edges(groups, rows)
    distance, cycle = floyd_warshall(len(groups), edges)
    if cycle is not None:
        print_cycle(groups, edges, cycle)
        return 1

    try:
        if arguments.verify:
            offsets = read_schedule(arguments.verify, groups)
        else:
            offsets = choose_schedule(groups, distance, arguments.pick)
        if arguments.schedule:
            write_schedule(arguments.schedule, groups, distance, offsets)
    except (InputError, OSError) as error:
        print(f"ERROR {error}", file=sys.stderr)
        return 2

    print(f"{'group':16s} {'clock':10s} {'low_ps':>8s} {'high_ps':>8s} {'offset_ps':>9s}")
    for g, group in enumerate(groups[1:], start=1):
        print(f"{group['name']:16s} {group['clock']:10s} {-distance[g][0]:8.1f} "
              f"{distance[0][g]:8.1f} {offsets[g]:9.1f}")

    print()
    print(f"{'row':6s} {'launch':16s} {'capture':16s} {'limit_ps':>9s} {'slack_ps':>9s}")
    failing = 0
    for kind, launch, capture, limit, slack in row_slacks(groups, rows, offsets):
        mark = ""
        if slack < -TOLERANCE:
            failing += 1
            mark = "  VIOLATED"
        print(f"{kind:6s} {launch:16s} {capture:16s} {limit:9.1f} {slack:9.1f}{mark}")

    print()
    if failing:
        print(f"FAIL {failing} rows violated")
        return 1
    print(f"PASS {len(groups) - 1} groups, {len(rows)} rows")
    return 0


if __name__ == "__main__":
    sys.exit(main())
