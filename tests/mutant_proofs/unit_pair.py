#!/usr/bin/env python3
# Harness of one unit against its mutant

import re
import sys

PORT = re.compile(r"^\s*(input|output)\s+logic\s+(signed\s+)?(\[[^\]]+\]\s*)?(\w+)\s*,?\s*$")


# Read the unit's ports and whether it takes ACC_COUNT
def ports_of(path, module):
    text = open(path).read()
    header = re.search(r"module\s+%s\b(.*?)\);" % module, text, re.S).group(1)
    ports = []
    for line in header.splitlines():
        match = PORT.match(line)
        if match:
            direction, signed, width, name = match.groups()
            ports.append((direction, (signed or "") + (width or "").strip(), name))
    return ports, "ACC_COUNT" in header


def main():
    path, module, target = sys.argv[1:4]
    rules = sys.argv[4:]
    ports, takes_count = ports_of(path, module)
    if not ports:
        sys.exit(f"unit_pair: no ports found for {module} in {path}")
    lines = [f"// {module} against its mutant, written by tests/mutant_proofs/unit_pair.py", "",
             "module unit_equivalence #(", "  parameter int ACC_COUNT = 8", ");", ""]

    # Step the unit's clock at every second global step
    clock = next(name for direction, width, name in ports if direction == "input" and name.endswith("clk"))
    lines += ["  (* gclk *) logic global_clock;", f"  logic {clock} = 1'b0;", "",
              "  always @(posedge global_clock)", f"    {clock} <= !{clock};", ""]

    # Free inputs, changed at the clock edge, with the scan enable low
    for direction, width, name in ports:
        if direction == "input" and name not in (clock, "scan_en"):
            lines.append(f"  logic {width} free_{name};")
            lines.append(f"  logic {width} {name} = '0;")
    lines += ["  logic scan_en;", "", "  assign scan_en = 1'b0;", "", f"  always @(posedge {clock}) begin"]
    for direction, width, name in ports:
        if direction == "input" and name not in (clock, "scan_en"):
            lines.append(f"    {name} <= free_{name};")
    lines += ["  end", ""]

    # Take the rules that the window rate proof shows of the unit's inputs in the block
    for rule in rules:
        lines += ["  always @*", f"    assume({rule});", ""]

    # Both units, compared at every output in every clock
    for side, kind in (("a", module), ("b", module + "_mutant")):
        for direction, width, name in ports:
            if direction == "output":
                lines.append(f"  logic {width} {side}_{name};")
        parameters = " #(.ACC_COUNT (ACC_COUNT))" if takes_count else ""
        lines.append(f"  {kind}{parameters} u_{side} (")
        connections = []
        for direction, width, name in ports:
            connections.append(f"    .{name} ({side + '_' + name if direction == 'output' else name})")
        lines += [",\n".join(connections), "  );", ""]
    lines.append("  always @* begin")
    for direction, width, name in ports:
        if direction == "output":
            lines.append(f"    assert(a_{name} == b_{name});")
    lines += ["  end", "", "endmodule", ""]
    open(target, "w").write("\n".join(lines))


if __name__ == "__main__":
    main()
