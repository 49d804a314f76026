#!/usr/bin/env python3
# Cells of a flat netlist by unit
"""Count the cells of a synthesized netlist by unit: named cells by their unit's instance name, and
gates by the unit that takes all their outputs, found backwards from the registers."""

import re
import sys
from collections import Counter, defaultdict

UNITS = [
    ("input stage", r"u_input\."),
    ("reference store", r"u_ref_store\."),
    ("correlator", r"u_correlator\."),
    ("window bank", r"u_window_bank\."),
    ("window result", r"u_window_result\."),
    ("frequency fit", r"u_freq_fit\."),
    ("statistics", r"u_stats\."),
    ("output unit", r"u_result_out\."),
    ("ring, crossing and registers", r"(u_ring_node|u_ring_cdc|u_regs|u_ring_reset)\."),
    ("resets", r"u_clk_reset\."),
]
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "COUT", "SUM", "GCLK", "HI", "LO"}
BUFFERS = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|conb)_")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: unit_cells.py NETLIST.v")
    with open(sys.argv[1]) as handle:
        text = handle.read()
    cells = re.findall(r"^\s+(sky130_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.S | re.M)
    if not cells:
        sys.exit(f"unit cells: no cells in {sys.argv[1]}")
    patterns = [(name, re.compile(pattern)) for name, pattern in UNITS]
    unit = {}
    drives = defaultdict(list)
    loads = defaultdict(list)
    kinds = {}
    for master, name, pins in cells:
        name = name.lstrip("\\")
        kinds[name] = master
        for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", pins):
            net = net.strip()
            if not net or net.startswith("1'"):
                continue
            if pin in OUTPUT_PINS or pin.startswith("dout"):
                drives[name].append(net)
            else:
                loads[net].append(name)
        for label, pattern in patterns:
            if pattern.match(name):
                unit[name] = label
                break

    # Give a gate the unit of its loads, until nothing changes
    changed = True
    while changed:
        changed = False
        for name in kinds:
            if name in unit:
                continue
            owners = {unit.get(load) for net in drives[name] for load in loads.get(net, [])}
            if len(owners) == 1 and None not in owners:
                unit[name] = owners.pop()
                changed = True

    counts = Counter(unit.get(name, "shared or ports") for name in kinds)
    print(f"unit cells: {len(kinds)} cells in {sys.argv[1]}")
    for label, _ in UNITS + [("shared or ports", None)]:
        print(f"{label}\t{counts.get(label, 0)}")


if __name__ == "__main__":
    main()
