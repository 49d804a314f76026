#!/usr/bin/env python3
# Timing views against the flat block
import csv
import re
import sys
from pathlib import Path

work = Path(sys.argv[1])
bound_ps = float(sys.argv[2])
corners = sys.argv[3:]
failures = 0

# Name the groups that scan shift must time
SHIFT_GROUPS = {"scan", "ring_scan"}

# Name the compared arcs of each kind and direction, with the column and the worst end of each
ARCS = {
    ("data", "input"): [("late_ns", "setup time", max), ("early_ns", "hold time", max)],
    ("reset", "input"): [("late_ns", "recovery time", max), ("early_ns", "removal time", max)],
    ("data", "output"): [("late_ns", "longest delay", max), ("early_ns", "shortest delay", min)],
}


def fail(text):
    global failures
    failures += 1
    print(f"handoff compare: FAIL {text}")


def read_table(path):
    if not path.is_file():
        fail(f"no table {path}")
        return {}
    with open(path) as channel:
        rows = list(csv.DictReader(channel, delimiter="\t"))
    if not rows or "kind" not in rows[0]:
        fail(f"table {path} has no rows or no kind column")
        return {}
    return {(row["port"], row["clock"]): row for row in rows}


def arc_name(ports, direction):
    bases = {re.sub(r"\[\d+\]$", "", port) for port in ports}
    return bases.pop() if len(bases) == 1 else direction


def compare(corner, mode, flat, view, groups):
    """Print one row per group and arc, and fail on a difference beyond the bound."""
    largest = 0.0
    for group in groups:
        keys = [key for key, row in flat.items() if row["group"] == group]
        kind = flat[keys[0]]["kind"]
        clocks = sorted({key[1] for key in keys})
        for clock in clocks:
            for direction in ("input", "output"):
                chosen = [key for key in keys if key[1] == clock and flat[key]["direction"] == direction]
                if not chosen:
                    continue
                if (kind, direction) not in ARCS:
                    fail(f"{corner} {mode} {group}: no comparison for {kind} {direction}s")
                    continue
                for column, label, worst in ARCS[(kind, direction)]:
                    pairs = []
                    for key in chosen:
                        flat_value = flat[key][column]
                        view_value = view[key][column]
                        if flat_value == "" and view_value == "":
                            continue
                        if flat_value == "" or view_value == "":
                            side = "flat block" if flat_value else "view"
                            fail(f"{corner} {mode} {key[0]} {label} against {clock}: timed in only one of flat and view "
                                 f"(the {side})")
                            continue
                        pairs.append((key[0], float(flat_value), float(view_value)))
                    if not pairs:
                        continue
                    port, flat_value, view_value = max(pairs, key=lambda pair: abs(pair[1] - pair[2]))
                    difference = abs(flat_value - view_value) * 1000
                    largest = max(largest, difference)
                    arc = f"{arc_name([key[0] for key in chosen], direction)} {label}"
                    print(f"{mode:<6} {group.replace('_', ' '):<12} {arc:<29} {clock:<9} {len(pairs):>5} "
                          f"{worst(p[1] for p in pairs):>10.3f} {worst(p[2] for p in pairs):>10.3f} "
                          f"{difference:>11.1f}  {port}")
                    if difference > bound_ps:
                        fail(f"{corner} {mode} {group} {arc} against {clock}: views differ by {difference:.1f} ps "
                             f"on {port}")
    return largest


print(f"handoff compare: views against flat timing, pass bound {bound_ps:.0f} ps on every port")
largest = {}
for corner in corners:
    print(f"handoff compare: reading corner {corner}")
    flat = read_table(work / f"flat_{corner}.tsv")
    view = read_table(work / f"view_{corner}.tsv")
    shift = read_table(work / f"flat_shift_{corner}.tsv")
    if not flat or not view or not shift:
        fail(f"corner {corner} has no comparison")
        continue

    # Match the port arcs of the tables
    if set(flat) != set(view):
        names = sorted(" ".join(key) for key in set(flat) ^ set(view))
        fail(f"corner {corner}: flat block and view list different port arcs: {', '.join(names)}")
        continue
    shift_groups = {row["group"] for row in shift.values()}
    if shift_groups != SHIFT_GROUPS:
        fail(f"corner {corner}: scan shift times groups {', '.join(sorted(shift_groups))}, "
             f"not {', '.join(sorted(SHIFT_GROUPS))}")
        continue
    expected = {key for key, row in view.items() if row["group"] in SHIFT_GROUPS}
    if set(shift) != expected:
        names = sorted(" ".join(key) for key in set(shift) ^ expected)
        fail(f"corner {corner}: scan shift and view list different scan port arcs: {', '.join(names)}")
        continue

    # Compare the timed groups in both modes
    timed = list(dict.fromkeys(row["group"] for row in flat.values() if row["kind"] in ("data", "reset")))
    print()
    print(f"Corner {corner}")
    print(f"{'Mode':<6} {'Group':<12} {'Arc':<29} {'Clock':<9} {'Ports':>5} {'Flat (ns)':>10} {'View (ns)':>10} "
          f"{'Diff (ps)':>11}  Port of the largest difference")
    largest[corner] = max(compare(corner, "func", flat, view, timed),
                          compare(corner, "shift", shift, view, [group for group in timed if group in SHIFT_GROUPS]))

    # Check the static ports and list the clocks
    static = [key[0] for key, row in flat.items() if row["kind"] == "static"]
    for port in static:
        for side, table in (("flat block", flat), ("view", view)):
            if table[(port, "-")]["late_ns"] != "":
                fail(f"{corner} static port {port} starts a timed path in the {side}")
    clocks = [key[0] for key, row in flat.items() if row["kind"] == "clock"]
    print(f"Static in every mode, no path in flat or view: {', '.join(static)}")
    print(f"Clocks, the reference of every arc: {', '.join(clocks)}")

    # List the ports that no path reaches
    untimed = sorted({key[0] for key, row in flat.items() if row["kind"] in ("data", "reset")
                      and row["late_ns"] == "" and row["early_ns"] == ""
                      and view[key]["late_ns"] == "" and view[key]["early_ns"] == ""})
    if untimed:
        print(f"No path in either: {', '.join(untimed)}")
    for group in timed:
        ports = {key[0] for key, row in flat.items() if row["group"] == group}
        if ports <= set(untimed):
            fail(f"{corner} group {group} has no timed port")

print()
for corner, difference in largest.items():
    print(f"handoff compare: largest difference at {corner} {difference:.1f} ps")
if failures:
    print(f"handoff compare: FAILED, {failures} problems")
    sys.exit(1)
print("handoff compare: passed")
