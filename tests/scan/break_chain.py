# Netlist copy with one scan chain broken

import re
import sys

sys.path.insert(0, "scripts")
from netlist import Netlist

source, target, chain = sys.argv[1], sys.argv[2], int(sys.argv[3])

# Tie the scan input of the middle flop of the chain low
flops, _, error = Netlist(source).chain(chain)
if error or not flops:
    sys.exit(f"chain {chain} cannot be traced: {error}")
victim = flops[len(flops) // 2]
with open(source) as handle:
    text = handle.read()
start = text.index(" " + ("\\" + victim + " " if not re.fullmatch(r"\w+", victim) else victim + " "))
end = text.index(";", start)
instance = re.sub(r"\.SCD\([^)]*\)", ".SCD(1'b0)", text[start:end], count=1)
with open(target, "w") as handle:
    handle.write(text[:start] + instance + text[end:])
print(f"break chain: scan input of {victim}, flop {len(flops) // 2} of chain {chain}, tied low")
