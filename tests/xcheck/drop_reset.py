# Netlist copy with one control flop's reset removed

import re
import sys

source, target, flop = sys.argv[1], sys.argv[2], sys.argv[3]

# Tie the flop's reset pin inactive
with open(source) as handle:
    text = handle.read()
start = text.index(" \\" + flop)
end = text.index(";", start)
instance, count = re.subn(r"\.RESET_B\([^)]*\)", ".RESET_B(1'b1)", text[start:end], count=1)
if count != 1:
    sys.exit(f"drop reset: {flop} has no reset pin")
with open(target, "w") as handle:
    handle.write(text[:start] + instance + text[end:])
print(f"drop reset: reset of {flop} tied inactive")
