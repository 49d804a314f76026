#!/usr/bin/env python3
# Harness of one unit against its mutant

import os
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
    rules = [rule.strip() for text in sys.argv[4:] for rule in text.split(";;") if rule.strip()]
    ports, takes_count = ports_of(path, module)
    if not ports:
        sys.exit(f"unit_pair: no ports found for {module} in {path}")
    lines = [f"// {module} against its mutant, written by tests/mutant_proofs/unit_pair.py", "",
             "module unit_equivalence #(", "  parameter int ACC_COUNT = 8", ");", ""]

    # Sort the rules
    # "assume EXPR" holds of the inputs in every clock. "gap SIGNAL RESET N" keeps rises of an input at least N
    # clocks apart unless the reset input lies between them. "compare OUTPUT CONDITION" compares one output only while
    # the condition holds. "free INPUT CONDITION" gives the mutant a free value of that input while the condition holds.
    # "helpers FILE" adds the invariants in that file of this folder, which carry an induction over the pair.
    assumed, gaps, compared, freed, helpers = [], [], {}, {}, []
    for rule in rules:
        kind, _, rest = rule.partition(" ")
        if kind == "assume":
            assumed.append(rest)
        elif kind == "gap":
            signal, reset, count = rest.split()
            gaps.append((signal, reset, int(count)))
        elif kind == "compare":
            name, condition = rest.split(None, 1)
            compared[name] = condition
        elif kind == "free":
            name, condition = rest.split(None, 1)
            freed[name] = condition
        elif kind == "helpers":
            helpers.append(rest)
        else:
            sys.exit(f"unit_pair: unknown rule {rule}")
    names = {name for direction, width, name in ports}
    for name in list(compared) + list(freed):
        if name not in names:
            sys.exit(f"unit_pair: {name} is no port of {module}")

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
    for rule in assumed:
        lines += ["  always @*", f"    assume({rule});", ""]
    for signal, reset, count in gaps:
        lines += [f"  logic [7:0] gap_{signal} = 8'd{count};", "", f"  always @(posedge {clock})",
                  f"    gap_{signal} <= {reset} ? 8'd{count} : ({signal} ? 8'd0 : (gap_{signal} == 8'd{count} ? "
                  f"8'd{count} : gap_{signal} + 8'd1));", "", "  always @*", f"    if ({signal})",
                  f"      assume(gap_{signal} >= 8'd{count - 1});", ""]

    # Give the mutant a free value of an input where the rule allows it
    for name, condition in freed.items():
        width = next(width for direction, width, port in ports if port == name)
        lines += [f"  logic {width} any_{name};", f"  logic {width} b_in_{name};", "",
                  f"  assign b_in_{name} = ({condition}) ? any_{name} : {name};", ""]

    # Both units, compared at every output in every clock
    for side, kind in (("a", module), ("b", module + "_mutant")):
        for direction, width, name in ports:
            if direction == "output":
                lines.append(f"  logic {width} {side}_{name};")
        parameters = " #(.ACC_COUNT (ACC_COUNT))" if takes_count else ""
        lines.append(f"  {kind}{parameters} u_{side} (")
        connections = []
        for direction, width, name in ports:
            if direction == "output":
                signal = side + "_" + name
            elif side == "b" and name in freed:
                signal = "b_in_" + name
            else:
                signal = name
            connections.append(f"    .{name} ({signal})")
        lines += [",\n".join(connections), "  );", ""]
    lines.append("  always @* begin")
    for direction, width, name in ports:
        if direction == "output":
            if name in compared:
                lines.append(f"    if ({compared[name]})")
                lines.append(f"      assert(a_{name} == b_{name});")
            else:
                lines.append(f"    assert(a_{name} == b_{name});")
    lines += ["  end", ""]
    for name in helpers:
        lines += open(os.path.join(os.path.dirname(os.path.abspath(__file__)), name)).read().splitlines() + [""]
    lines += ["endmodule", ""]
    open(target, "w").write("\n".join(lines))


if __name__ == "__main__":
    main()
