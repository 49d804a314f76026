#!/usr/bin/env python3
# Power of a sign-off run by group

import json
import os
import re
import sys
from collections import defaultdict

TOLERANCE = 0.01
LINE = re.compile(r"^set \"::so::activity\((?P<name>.+)\)\" \{(?P<rate>\S+) (?P<duty>\S+)\}$")
CLOCK_GATE = re.compile(r"__s?dlclkp_\d+$")
CLOCK_CELL = re.compile(r"__clk(buf|inv|invlp|dlybuf\w*)_\d+$")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "COUT", "SUM", "GCLK", "HI", "LO"}
REPEATER = re.compile(r"__(buf|inv|bufinv|bufbuf|clkbuf|clkinv|clkinvlp|clkdlybuf\w*|dlygate\w*|dlymetal\w*)_\d+$")
SHARED = "shared (tree, ports, several units)"


class Unreadable(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise Unreadable(f"missing file {path}")
    return path


def close(value, reference, floor=0.01):
    return abs(value - reference) <= max(TOLERANCE * abs(reference), floor)


def read_report(run):
    with open(need(os.path.join(run, "report.json"))) as handle:
        report = json.load(handle)
    check = report.get("checks", {}).get("power")
    if check is None:
        raise Unreadable("report.json holds no power check")
    figures = report.get("figures", {})
    names = ("power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw")
    missing = [name for name in names if name not in figures]
    if missing:
        raise Unreadable(f"report.json lacks {', '.join(missing)}")
    total = next((item["text"] for item in check.get("items", []) if item.get("name") == "total"), "")
    return {name: float(figures[name]) for name in names}, check.get("status", "?"), total


def read_libraries(run):
    script = need(os.path.join(run, "power", "power.tcl"))
    text = open(script).read()
    here = re.search(r'^set ::so::here "([^"]+)"$', text, re.M)
    libraries = re.search(r"^set ::so::libs \[list (.+)\]$", text, re.M)
    if not here or not libraries:
        raise Unreadable(f"{script}: no library list")

    # Map the run's own files to this folder, so that a moved or copied run reads its own
    old_root = os.path.dirname(here.group(1).rstrip("/"))
    paths = []
    for path in re.findall(r'"([^"]+)"', libraries.group(1)):
        if path.startswith(old_root + "/"):
            path = os.path.join(run, path[len(old_root) + 1:])
        paths.append(need(path))

    log = need(os.path.join(run, "power", "power.log"))
    if "SCRIPT FINISHED" not in open(log).read():
        raise Unreadable(f"{log}: the power session did not finish")
    return paths


def read_instances(run):
    path = need(os.path.join(run, "power", "instances.tsv"))
    instances = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n")
        if header != "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w":
            raise Unreadable(f"{path}:1: unexpected header")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                if not line.endswith("\n") or len(fields) != 6:
                    raise ValueError
                internal, switching, leakage, total = (float(field) for field in fields[2:])
                if not close(internal + switching + leakage, total, 1e-15):
                    raise ValueError
            except ValueError:
                raise Unreadable(f"{path}:{number}: unparsed line")
            if fields[0] in instances:
                raise Unreadable(f"{path}:{number}: {fields[0]} listed twice")
            instances[fields[0]] = (fields[1], internal, total)
    return path, instances


def read_groups(run):
    path = need(os.path.join(run, "power", "clocks.log"))
    groups = {}
    finished = False
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            line = line.rstrip("\n")
            fields = line.split(" ")
            if len(fields) == 3 and fields[0] == "GROUP" and fields[1] in ("sequential", "clock"):
                groups[fields[2]] = fields[1]
            elif len(fields) == 4 and fields[0] == "CLOCK":
                continue
            elif line == "SCRIPT FINISHED":
                finished = True
            elif not line.startswith(("[WARNING", "[INFO")):
                raise Unreadable(f"{path}:{number}: unparsed line")
    if not finished:
        raise Unreadable(f"{path}: the session did not finish")
    return path, groups


def read_activity(run, wanted):
    path = need(os.path.join(run, "activity", "activity.tcl"))
    activity = {}
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            if not line.startswith("set "):
                break
            match = LINE.match(line.rstrip("\n"))
            try:
                if not match:
                    raise ValueError
                name = match["name"].replace("\\", "")
                if name.rsplit(".", 1)[0] in wanted:
                    activity[name] = (float(match["rate"]), float(match["duty"]))
            except ValueError:
                raise Unreadable(f"{path}:{number}: unparsed line")
    return path, activity


def read_units(run, names):
    path = need(os.path.join(run, "layout", "final.v"))
    text = open(path).read()
    cells = re.findall(r"^\s+(sky130_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.S | re.M)
    starts = len(re.findall(r"^\s+sky130_\w+\s", text, re.M))
    if not cells or len(cells) != starts:
        raise Unreadable(f"{path}: {starts - len(cells)} of {starts} cells unparsed")

    # Connect each cell's outputs to the cells that load them
    unit = {}
    outputs = defaultdict(list)
    inputs = defaultdict(list)
    loads = defaultdict(list)
    driver = {}
    for _, name, pins in cells:
        name = name.lstrip("\\")
        if name not in names:
            raise Unreadable(f"{path}: {name} is not in the power table")
        for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", pins):
            net = net.strip()
            if not net or net.startswith(("1'", "{")):
                continue
            if pin in OUTPUT_PINS or pin.startswith("dout"):
                outputs[name].append(net)
                driver[net] = name
            else:
                inputs[name].append(net)
                loads[net].append(name)
        if name.startswith("u_") and "." in name:
            unit[name] = name.split(".", 1)[0]

    # Give a gate the unit that takes all its outputs, working back from the named cells
    named = len(unit)
    queue = [driver[net] for name in unit for net in inputs[name] if net in driver]
    while queue:
        name = queue.pop()
        if name in unit:
            continue
        owners = {unit.get(load) for net in outputs[name] for load in loads.get(net, [])}
        if len(owners) == 1 and None not in owners:
            unit[name] = owners.pop()
            queue.extend(driver[net] for net in inputs[name] if net in driver)

    # Cells left out of the netlist must be the physical ones, which draw nothing
    listed = {name.lstrip("\\") for _, name, _ in cells}
    unlisted = sum(abs(total) for name, (_, _, total) in names.items() if name not in listed)
    if unlisted > 1e-5:
        raise Unreadable(f"{path}: instances left out of it draw {1e3 * unlisted:.3f} mW")
    return path, listed, named, unit


def liberty_tree(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[(){}:;,]|[^\s(){}:;,"]+', text)
    position = 0

    # Parse 'name (args) { ... }' groups and 'key : value ;' attributes
    def group(kind, arguments):
        nonlocal position
        node = {"kind": kind, "args": arguments, "attrs": {}, "groups": []}
        while position < len(tokens) and tokens[position] != "}":
            key = tokens[position]
            position += 1
            if tokens[position] == ":":
                value = []
                position += 1
                while tokens[position] != ";":
                    value.append(tokens[position])
                    position += 1
                position += 1
                node["attrs"][key] = " ".join(value).strip('"')
                continue
            if tokens[position] != "(":
                raise Unreadable(f"{path}: unexpected '{tokens[position]}' after {key}")
            position += 1
            values = []
            while tokens[position] != ")":
                if tokens[position] != ",":
                    values.append(tokens[position].strip('"'))
                position += 1
            position += 1
            if position < len(tokens) and tokens[position] == "{":
                position += 1
                node["groups"].append(group(key, values))
                position += 1
            else:
                node["attrs"][key] = values
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
        return node

    try:
        return group("file", [])
    except IndexError:
        raise Unreadable(f"{path}: the file ends inside a group")


def energy_unit(library):
    volts = re.fullmatch(r"1(m?)V", library["attrs"].get("voltage_unit", "1V"))
    load = library["attrs"].get("capacitive_load_unit")
    scale = {"ff": 1e-15, "pf": 1e-12}
    if not volts or not isinstance(load, list) or len(load) != 2 or load[1].lower() not in scale:
        raise Unreadable(f"library {library['args']}: no voltage or capacitance unit")
    volt = 1e-3 if volts.group(1) else 1.0
    return float(load[0]) * scale[load[1].lower()] * volt * volt


def read_macros(paths):
    # Internal power groups of each macro pin, and whether it is a clock
    macros = {}
    for path in paths[1:]:
        for library in liberty_tree(path)["groups"]:
            if library["kind"] != "library":
                continue
            unit = energy_unit(library)
            for cell in library["groups"]:
                if cell["kind"] != "cell":
                    continue
                pins = {}
                stack = [node for node in cell["groups"] if node["kind"] in ("pin", "bus")]
                while stack:
                    node = stack.pop()
                    if node["kind"] == "bus":
                        stack.extend(child for child in node["groups"] if child["kind"] == "pin")
                        continue
                    tables = []
                    for power in node["groups"]:
                        if power["kind"] != "internal_power":
                            continue
                        energies = {}
                        for table in power["groups"]:
                            if table["kind"] in ("rise_power", "fall_power"):
                                values = table["attrs"].get("values", [])
                                if table["args"] != ["scalar"] or len(values) != 1:
                                    raise Unreadable(f"{path}: {node['args'][0]} has an internal power table that is not scalar")
                                energies[table["kind"]] = float(values[0]) * unit
                        tables.append((power["attrs"].get("when", ""), energies.get("rise_power", 0.0), energies.get("fall_power", 0.0)))
                    pins[node["args"][0]] = (node["attrs"].get("clock") == "true", tables)
                macros[cell["args"][0]] = pins
    return macros


def probability(condition, instance, activity):
    chance = 1.0
    for literal in filter(None, (part.strip() for part in re.split(r"[&*]", condition))):
        pin = literal.lstrip("!")
        if not re.fullmatch(r"\w+", pin) or literal.count("!") > 1:
            raise Unreadable(f"when condition '{condition}' is not a product of pins")
        if f"{instance}.{pin}" not in activity:
            raise Unreadable(f"no activity for {instance}.{pin}")
        duty = activity[f"{instance}.{pin}"][1]
        chance *= 1.0 - duty if literal.startswith("!") else duty
    return chance


def pin_power(instance, pin, tables, activity):
    name = f"{instance}.{pin}"
    if name not in activity:
        raise Unreadable(f"no activity for {name}")
    rate = activity[name][0]
    return sum(probability(when, instance, activity) * rate / 2 * (rise + fall) for when, rise, fall in tables)


def kind_of(cell, group):
    if group == "sequential":
        return "flops"
    if group == "clock":
        if CLOCK_GATE.search(cell):
            return "gates"
        return "clock cells" if CLOCK_CELL.search(cell) else "tree repeaters"
    return "repeaters" if REPEATER.search(cell) else "logic"


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) if column == 0 else str(cell).rjust(width)
                             for column, (cell, width) in enumerate(zip(header, widths))), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) if column == 0 else str(cell).rjust(width)
                               for column, (cell, width) in enumerate(zip(row, widths))))
    lines.append(rule)
    return "\n".join(lines)


