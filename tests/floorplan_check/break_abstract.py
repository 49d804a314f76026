#!/usr/bin/env python3
# Abstract with faults for the check
import re
import sys

good, broken = sys.argv[1], sys.argv[2]
with open(good) as channel:
    text = channel.read()


# Find one pin's section
def pin_section(name):
    match = re.search(r"^  PIN " + re.escape(name) + r"\n.*?^  END " + re.escape(name) + r"\n", text,
                      re.MULTILINE | re.DOTALL)
    if not match:
        sys.exit(f"break abstract: no pin {name}")
    return match


# Move a result pin to the west edge
section = pin_section("m_axis_tdata[0]")
moved = re.sub(r"RECT\s+[\d.]+\s+([\d.]+)\s+[\d.]+\s+([\d.]+)\s*;", r"RECT 0 \1 0.8 \2 ;", section.group(0))
text = text[:section.start()] + moved + text[section.end():]

# Put the clock pin on met4
section = pin_section("clk")
text = text[:section.start()] + re.sub(r"LAYER met3 ;", "LAYER met4 ;", section.group(0)) + text[section.end():]

# Open met3 over the block
text, count = re.subn(r"\n    LAYER met3 ;\n      RECT [^\n]*\n", "\n", text)
if count != 1:
    sys.exit("break abstract: no met3 obstruction")

with open(broken, "w") as channel:
    channel.write(text)
print(f"break abstract: wrote {broken}")
