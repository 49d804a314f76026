#!/usr/bin/env python3
# Timing views against the flat block
import csv
import sys
from pathlib import Path

work = Path(sys.argv[1])
bound_ps = float(sys.argv[2])
corners = sys.argv[3:]
failures = 0


def fail(text):
    global failures
    failures += 1
    print(f"handoff compare: FAIL {text}")


def read_table(path):
    if not path.is_file():
        fail(f"no table {path}")
        return {}
    with open(path) as channel:
        return {row["port"]: row for row in csv.DictReader(channel, delimiter="\t")}


# Name the compared arcs, with the column and the worst end of each
ARCS = [
    ("input", "late_ns", "setup time", max),
    ("input", "early_ns", "hold time", max),
    ("output", "late_ns", "longest delay", max),
    ("output", "early_ns", "shortest delay", min),
]

print(f"handoff compare: views against flat timing, pass bound {bound_ps:.0f} ps on every port")
for corner in corners:
    print(f"handoff compare: reading corner {corner}")
    flat = read_table(work / f"flat_{corner}.tsv")
    view = read_table(work / f"view_{corner}.tsv")
    if not flat or not view:
        fail(f"corner {corner} has no comparison")
        continue
    if set(flat) != set(view):
        fail(f"corner {corner}: the tables list different ports")
        continue

    # Group the ports
    groups = {}
    for port, row in flat.items():
        groups.setdefault(row["group"], []).append(port)

    print()
    print(f"Corner {corner}")
    print(f"{'Group':<9} {'Arc':<30} {'Ports':>5} {'Flat (ns)':>10} {'View (ns)':>10} {'Difference (ps)':>16}")
    for group, ports in groups.items():
        for direction, column, label, worst in ARCS:
            pairs = []
            for port in ports:
                if flat[port]["direction"] != direction:
                    continue
                flat_value = flat[port][column]
                view_value = view[port][column]
                if flat_value == "" and view_value == "":
                    continue
                if flat_value == "" or view_value == "":
                    fail(f"{corner} {port} {label}: timed in only one of flat and view")
                    continue
                pairs.append((port, float(flat_value), float(view_value)))
            if not pairs:
                continue
            difference = max(abs(flat_value - view_value) for _, flat_value, view_value in pairs) * 1000
            arc_name = f"{direction} {label}"
            if group == "results" and direction == "input":
                arc_name = f"m_axis_tready {label}"
            print(f"{group:<9} {arc_name:<30} {len(pairs):>5} {worst(p[1] for p in pairs):>10.3f} "
                  f"{worst(p[2] for p in pairs):>10.3f} {difference:>16.1f}")
            if difference > bound_ps:
                fail(f"{corner} {group} {arc_name}: views differ by {difference:.1f} ps")

    # List the ports that no path reaches
    untimed = sorted(port for port in flat if flat[port]["late_ns"] == "" and view[port]["late_ns"] == "")
    if untimed:
        print(f"No path in either: {', '.join(untimed)}")

print()
if failures:
    print(f"handoff compare: FAILED, {failures} problems")
    sys.exit(1)
print("handoff compare: passed")
