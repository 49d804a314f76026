#!/usr/bin/env python3
# Abstract obstructions over the routed layers
import re
import sys

raw, abstract = sys.argv[1], sys.argv[2]

# Close the routed layers
# Cells use li1, and signals and the met4 stripes use met1 to met4. Met5 holds only the supply
# straps, which stay open as pins so that the chip can join them and route between them.
ROUTED_LAYERS = ["li1", "met1", "met2", "met3", "met4"]

with open(raw) as channel:
    text = channel.read()

# Read the outline
size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.MULTILINE)
if not size:
    sys.exit(f"abstract: no SIZE in {raw}")
width, height = size.group(1), size.group(2)

# Replace the obstructions
obstructions = re.search(r"^  OBS\n.*?^  END\n", text, re.MULTILINE | re.DOTALL)
if not obstructions:
    sys.exit(f"abstract: no obstructions in {raw}")
lines = ["  OBS"]
for layer in ROUTED_LAYERS:
    lines.append(f"    LAYER {layer} ;")
    lines.append(f"      RECT 0 0 {width} {height} ;")
lines.append("  END")
text = text[:obstructions.start()] + "\n".join(lines) + "\n" + text[obstructions.end():]

with open(abstract, "w") as channel:
    channel.write(text)
print(f"abstract: {abstract}, {width} x {height} um, obstructions on {', '.join(ROUTED_LAYERS)}")
