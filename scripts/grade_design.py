#!/usr/bin/env python3
# Design description of a speed grade
"""Write a copy of a design.json with new clock periods, keeping every path as it is."""

import json
import os
import sys

if len(sys.argv) < 4:
    sys.exit("usage: grade_design.py SOURCE OUT PORT=PERIOD_NS...")
source, out = sys.argv[1:3]
periods = {}
for item in sys.argv[3:]:
    port, _, value = item.partition("=")
    periods[port] = float(value)

with open(source) as handle:
    design = json.load(handle)

# Set each named clock's period and target
ports = {clock["port"]: clock for clock in design["clocks"]}
for port, period in periods.items():
    if port not in ports:
        sys.exit(f"grade design: {source} has no clock {port}")
    print(f"grade design: {port} from {ports[port]['period_ns']} ns to {period} ns")
    ports[port]["period_ns"] = period
    ports[port]["target_ns"] = period

os.makedirs(os.path.dirname(os.path.abspath(out)), exist_ok=True)
with open(out, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
print(f"grade design: wrote {out}")
