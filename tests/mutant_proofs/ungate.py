#!/usr/bin/env python3
# Clock gates as flip-flop enables

import json
import sys

GATE_CELL = "sky130_fd_sc_hd__sdlclkp_1"

# Flop types and their types with an enable
WITH_ENABLE = {"$dff": "$dffe", "$adff": "$adffe", "$aldff": "$aldffe", "$dffe": "$dffe", "$adffe": "$adffe",
               "$aldffe": "$aldffe"}


def gate_cell(kind, first, second, output):
    return {"hide_name": 1, "type": kind, "parameters": {}, "attributes": {},
            "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "connections": {"A": [first], "B": [second], "Y": [output]}}


# Give each gated flop its gate's clock and enable
# A flop behind the kit's latch-based gate loads at the rising edge of the gate's clock when GATE or SCE was high just
# before it, which is a flop on that clock with that enable. A gate behind another gate is followed back to the ungated
# clock. This runs on the flops that proc writes, before any pass folds enables or resets into them.
def main():
    source, target = sys.argv[1:3]
    design = json.load(open(source))
    for module in design["modules"].values():
        cells = module.get("cells", {})
        bits = [bit for net in module.get("netnames", {}).values() for bit in net["bits"] if isinstance(bit, int)]
        for cell in cells.values():
            bits += [bit for connection in cell["connections"].values() for bit in connection if isinstance(bit, int)]
        next_bit = max(bits, default=1) + 1

        # Follow buffers back to their sources
        source_of = {}
        for cell in cells.values():
            if cell["type"] in ("$buf", "$_BUF_"):
                for out_bit, in_bit in zip(cell["connections"]["Y"], cell["connections"]["A"]):
                    source_of[out_bit] = in_bit

        def driver(bit):
            while bit in source_of:
                bit = source_of[bit]
            return bit

        # Find each gate's clock and enable by its output
        gates = {}
        for name, cell in list(cells.items()):
            if cell["type"] == GATE_CELL:
                connections = cell["connections"]
                gates[driver(connections["GCLK"][0])] = (connections["CLK"][0], connections["GATE"][0],
                                                         connections["SCE"][0])
                del cells[name]
        if not gates:
            continue

        # Move each gated flop to the gate's clock with the gate's enable, until no flop is on a gated clock
        changed = 0
        moved = True
        while moved:
            moved = False
            for name, cell in list(cells.items()):
                if "CLK" not in cell["connections"]:
                    continue
                clock_bit = driver(cell["connections"]["CLK"][0])
                if clock_bit not in gates:
                    continue
                if cell["type"] not in WITH_ENABLE:
                    sys.exit(f"ungate: flop {name} of type {cell['type']} behind a clock gate")
                clock, gate, test = gates[clock_bit]
                enable = next_bit
                next_bit += 1
                cells[f"$ungate_or{enable}"] = gate_cell("$_OR_", gate, test, enable)
                if "EN" in cell["connections"]:
                    if int(str(cell["parameters"]["EN_POLARITY"]), 2) != 1:
                        sys.exit(f"ungate: flop {name} has an active-low enable")
                    both = next_bit
                    next_bit += 1
                    cells[f"$ungate_and{both}"] = gate_cell("$_AND_", cell["connections"]["EN"][0], enable, both)
                    enable = both
                else:
                    cell["parameters"]["EN_POLARITY"] = "1"
                    cell["port_directions"]["EN"] = "input"
                cell["type"] = WITH_ENABLE[cell["type"]]
                cell["connections"]["EN"] = [enable]
                cell["connections"]["CLK"] = [clock]
                changed += 1
                moved = True
        print(f"ungate: {len(gates)} clock gates, {changed} flop moves")
    json.dump(design, open(target, "w"))


if __name__ == "__main__":
    main()
