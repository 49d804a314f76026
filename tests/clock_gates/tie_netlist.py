#!/usr/bin/env python3
# Copy of a netlist with one split gate copy's test input tied low

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# Find the first copy's instance and tie its SCE pin
match = re.search(r"sky130_fd_sc_hd__sdlclkp_\d+\s+(\S*_split\d+)\s*\((.*?)\);", text, re.S)
if not match:
    print(f"tie netlist: no split gate copy in {source}")
    sys.exit(1)
ports, count = re.subn(r"\.SCE\([^)]*\)", ".SCE(1'b0)", match.group(2))
if count != 1:
    print(f"tie netlist: {match.group(1)} has {count} SCE pins")
    sys.exit(1)
text = text[:match.start(2)] + ports + text[match.end(2):]
open(target, "w").write(text)
print(f"tie netlist: {match.group(1)}/SCE tied low in {target}")
