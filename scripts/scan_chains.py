# Scan chain lengths from the netlist

import argparse
import re
import sys

from netlist import Netlist

CHAINS = 8
REPORT_LINE = re.compile(r"scan: chain (\d+) on (\w+), (\d+) flops")

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("plusargs", help="file for the testbench's chain lengths")
parser.add_argument("--stitch-log", default="", help="log of the stitching step, checked when given")
arguments = parser.parse_args()

netlist = Netlist(arguments.netlist)
scan_flops = netlist.scan_flops()
print(f"scan chains: {len(netlist.cells)} instances, {len(scan_flops)} scan flops")

# Trace every chain back from its output
errors = []
seen = {}
lengths = []
plusargs = []
for index in range(CHAINS):
    flops, inverted, error = netlist.chain(index)
    if error:
        errors.append(f"chain {index} is broken {len(flops)} flops before scan_out[{index}]: {error}")
    for flop in flops:
        if flop in seen:
            errors.append(f"flop {flop} is on chains {seen[flop]} and {index}")
        seen[flop] = index
    lengths.append(len(flops))
    plusargs.append(f"+length{index}={len(flops)} +inverted{index}={inverted}")
    print(f"scan chains: chain {index} traced, {len(flops)} flops, {'inverting' if inverted else 'not inverting'}"
          + ("" if error is None else " (broken)"))

# Set aside spare flops
# A spare flop is off every chain by design. It counts as one only when its clock, data and scan pins all
# come from tie cells and its output drives nothing, so a functional flop left off a chain still fails.
TIE = re.compile(r"sky130_fd_sc_hd__conb_\d+$")


def tied(net):
    driver = netlist.driver.get(net)
    return driver is not None and TIE.match(netlist.cells[driver[0]]) is not None


def spare(flop):
    pins = netlist.pins[flop]
    inputs_tied = all(tied(pins.get(pin, "")) for pin in ("CLK", "D", "SCD", "SCE"))
    return inputs_tied and "Q" not in pins and "Q_N" not in pins


unchained = [flop for flop in scan_flops if flop not in seen]
spares = [flop for flop in unchained if spare(flop)]
if spares:
    print(f"scan chains: {len(spares)} spare flops with tied inputs and clock, off the chains, first {spares[0]}")

# Every other scan flop on exactly one chain
missing = [flop for flop in unchained if flop not in spares]
if missing:
    errors.append(f"{len(missing)} scan flops are on no chain, first {missing[0]}")

# Compare with the stitching step's own count
if arguments.stitch_log:
    with open(arguments.stitch_log) as handle:
        reported = {int(match.group(1)): int(match.group(3)) for match in REPORT_LINE.finditer(handle.read())}
    if len(reported) != CHAINS:
        errors.append(f"the stitching log names {len(reported)} chains, expected {CHAINS}")
    for index, count in sorted(reported.items()):
        if index < CHAINS and count != lengths[index]:
            errors.append(f"chain {index} has {lengths[index]} flops, the stitching step made {count}")

with open(arguments.plusargs, "w") as handle:
    handle.write("\n".join(plusargs) + "\n")

for error in errors:
    print(f"scan chains: ERROR {error}")
sys.exit(1 if errors else 0)
