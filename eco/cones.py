#!/usr/bin/env python3
# Changed cones of the ECO
"""Usage: cones.py OLD.v NEW.v START.v PLAN.tsv REPORT.txt LIBERTY..."""

import random
import re
import sys
from collections import Counter

PATTERNS = 1 << 14
SEED = 11

TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_]*)|([01])|(.))")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;", re.M)
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9]+_[A-Z0-9]*_?$")


def bare(name):
    """Net or instance name without the escape and its closing space"""
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def base_name(name):
    """Register name without the cell-type suffix that synthesis appends"""
    return REGISTER_SUFFIX.sub("", name)


# Liberty

def read_liberty(paths):
    """Cells with their pins' direction, function and clock flag, and whether they hold state"""
    cells = {}
    for path in paths:
        stack = []
        cell = None
        pin = None
        with open(path) as handle:
            for line in handle:
                text = line.strip()
                opened = re.match(r"(\w+)\s*\((.*)\)\s*\{", text)
                if opened:
                    kind, name = opened.group(1), opened.group(2).strip().strip('"')
                    stack.append(kind)
                    if kind == "cell":
                        cell = cells.setdefault(name, {"pins": {}, "state": False})
                    elif kind in ("pin", "bus") and cell is not None and stack.count("pin") + stack.count("bus") == 1:
                        name = re.sub(r"\[.*", "", name)
                        pin = cell["pins"].setdefault(name, {"direction": None, "function": None, "clock": False})
                    elif kind in ("ff", "latch", "statetable") and cell is not None:
                        cell["state"] = True
                    if text.endswith("}"):
                        stack.pop()
                    continue
                attribute = re.match(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", text)
                if attribute and pin is not None and stack and stack[-1] in ("pin", "bus"):
                    key, value = attribute.group(1), attribute.group(2).strip()
                    if key == "direction":
                        pin["direction"] = value
                    elif key == "function":
                        pin["function"] = value
                    elif key == "clock":
                        pin["clock"] = value == "true"
                for _ in range(text.count("}")):
                    if stack:
                        kind = stack.pop()
                        if kind == "cell":
                            cell = None
                        elif kind in ("pin", "bus") and "pin" not in stack and "bus" not in stack:
                            pin = None
    return cells


def compile_function(text, inputs):
    """Python function of a Liberty expression on bit-parallel integers"""
    code = []
    for name, constant, other in TOKEN.findall(text):
        if name:
            if name not in inputs:
                return None
            code.append(f"v[{inputs.index(name)}]")
        elif constant:
            code.append("mask" if constant == "1" else "0")
        elif other in "!":
            code.append("~")
        elif other in "&*":
            code.append("&")
        elif other in "|+":
            code.append("|")
        elif other in "^()":
            code.append(other)
        elif other.strip():
            raise SystemExit(f"cones: operator '{other}' in '{text}' is not supported")
    return eval(f"lambda v, mask: ({' '.join(code)}) & mask")


class Library:
    def __init__(self, paths):
        self.cells = read_liberty(paths)
        self.functions = {}

    def kind(self, master):
        """comb, state or macro"""
        cell = self.cells.get(master)
        if cell is None:
            raise SystemExit(f"cones: no Liberty cell {master}")
        if cell["state"]:
            return "state"
        outputs = [pin for pin in cell["pins"].values() if pin["direction"] == "output"]
        if outputs and all(pin["function"] for pin in outputs):
            return "comb"
        return "macro"

    def direction(self, master, pin):
        cell = self.cells[master]
        entry = cell["pins"].get(re.sub(r"\[.*", "", pin))
        if entry is None:
            raise SystemExit(f"cones: cell {master} has no pin {pin}")
        return entry["direction"]

    def is_clock(self, master, pin):
        return self.cells[master]["pins"][re.sub(r"\[.*", "", pin)]["clock"]

    def function(self, master, pin):
        """Inputs and compiled function of a combinational output"""
        key = (master, pin)
        if key not in self.functions:
            cell = self.cells[master]
            inputs = sorted(name for name, entry in cell["pins"].items() if entry["direction"] == "input")
            self.functions[key] = (inputs, compile_function(cell["pins"][pin]["function"], inputs))
        return self.functions[key]


# Netlist

class Netlist:
    def __init__(self, path, library):
        with open(path) as handle:
            text = handle.read()
        self.library = library
        self.inputs = []
        self.outputs = []
        for direction, high, low, name in PORT.findall(text):
            name = bare(name)
            bits = [name] if high == "" else [f"{name}[{i}]" for i in range(int(low), int(high) + 1)]
            (self.inputs if direction == "input" else self.outputs).extend(bits)
        self.masters = {}
        self.pins = {}
        self.driver = {}
        for match in INSTANCE.finditer(text):
            master, name, body = match.group(1), bare(match.group(2)), match.group(3)
            if master in ("module", "input", "output", "wire"):
                continue
            pins = {}
            for pin, net in CONNECTION.findall(body):
                net = net.strip()
                if net.startswith("{"):
                    bits = [bare(part) for part in net[1:-1].split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
                else:
                    pins[pin] = bare(net)
            self.masters[name] = master
            self.pins[name] = pins
            for pin, net in pins.items():
                if library.direction(master, pin) == "output":
                    if net in self.driver:
                        raise SystemExit(f"cones: net {net} has two drivers in {path}")
                    self.driver[net] = (name, pin)
        self.kinds = {name: library.kind(master) for name, master in self.masters.items()}
        self.loads = {}
        for name, pins in self.pins.items():
            for pin, net in pins.items():
                if library.direction(self.masters[name], pin) == "input":
                    self.loads.setdefault(net, []).append((name, pin))
        print(f"cones: {path}: {len(self.masters)} cells, "
              + ", ".join(f"{count} {kind}" for kind, count in sorted(Counter(self.kinds.values()).items())))

    def registers(self):
        """Registers and clock gates by base name"""
        found = {}
        for name, kind in self.kinds.items():
            if kind == "state":
                key = base_name(name)
                if key in found:
                    raise SystemExit(f"cones: registers {found[key]} and {name} share the name {key}")
                found[key] = name
        return found

    def leaf(self, net):
        """Leaf name of a net, or None where a combinational cell drives it"""
        if net in self.inputs:
            return f"in:{net}"
        if net not in self.driver:
            return "undriven"
        name, pin = self.driver[net]
        kind = self.kinds[name]
        if kind == "comb":
            return None
        if kind == "state":
            register = base_name(name)
            if pin == "Q_N":
                return f"qn:{register}"
            if pin in ("Q", "GCLK"):
                return f"q:{register}"
            raise SystemExit(f"cones: register output {name}/{pin} is not supported")
        return f"macro:{name}:{pin}"

    def ends(self):
        """Every end by key: register and macro inputs and output ports"""
        found = {}
        for name, kind in self.kinds.items():
            if kind == "comb":
                continue
            owner = base_name(name) if kind == "state" else name
            for pin, net in self.pins[name].items():
                master = self.masters[name]
                if self.library.direction(master, pin) == "input" and not self.library.is_clock(master, pin):
                    found[(kind, owner, pin)] = net
        for port in self.outputs:
            found[("port", port, "")] = port
        return found

    def clock_source(self, net):
        """Port or clock gate behind a clock net, through buffers and inverters"""
        for _ in range(64):
            if net in self.inputs:
                return f"in:{net}"
            if net not in self.driver:
                return "undriven"
            name, pin = self.driver[net]
            if self.kinds[name] != "comb":
                return f"{base_name(name)}:{pin}"
            inputs = [self.pins[name][p] for p in self.pins[name]
                      if self.library.direction(self.masters[name], p) == "input"]
            if len(inputs) != 1:
                return f"logic:{name}"
            net = inputs[0]
        return "deep"

    def simulate(self, values, nets):
        """Values of the given nets, from the leaf values"""
        mask = (1 << PATTERNS) - 1
        known = {}
        for start in nets:
            stack = [start]
            while stack:
                net = stack[-1]
                if net in known:
                    stack.pop()
                    continue
                leaf = self.leaf(net)
                if leaf is not None:
                    known[net] = values(leaf)
                    stack.pop()
                    continue
                name, pin = self.driver[net]
                inputs, function = self.library.function(self.masters[name], pin)
                missing = [self.pins[name].get(p) for p in inputs if self.pins[name].get(p) not in known]
                if None in missing:
                    raise SystemExit(f"cones: {name} leaves an input unconnected")
                if missing:
                    stack.extend(missing)
                    if len(stack) > 1000000:
                        raise SystemExit("cones: combinational loop")
                    continue
                known[net] = function([known[self.pins[name][p]] for p in inputs], mask)
                stack.pop()
        return known

    def cone(self, nets):
        """Combinational cells behind the given nets, up to the leaves"""
        cells = []
        seen = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if self.leaf(net) is not None:
                continue
            name, _ = self.driver[net]
            if name in cells:
                continue
            cells.append(name)
            for pin, input_net in self.pins[name].items():
                if self.library.direction(self.masters[name], pin) == "input":
                    stack.append(input_net)
        return cells


LEAVES = {}


def leaf_values(key):
    """Random bits of a leaf, the same in every netlist"""
    if key not in LEAVES:
        if key == "undriven":
            LEAVES[key] = 0
        elif key.startswith("qn:"):
            LEAVES[key] = ~leaf_values("q:" + key[3:]) & ((1 << PATTERNS) - 1)
        else:
            LEAVES[key] = random.Random(f"{SEED}:{key}").getrandbits(PATTERNS)
    return LEAVES[key]


def main():
    old_path, new_path, start_path, plan_path, report_path = sys.argv[1:6]
    library = Library(sys.argv[6:])

    # Read the netlists
    old = Netlist(old_path, library)
    new = Netlist(new_path, library)
    start = Netlist(start_path, library)
    if sorted(old.inputs) != sorted(new.inputs) or sorted(old.outputs) != sorted(new.outputs):
        raise SystemExit("cones: the ports differ, which a layout ECO cannot follow")
    old_registers = old.registers()
    new_registers = new.registers()
    start_registers = start.registers()
    missing = sorted(set(old_registers) - set(start_registers))
    if missing:
        raise SystemExit(f"cones: {len(missing)} registers of the old netlist are not in the layout, "
                         f"such as {missing[:5]}")
    renamed = sorted(key for key in old_registers if old_registers[key] != start_registers[key])
    if renamed:
        raise SystemExit(f"cones: registers named otherwise in the layout, such as {renamed[:5]}")
    old_macros = {name for name, kind in old.kinds.items() if kind == "macro"}
    new_macros = {name for name, kind in new.kinds.items() if kind == "macro"}
    if old_macros != new_macros:
        raise SystemExit(f"cones: macros differ: {sorted(old_macros ^ new_macros)}")
    added = sorted(set(new_registers) - set(old_registers))
    removed = sorted(set(old_registers) - set(new_registers))

    # Compare the clocks and pins of the registers that both hold
    problems = []
    for key in sorted(set(old_registers) & set(new_registers)):
        old_name, new_name = old_registers[key], new_registers[key]
        for pin in new.pins[new_name]:
            if library.is_clock(new.masters[new_name], pin):
                before = old.clock_source(old.pins[old_name].get(pin, ""))
                after = new.clock_source(new.pins[new_name][pin])
                if before != after:
                    problems.append(f"clock of {key} moves from {before} to {after}")
        old_inputs = {p for p in old.pins[old_name] if library.direction(old.masters[old_name], p) == "input"}
        new_inputs = {p for p in new.pins[new_name] if library.direction(new.masters[new_name], p) == "input"}
        if old_inputs != new_inputs:
            problems.append(f"register {key} changes from {old.masters[old_name]} to {new.masters[new_name]}")
    if problems:
        raise SystemExit("cones: " + "\n       ".join(problems))

    # Simulate every end of both synthesized netlists
    # An end is a register or macro input, a clock gate's enable or an output port. Both netlists get
    # the same random values at their leaves, so an end whose values differ has changed. This only
    # finds the ends: the sign-off's equivalence check proves the result.
    old_ends = old.ends()
    new_ends = new.ends()
    print(f"cones: simulating {len(old_ends)} and {len(new_ends)} ends on {PATTERNS} random patterns")
    old_values = old.simulate(leaf_values, set(old_ends.values()))
    new_values = new.simulate(leaf_values, set(new_ends.values()))
    changed = []
    for key, net in sorted(new_ends.items()):
        if key[0] == "state" and key[1] in added:
            changed.append(key)
        elif key not in old_ends:
            raise SystemExit(f"cones: end {key} is new on a kept cell")
        elif new_values[net] != old_values[old_ends[key]]:
            changed.append(key)
    print(f"cones: {len(changed)} ends changed, {len(added)} registers added, {len(removed)} removed")

    # Index the layout's nets by their values
    # Nets that are nearly constant over the patterns could match by chance, so they are never reused.
    # Port nets are left out too, since their buffers' outputs serve the logic.
    ports = set(start.inputs) | set(start.outputs)
    start_values = start.simulate(leaf_values, [net for net in start.driver if net not in ports])
    floor = PATTERNS // 128
    layout = {}
    for net, value in start_values.items():
        ones = bin(value).count("1")
        if net in ports or min(ones, PATTERNS - ones) < floor:
            continue
        layout.setdefault(value, []).append(net)
    print(f"cones: {len(start_values)} layout nets simulated, {len(layout)} distinct values")

    # Copy the cones, taking every net that the layout has already
    copied = []
    nets = {}
    reused = {}

    def reference(net):
        if net in nets:
            return nets[net]
        value = new_values.get(net)
        if value is None:
            value = new.simulate(leaf_values, [net])[net]
            new_values[net] = value
        leaf = new.leaf(net)
        if value in layout and (leaf is None or not leaf.startswith("q:") or leaf[2:] not in added):
            nets[net] = "db:" + ",".join(sorted(layout[value])[:64])
            reused[net] = layout[value]
        elif leaf is not None:
            if leaf == "undriven":
                raise SystemExit(f"cones: net {net} of a changed cone has no driver")
            kind, _, register = leaf.partition(":")
            if kind in ("q", "qn"):
                leaf = f"{kind}:{start_registers.get(register) or new_registers[register]}"
            nets[net] = leaf
        else:
            name, _ = new.driver[net]
            nets[net] = f"net:{len(copied)}"
            copied.append(name)
            fields = [f"cell\teco_{len(copied) - 1}\t{new.masters[name]}\t{anchor}"]
            for pin, pin_net in sorted(new.pins[name].items()):
                if pin_net == net:
                    fields.append(f"{pin}\t{nets[net]}")
                elif library.direction(new.masters[name], pin) == "output":
                    fields.append(f"{pin}\t-")
                else:
                    fields.append(f"{pin}\t{reference(pin_net)}")
            lines.append("\t".join(fields))
        return nets[net]

    lines = []
    for key in removed:
        lines.append(f"remove_register\t{old_registers[key]}")
    for key in added:
        name = new_registers[key]
        clocks = [p for p in new.pins[name] if library.is_clock(new.masters[name], p)]
        source = new.clock_source(new.pins[name][clocks[0]])

        # Pick kept registers of the same clock, those next to it in the logic first
        # The new register joins the scan chain in front of one of them.
        near = set()
        for cell in new.cone([net for (kind, owner, _), net in new_ends.items() if kind == "state" and owner == key]):
            for pin, net in new.pins[cell].items():
                leaf = new.leaf(net)
                if leaf and leaf.startswith("q:"):
                    near.add(leaf[2:])
        for load, _ in new.loads.get(new.pins[name].get("Q", ""), []):
            near.add(base_name(load))
        siblings = [other for other in sorted(old_registers, key=lambda other: (other not in near, other))
                    if other in new_registers and other not in added and "D" in old.pins[old_registers[other]]
                    and clocks[0] in new.pins[new_registers[other]]
                    and new.clock_source(new.pins[new_registers[other]][clocks[0]]) == source][:16]
        if not siblings:
            raise SystemExit(f"cones: no kept register shares the clock {source} of {name}")
        lines.append(f"add_register\t{name}\t{new.masters[name]}\t{clocks[0]}\t"
                     + ",".join(old_registers[other] for other in siblings))
    ends = []
    for key in changed:
        kind, owner, pin = key
        if kind == "state":
            owner = old_registers.get(owner, new_registers[owner])
        anchor = f"port:{owner}" if kind == "port" else f"inst:{owner}"
        ends.append(f"end\t{kind}\t{owner}\t{pin}\t{reference(new_ends[key])}")
    with open(plan_path, "w") as handle:
        handle.write("\n".join(lines + ends) + "\n")

    # Report the ends and cones
    with open(report_path, "w") as handle:
        handle.write(f"old netlist {old_path}\nnew netlist {new_path}\nlayout netlist {start_path}\n")
        handle.write(f"{PATTERNS} random patterns, seed {SEED}\n\n")
        handle.write(f"changed ends {len(changed)}\n")
        for key in changed:
            handle.write(f"  {key[0]} {key[1]} {key[2]}\n")
        handle.write(f"registers added {len(added)}\n")
        for key in added:
            handle.write(f"  {new_registers[key]}\n")
        handle.write(f"registers removed {len(removed)}\n")
        for key in removed:
            handle.write(f"  {old_registers[key]}\n")
        handle.write(f"cells copied {len(copied)}\n")
        for master, count in sorted(Counter(new.masters[name] for name in copied).items()):
            handle.write(f"  {count:5d} {master}\n")
        handle.write(f"nets taken from the layout {len(reused)}\n")
        for net, candidates in sorted(reused.items()):
            handle.write(f"  {net}: {len(candidates)} layout nets, such as {sorted(candidates)[0]}\n")
    print(f"cones: {len(copied)} cells to copy, {len(reused)} nets taken from the layout, plan in {plan_path}")


if __name__ == "__main__":
    main()