def main():
    if len(sys.argv) != 2:
        print("usage: power_breakdown.py RUN_FOLDER")
        return 2
    run = sys.argv[1].rstrip("/")

    # Read the sign-off run
    print(f"power breakdown: reading {run}")
    figures, status, total_text = read_report(run)
    print(f"power breakdown: report.json, power check {status}: {total_text}")
    libraries = read_libraries(run)
    macro_cells = read_macros(libraries)
    print(f"power breakdown: macro views {', '.join(os.path.basename(path) for path in libraries[1:])}"
          f" ({', '.join(sorted(macro_cells))})")
    instances_path, instances = read_instances(run)
    print(f"power breakdown: {instances_path}, {len(instances)} instances")
    groups_path, groups = read_groups(run)
    print(f"power breakdown: {groups_path}, {sum(1 for group in groups.values() if group == 'clock')} clock-tree"
          f" and {sum(1 for group in groups.values() if group == 'sequential')} register instances")
    absent = [name for name in groups if name not in instances]
    if absent:
        raise Unreadable(f"{len(absent)} instances of {groups_path} are not in {instances_path}, such as {absent[0]}")
    macros = sorted(name for name, (cell, _, _) in instances.items() if cell in macro_cells)
    activity_path, activity = read_activity(run, set(macros))
    print(f"power breakdown: {activity_path}, activity of {len(activity)} macro pins")

    # Find each cell's unit
    netlist_path, listed, named, units_of = read_units(run, instances)
    print(f"power breakdown: {netlist_path}, {len(listed)} cells, {named} named in a unit and"
          f" {len(units_of) - named} more by the unit that takes all their outputs")

    # Split each macro's power between its clock pins and the rest
    clock_pins = sorted({pin for cell in macro_cells.values() for pin, (clock, _) in cell.items() if clock})
    macro_rows = []
    macro_clock = macro_other = 0.0
    for name in macros:
        cell, internal, total = instances[name]
        powers = {pin: pin_power(name, pin, tables, activity) for pin, (_, tables) in macro_cells[cell].items() if tables}
        if not close(sum(powers.values()), internal, 1e-9):
            raise Unreadable(f"{name}: its pins' internal power, {1e3 * sum(powers.values()):.3f} mW,"
                             f" differs from the report's {1e3 * internal:.3f} mW")
        row = [name]
        for pin in clock_pins:
            select = f"{name}.csb{pin[-1]}"
            row.append(f"{1e3 * powers.get(pin, 0.0):.3f}")
            row.append(f"{100 * (1 - activity[select][1]):.1f}" if select in activity else "-")
        clocks = sum(powers.get(pin, 0.0) for pin in clock_pins)
        macro_clock += clocks
        macro_other += total - clocks
        macro_rows.append(row)
    added = figures["macro_power_mw"] / 1e3 - sum(instances[name][2] for name in macros)
    if added < -TOLERANCE * figures["macro_power_mw"] / 1e3:
        raise Unreadable("the report's macro power is below its macros' own")

    # Sort the standard cells by the sign-off's groups and by kind
    sums = defaultdict(float)
    counts = defaultdict(int)
    units = defaultdict(lambda: defaultdict(float))
    for name, (cell, _, total) in instances.items():
        if cell in macro_cells:
            continue
        group = groups.get(name, "combinational")
        kind = kind_of(cell, group)
        sums[kind] += total
        sums[group] += total
        counts[kind] += name in listed
        unit = units_of.get(name, SHARED)
        units[unit][kind] += total

    # Hold the groups to the sign-off's own figures
    checks = [("clock", "clock_power_mw"), ("sequential", "sequential_power_mw"), ("combinational", "combinational_power_mw")]
    for group, key in checks:
        if not close(1e3 * sums[group], figures[key]):
            raise Unreadable(f"{group} cells sum to {1e3 * sums[group]:.3f} mW against the report's {key} {figures[key]:.3f}")
    total = macro_clock + macro_other + added + sum(sums[kind] for kind in ("flops", "gates", "clock cells", "tree repeaters", "repeaters", "logic"))
    if not close(1e3 * total, figures["power_mw"], 0.0):
        raise Unreadable(f"the groups sum to {1e3 * total:.2f} mW against the report's {figures['power_mw']:.2f} mW")

    # Print the tables
    count = len(macros)
    rows = [
        ("Macro clock pins", f"{count * len(clock_pins)} pins", macro_clock),
        ("Other macro power (outputs, leakage)", f"{count} macros", macro_other),
        (f"Added by the limits, {1e3 * added / max(count, 1):.2f} mW per macro", f"{count} macros", added),
        ("Flip-flops", counts["flops"], sums["flops"]),
        ("Clock gates", counts["gates"], sums["gates"]),
        ("Clock buffers and inverters (clkbuf, clkinv)", counts["clock cells"], sums["clock cells"]),
        ("Other buffers and inverters in the clock tree", counts["tree repeaters"], sums["tree repeaters"]),
        ("Buffers, inverters and delay cells off the tree", counts["repeaters"], sums["repeaters"]),
        ("Other logic", counts["logic"], sums["logic"]),
    ]
    print()
    print(table(("Group", "Cells", "mW", "%"),
                [(label, cells, f"{1e3 * power:.2f}", f"{100 * power / total:.1f}") for label, cells, power in rows]
                + [("Total", "", f"{1e3 * total:.2f}", "100.0")]))
    print()
    print(f"Sign-off figure {figures['power_mw']:.2f} mW: clock tree {figures['clock_power_mw']:.2f}, registers"
          f" {figures['sequential_power_mw']:.2f}, other cells {figures['combinational_power_mw']:.2f},"
          f" macros {figures['macro_power_mw']:.2f}; the groups above sum to {1e3 * total:.2f} mW.")
    print()
    header = ["Macro"]
    for pin in clock_pins:
        header += [f"{pin} mW", f"csb{pin[-1]} low %"]
    print(table(header, macro_rows))
    print()
    kinds = ("flops", "gates", "clock cells", "tree repeaters", "repeaters", "logic")
    unit_rows = []
    for unit in sorted(units, key=lambda unit: (unit == SHARED, -sum(units[unit].values()))):
        power = units[unit]
        unit_rows.append((unit, f"{1e3 * power['flops']:.2f}",
                          f"{1e3 * (power['gates'] + power['clock cells'] + power['tree repeaters']):.2f}",
                          f"{1e3 * power['repeaters']:.2f}", f"{1e3 * power['logic']:.2f}",
                          f"{1e3 * sum(power[kind] for kind in kinds):.2f}"))
    print(table(("Unit (standard cells)", "Flip-flops", "Clock tree", "Buffers", "Other logic", "Total"), unit_rows))
    print()
    print(f"power breakdown: total {1e3 * total:.2f} mW, sign-off {figures['power_mw']:.2f} mW, within 1%")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Unreadable, OSError, json.JSONDecodeError) as error:
        print(f"power breakdown: FAIL {error}")
        sys.exit(1)
