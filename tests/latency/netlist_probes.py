# Probes of the latency registers in the flat netlist

import sys

sys.path.insert(0, "scripts")
from netlist import Netlist

PROBES = [
    ("read_valid", "u_input.sample_valid[1]", 1),
    ("read_index", "u_input.sample_payload[1][{bit}]", 11),
    ("sample_valid", "u_input.sample_valid[5]", 1),
    ("reference_i", "u_ref_store.ref_i[{bit}]", 16),
    ("reference_q", "u_ref_store.ref_q[{bit}]", 16),
    ("result_valid", "u_window_result.stage_valid[18]", 1),
    ("estimate_valid", "u_freq_fit.fit_valid", 1),
]
INDEX_OFFSET = 2

netlist = Netlist(sys.argv[1])
flops = {name.split("$")[0]: name for name in netlist.cells if "$" in name}

# Find each register's flop and take its Q net
lines = []
missing = []
for signal, register, width in PROBES:
    for bit in range(width):
        offset = bit + INDEX_OFFSET if signal.endswith("_index") else bit
        name = register.format(bit=offset)
        flop = flops.get(name)
        if flop is None or "Q" not in netlist.pins[flop]:
            missing.append(name)
            continue
        target = signal if width == 1 else f"{signal}[{bit}]"
        lines.append(f"assign {target} = dut.\\{netlist.pins[flop]['Q']} ;")
for name in missing:
    print(f"latency probes: no flop for {name}")
with open(sys.argv[2], "w") as handle:
    handle.write("\n".join(lines) + "\n")
print(f"latency probes: {len(lines)} flop outputs found, {len(missing)} missing")
sys.exit(1 if missing else 0)
