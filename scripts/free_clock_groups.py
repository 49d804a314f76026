#!/usr/bin/env python3
# Enabled register groups on the free clocks
"""List register groups that load under a common enable but take a free clock."""

import argparse
import hashlib
import os
import re
import subprocess
import sys
from collections import defaultdict

DEFAULT_LIBERTY = "sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib"

# Bound each cone
# Every leaf doubles the truth tables, so a cone stops growing at 22 leaves. A cut cone leaves some
# nets free that are not, which can only hide an enable, never invent one.
MAX_DEPTH = 16
MAX_LEAVES = 22


class InputError(Exception):
    pass


# Liberty functions

TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_]*)|([01])|(\S))")


def parse_function(text):
    """Compile a Liberty function into Python source over the dict v and the all-ones mask m."""
    tokens = []
    for match in TOKEN.finditer(text):
        if match.group(1):
            tokens.append(("name", match.group(1)))
        elif match.group(2):
            tokens.append(("const", match.group(2)))
        elif match.group(3):
            tokens.append(("op", match.group(3)))
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else ("end", "")

    def take():
        nonlocal position
        token = peek()
        position += 1
        return token

    def parse_or():
        left = parse_and()
        while peek() in (("op", "|"), ("op", "+")):
            take()
            left = f"({left} | {parse_and()})"
        return left

    def parse_and():
        left = parse_xor()
        while True:
            token = peek()
            if token in (("op", "&"), ("op", "*")):
                take()
            elif not (token[0] in ("name", "const") or token in (("op", "("), ("op", "!"))):
                return left
            left = f"({left} & {parse_xor()})"

    def parse_xor():
        left = parse_unary()
        while peek() == ("op", "^"):
            take()
            left = f"({left} ^ {parse_unary()})"
        return left

    def parse_unary():
        if peek() == ("op", "!"):
            take()
            return f"(m ^ {parse_unary()})"
        kind, value = take()
        if kind == "name":
            result = f"v[{value!r}]"
        elif kind == "const":
            result = "m" if value == "1" else "0"
        elif (kind, value) == ("op", "("):
            result = parse_or()
            if take() != ("op", ")"):
                raise InputError(f"unbalanced function {text!r}")
        else:
            raise InputError(f"cannot parse function {text!r}")
        while peek() == ("op", "'"):
            take()
            result = f"(m ^ {result})"
        return result

    source = parse_or()
    if position != len(tokens):
        raise InputError(f"cannot parse function {text!r}")
    return source


COMPILED = {}


def compiled(source):
    if source not in COMPILED:
        COMPILED[source] = compile(source, "<function>", "eval")
    return COMPILED[source]


def names_in(source):
    """Pin names of a compiled function, in a fixed order"""
    return sorted(set(re.findall(r"v\['(\w+)'\]", source)))


class Cell:
    def __init__(self, name):
        self.name = name
        self.outputs = {}
        self.inputs = set()
        self.state = None
        self.next_state = None
        self.clock_pin = None
        self.gate = None

    def is_flop(self):
        return self.next_state is not None


def read_liberty(path):
    """Return the cells of a Liberty file with their output functions and flop or gate pins."""
    cells = {}
    cell = None
    pin = None
    group = None
    depth = 0
    pin_depth = None
    ff_depth = None
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
    for line in text.splitlines():
        stripped = line.strip()
        match = re.match(r'cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', stripped)
        if match and depth == 1:
            cell = Cell(match.group(1))
            cells[cell.name] = cell
        elif cell and re.match(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', stripped):
            pin = re.match(r'pin\s*\(\s*"?(\w+)"?\s*\)', stripped).group(1)
            group = {}
            pin_depth = depth
        elif cell and re.match(r"ff\s*\(", stripped):
            names = re.findall(r'"?(\w+)"?', stripped[stripped.index("(") + 1:stripped.index(")")])
            cell.state = names
            ff_depth = depth
        elif cell and re.match(r"clock_gating_integrated_cell\s*:", stripped):
            cell.gate = {}
        elif cell and pin is not None and depth == pin_depth + 1:
            attribute = re.match(r'(\w+)\s*:\s*"?([^";]*)"?\s*;', stripped)
            if attribute:
                group[attribute.group(1)] = attribute.group(2).strip()
        elif cell and ff_depth is not None and depth == ff_depth + 1:
            attribute = re.match(r'(\w+)\s*:\s*"?([^";]*)"?\s*;', stripped)
            if attribute and attribute.group(1) == "next_state":
                cell.next_state = parse_function(attribute.group(2))
            elif attribute and attribute.group(1) == "clocked_on":
                cell.clock_pin = attribute.group(2).strip()

        depth += line.count("{") - line.count("}")

        # Close a pin group
        if pin is not None and depth <= pin_depth:
            direction = group.get("direction")
            if direction == "input":
                cell.inputs.add(pin)
                if cell.gate is not None:
                    for role in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin"):
                        if group.get(role) == "true":
                            cell.gate[role] = pin
            elif direction == "output":
                if cell.gate is not None and group.get("clock_gate_out_pin") == "true":
                    cell.gate["clock_gate_out_pin"] = pin
                elif "function" in group:
                    cell.outputs[pin] = parse_function(group["function"])
                else:
                    cell.outputs[pin] = None
            pin = None
        if ff_depth is not None and depth <= ff_depth:
            ff_depth = None
        if cell and depth <= 1:
            cell = None
    if not cells:
        raise InputError(f"{path}: no cells")
    return cells


# Netlist

IDENTIFIER = r"(?:\\\S+\s|[A-Za-z_][\w$]*)"
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s+(?:\[\s*-?\d+\s*:\s*-?\d+\s*\]\s*)?(.+?)\s*;\s*$")
INSTANCE = re.compile(rf"^\s*([A-Za-z_][\w$]*)\s+({IDENTIFIER})\s*\(\s*$")
CONNECTION = re.compile(r"^\s*\.(\w+)\s*\((.*)\)\s*,?\s*$")
ASSIGN = re.compile(rf"^\s*assign\s+({IDENTIFIER}(?:\[\d+\])?)\s*=\s*(.+?)\s*;\s*$")
CONSTANT = re.compile(r"^\d*'[bB]([01])$")


def bare(name):
    """Name without the escape and its closing space"""
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def parse_value(text, where):
    """Return the nets of a pin value: a net, a constant or a concatenation."""
    text = text.strip()
    if text == "":
        return []
    if text.startswith("{"):
        if not text.endswith("}"):
            raise InputError(f"{where}: cannot parse concatenation {text!r}")
        nets = []
        for part in text[1:-1].split(","):
            nets.extend(parse_value(part, where))
        if not nets or len(nets) != text.count(",") + 1:
            raise InputError(f"{where}: cannot parse concatenation {text!r}")
        return nets
    constant = CONSTANT.match(text)
    if constant:
        return ["1'b" + constant.group(1)]
    if re.fullmatch(rf"{IDENTIFIER}(?:\[\d+\])?", text + " ") or re.fullmatch(rf"{IDENTIFIER}(?:\[\d+\])?", text):
        return [bare(text)]
    raise InputError(f"{where}: cannot parse pin value {text!r}")


class Netlist:
    def __init__(self, path, top):
        self.instances = {}
        self.ports = set()
        self.aliases = {}
        modules = []
        current = None
        instance = None
        header = False
        with open(path) as handle:
            lines = handle.read().splitlines()
        for number, line in enumerate(lines, 1):
            where = f"{path}:{number}"
            text = re.sub(r"//.*$", "", line)
            text = re.sub(r"/\*.*?\*/", "", text).strip()
            if not text:
                continue
            if header:
                if text.endswith(");"):
                    header = False
                continue
            match = re.match(r"^module\s+(\w+)\s*\(", text)
            if match:
                modules.append(match.group(1))
                current = match.group(1)
                header = not text.endswith(");")
                continue
            if current is None:
                raise InputError(f"{where}: cannot parse {line.strip()!r} outside a module")
            if text == "endmodule":
                current = None
                continue
            if current != top:
                continue
            if instance is not None:
                if text == ");":
                    instance = None
                    continue
                match = CONNECTION.match(text)
                if not match:
                    raise InputError(f"{where}: cannot parse {line.strip()!r}")
                instance[2][match.group(1)] = parse_value(match.group(2), where)
                continue
            match = DECLARATION.match(text)
            if match:
                names = [name.strip() for name in (match.group(2) + " ").split(",")]
                if not all(re.fullmatch(IDENTIFIER, name + " ") or re.fullmatch(IDENTIFIER, name)
                           for name in names):
                    raise InputError(f"{where}: cannot parse {line.strip()!r}")
                if match.group(1) != "wire":
                    self.ports.update(bare(name) for name in names)
                continue
            match = INSTANCE.match(text)
            if match:
                name = bare(match.group(2))
                if name in self.instances:
                    raise InputError(f"{where}: instance {name} appears twice")
                instance = [match.group(1), number, {}]
                self.instances[name] = instance
                continue
            match = ASSIGN.match(text)
            if match:
                self.aliases[bare(match.group(1))] = parse_value(match.group(2), where)
                continue
            raise InputError(f"{where}: cannot parse {line.strip()!r}")
        if instance is not None or current is not None:
            raise InputError(f"{path}: ends inside a module")
        if top not in modules:
            raise InputError(f"{path}: no module {top}")
        for name, (cell, _, _) in self.instances.items():
            if cell in modules:
                raise InputError(f"{path}: instance {name} of module {cell}: the netlist must be flat")
        self.modules = modules


# Cones

def leaf_patterns(count):
    """Truth-table columns for count leaves, one bit per assignment"""
    width = 1 << count
    patterns = []
    for index in range(count):
        block = 1 << index
        unit = ((1 << block) - 1) << block
        span = block * 2
        while span < width:
            unit |= unit << span
            span *= 2
        patterns.append(unit)
    return patterns, (1 << width) - 1


class Design:
    def __init__(self, netlist, cells, black_boxes, clocks):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.flops = []
        self.gates = {}
        self.clocks = clocks

        # Index the drivers
        for name, (cell_name, number, pins) in netlist.instances.items():
            cell = cells.get(cell_name)
            if cell is None:
                if any(re.fullmatch(pattern, cell_name) for pattern in black_boxes):
                    continue
                raise InputError(f"line {number}: instance {name} of unknown cell {cell_name}")
            for pin in pins:
                if pin not in cell.inputs and pin not in cell.outputs and (cell.gate or {}).get(
                        "clock_gate_out_pin") != pin:
                    raise InputError(f"line {number}: instance {name} has no pin {pin} in {cell_name}")
            if cell.gate is not None:
                output = pins.get(cell.gate["clock_gate_out_pin"], [])
                if len(output) != 1:
                    raise InputError(f"line {number}: clock gate {name} has no single output net")
                self.gates[output[0]] = name
                continue
            for pin, function in cell.outputs.items():
                for net in pins.get(pin, []):
                    if net in self.driver:
                        raise InputError(f"line {number}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
            if cell.is_flop():
                self.flops.append(name)
        for net, values in netlist.aliases.items():
            if len(values) != 1:
                raise InputError(f"assign to {net} is not a single net")
            self.driver[net] = ("assign", values[0])

    def pins(self, name):
        return self.netlist.instances[name][2]

    def cell(self, name):
        return self.cells[self.netlist.instances[name][0]]

    def single(self, name, pin):
        nets = self.pins(name).get(pin, [])
        if len(nets) != 1:
            number = self.netlist.instances[name][1]
            raise InputError(f"line {number}: pin {pin} of {name} needs a single net, has {nets}")
        return nets[0]

    def clock_source(self, net):
        """Follow a clock net through buffers and inverters to a free clock or a gate."""
        for _ in range(64):
            if net in self.clocks:
                return "free", net
            if net in self.gates:
                return "gated", self.gates[net]
            driver = self.driver.get(net)
            if driver is None:
                return "other", net
            name, pin = driver
            if name == "assign":
                net = pin
                continue
            cell = self.cell(name)
            function = cell.outputs.get(pin)
            inputs = names_in(function or "")
            if len(inputs) != 1:
                return "other", net
            net = self.single(name, inputs.pop())
        return "other", net

    def canonical(self, net, level):
        """Follow a net back through buffers and inverters to its source, keeping the level."""
        for _ in range(64):
            driver = self.combinational(net)
            if driver is None:
                break
            if driver[0] == "assign":
                net = driver[1]
                continue
            name, pin = driver
            source = self.cell(name).outputs[pin]
            inputs = names_in(source)
            if len(inputs) != 1:
                break
            pin_name = inputs.pop()
            if source == f"v[{pin_name!r}]" or source == f"(v[{pin_name!r}])":
                net = self.single(name, pin_name)
            elif source in (f"(m ^ v[{pin_name!r}])", f"((m ^ v[{pin_name!r}]))"):
                net = self.single(name, pin_name)
                level = 1 - level
            else:
                break
        return net, level

    def combinational(self, net):
        """Return the driver of a net if it is a combinational cell output."""
        driver = self.driver.get(net)
        if driver is None:
            return None
        name, pin = driver
        if name == "assign":
            return ("assign", pin)
        cell = self.cell(name)
        if cell.is_flop() or cell.outputs.get(pin) is None:
            return None
        return name, pin

    def cone(self, flop):
        """Build the next-state cone of a flop: leaves, internal nodes in order, and depths."""
        cell = self.cell(flop)
        pins = self.pins(flop)
        output = self.flop_output(flop)
        state_name = cell.state[0] if cell.state else "IQ"
        root_inputs = {}
        for pin in names_in(cell.next_state):
            root_inputs[pin] = output if pin == state_name else self.single(flop, pin)
        depth = {net: 1 for net in root_inputs.values()}
        nodes = {}
        order = list(dict.fromkeys(root_inputs.values()))
        index = 0
        while index < len(order):
            net = order[index]
            index += 1
            if net == output or depth[net] >= MAX_DEPTH or net.startswith("1'b"):
                continue
            driver = self.combinational(net)
            if driver is None:
                continue
            if driver[0] == "assign":
                inputs = {"A": driver[1]}
                source = "v['A']"
            else:
                name, pin = driver
                source = self.cell(name).outputs[pin]
                inputs = {input_pin: self.single(name, input_pin) for input_pin in names_in(source)}
            new = [value for value in inputs.values() if value not in depth]
            leaves = len(order) - len(nodes) - 1 + len(new)
            if leaves > MAX_LEAVES:
                continue
            nodes[net] = (source, inputs)
            for value in new:
                depth[value] = depth[net] + 1
                order.append(value)
        leaves = [net for net in order if net not in nodes]
        return cell.next_state, root_inputs, nodes, leaves, depth, output

    def flop_output(self, flop):
        cell = self.cell(flop)
        pins = self.pins(flop)
        state = cell.state[0] if cell.state else "IQ"
        for pin, function in cell.outputs.items():
            if function == f"v[{state!r}]" and pins.get(pin):
                return self.single(flop, pin)
        raise InputError(f"line {self.netlist.instances[flop][1]}: flop {flop} has no true output connected")


def evaluate(cone, forced):
    """Evaluate a cone for every leaf value, with some nets forced to 0 or 1."""
    root_source, root_inputs, nodes, leaves, _, _ = cone
    free = [net for net in leaves if net not in forced and not net.startswith("1'b")]
    patterns, mask = leaf_patterns(len(free))
    values = dict(zip(free, patterns))
    for net in leaves:
        if net.startswith("1'b"):
            values[net] = mask if net.endswith("1") else 0
    for net, level in forced.items():
        values[net] = mask if level else 0

    def value(net):
        if net not in values:
            source, inputs = nodes[net]
            values[net] = eval(compiled(source), {}, {"v": {pin: value(input_net) for pin, input_net in inputs.items()},
                                            "m": mask})
        return values[net]

    root = eval(compiled(root_source), {}, {"v": {pin: value(net) for pin, net in root_inputs.items()}, "m": mask})
    return root, values, mask


# Find the enables of a flop
# A net is an enable when the next state equals the flop's own output wherever the net has one value
# (the select of a hold multiplexer, or DE of an enable flop), and differs somewhere at the other. A net
# that drives the next state to a constant is a synchronous reset, and enables are then looked for
# where it is released.
def hold_conditions(cone):
    """Return the enable candidates of a flop.

    Each is (net, level at which the flop holds, reset or None, depth, share of the cone's leaf values at
    which it holds).
    """
    _, _, nodes, leaves, depth, output = cone
    if output not in leaves:
        return []

    # Evaluate the cone with the flop's own output at 0 and at 1
    low, values_low, mask = evaluate(cone, {output: 0})
    high, values_high, _ = evaluate(cone, {output: 1})
    hold = ~low & high & mask
    if hold == 0:
        return []
    width = mask.bit_length()

    # Take only nets that do not depend on the flop's own output
    nets = [net for net in list(nodes) + leaves
            if net != output and not net.startswith("1'b")
            and values_low[net] == values_high[net]]

    def where(net, level):
        return values_low[net] if level else ~values_low[net] & mask

    found = []
    for net in nets:
        for level in (0, 1):
            if where(net, level) and where(net, level) & ~hold == 0 and where(net, 1 - level) & ~hold:
                found.append((net, level, None, depth[net], where(net, level).bit_count() / width))

    # Release a synchronous reset and look again
    resets = []
    for net in nets:
        for level in (0, 1):
            active = where(net, level)
            if active == 0:
                continue
            for constant in (0, mask):
                if active & ((low ^ constant) | (high ^ constant)) == 0:
                    resets.append((net, level, 1 if constant else 0))
    for reset, level, _ in resets:
        released = where(reset, 1 - level)
        for net in nets:
            if net == reset:
                continue
            for value in (0, 1):
                region = where(net, value) & released
                if region and region & ~hold == 0 and where(net, 1 - value) & released & ~hold:
                    found.append((net, value, (reset, level), depth[net], region.bit_count() / width))
    return found


# Names

def split_name(name):
    """Split a register name into its text and its indices."""
    parts = re.split(r"\[(\d+)\]", name)
    return tuple(parts[0::2]), tuple(int(value) for value in parts[1::2])


def ranges(values):
    values = sorted(set(values))
    spans = []
    start = previous = values[0]
    for value in values[1:]:
        if value != previous + 1:
            spans.append((start, previous))
            start = value
        previous = value
    spans.append((start, previous))
    return ",".join(f"{low}" if low == high else f"{low}:{high}" for low, high in spans)


def collapse(names):
    """Collapse bus and generate indices into ranges, such as u_fit.foo[0:15]."""
    templates = defaultdict(set)
    for name in names:
        text, indices = split_name(name)
        templates[text].add(indices)
    lines = []
    for text, index_set in sorted(templates.items()):
        for indices in collapse_indices(sorted(index_set)):
            parts = []
            for position, piece in enumerate(text):
                parts.append(piece)
                if position < len(indices):
                    parts.append(f"[{indices[position]}]")
            lines.append("".join(parts))
    return lines


def collapse_indices(tuples):
    """Write a set of index tuples as few products of ranges as possible, one slot at a time."""
    if not tuples or not tuples[0]:
        return [()]
    by_rest = defaultdict(set)
    for indices in tuples:
        by_rest[indices[:-1]].add(indices[-1])
    by_last = defaultdict(list)
    for rest, lasts in by_rest.items():
        by_last[ranges(lasts)].append(rest)
    result = []
    for last, rests in sorted(by_last.items()):
        for head in collapse_indices(sorted(rests)):
            result.append(head + (last,))
    return result


# RTL files

def git(*arguments):
    here = os.path.dirname(os.path.abspath(__file__))
    return subprocess.run(["git", "-C", here, *arguments], capture_output=True, text=True, check=True).stdout


def rtl_files(folder, commit):
    """Return (shown path, text) of every RTL file, from the folder or from a commit of the repository."""
    if not commit:
        for entry in sorted(os.listdir(folder)):
            if entry.endswith((".sv", ".v")):
                path = os.path.join(folder, entry)
                with open(path) as handle:
                    yield os.path.relpath(path), handle.read()
        return
    try:
        top = git("rev-parse", "--show-toplevel").strip()
        inside = os.path.relpath(os.path.realpath(folder), os.path.realpath(top))
        names = git("ls-tree", "--full-tree", "--name-only", commit, inside + "/").split()
        for name in sorted(names):
            if name.endswith((".sv", ".v")):
                yield f"{name} at {commit}", git("show", f"{commit}:{name}")
    except (OSError, subprocess.CalledProcessError) as error:
        raise InputError(f"cannot read {folder} at commit {commit}: {error}")


class RtlMap:
    def __init__(self, folder, top, commit=None):
        self.modules = {}
        self.top = top
        if not folder:
            return
        for path, text in rtl_files(folder, commit):
            for match in re.finditer(r"^\s*module\s+(\w+)", text, re.M):
                self.modules[match.group(1)] = (path, text)
        if not self.modules:
            raise InputError(f"no RTL module in {folder}")
        self.instances = {}
        nested = r"\((?:[^()]|\((?:[^()]|\([^()]*\))*\))*\)"
        pattern = re.compile(rf"\b(\w+)\s*(?:#\s*{nested}\s*)?(\w+)\s*\(", re.S)
        for module, (path, text) in self.modules.items():
            children = {}
            for match in pattern.finditer(text):
                if match.group(1) in self.modules and match.group(1) != module:
                    children[match.group(2)] = match.group(1)
            self.instances[module] = children

    def locate(self, register):
        """Return the file and line that assign a register, or the module's file."""
        if not self.modules or self.top not in self.modules:
            return ""
        module = self.top
        segments = re.sub(r"\[\d+\]", "", register).split(".")
        for segment in segments[:-1]:
            child = self.instances.get(module, {}).get(segment)
            if child:
                module = child
        path, text = self.modules[module]
        target = re.compile(rf"(?<![\w.])({re.escape(segments[-1])})\s*(?:\[[^\]]*\]\s*)*<=")
        match = target.search(text)
        if match:
            line = text.count(chr(10), 0, match.start()) + 1
            if path.endswith(".sv") or path.endswith(".v"):
                return f"{path}:{line}"
            name, commit = path.split(" at ")
            return f"{name}:{line} at {commit}"
        return path


# Listing

def describe_net(design, net, levels=3):
    """Write the logic behind an enable net down to named nets, a few cells deep."""
    driver = design.combinational(net)
    if driver is None:
        flop = design.driver.get(net)
        if flop and flop[0] != "assign":
            return net
        return net if net in design.netlist.ports else f"{net} (no driver in the netlist)"
    if driver[0] == "assign":
        return describe_net(design, driver[1], levels)
    name, pin = driver
    anonymous = re.fullmatch(r"_\d+_", net) is not None
    if levels == 0 or not anonymous and levels < 3:
        return net
    cell_name = design.netlist.instances[name][0].replace("sky130_fd_sc_hd__", "")
    inputs = ", ".join(describe_net(design, value[0], levels - 1)
                       for input_pin, value in sorted(design.pins(name).items())
                       if input_pin in design.cell(name).inputs and len(value) == 1)
    return f"{cell_name}({inputs})"


def register_of(flop):
    """Register name of a flop, without its bit index"""
    return re.sub(r"\[\d+\]$", "", flop.split("$")[0])


def unit_of(name):
    return name.split(".")[0] if "." in name else "(top)"


def read_reasons(path):
    """Read the lines 'PATTERN reason' that say why registers stay on the free clock."""
    reasons = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            parts = line.strip().split(None, 1)
            if len(parts) != 2:
                raise InputError(f"{path}:{number}: expected a pattern and a reason")
            try:
                reasons.append((re.compile(parts[0]), parts[1]))
            except re.error as error:
                raise InputError(f"{path}:{number}: bad pattern: {error}")
    return reasons


def header(args):
    with open(args.netlist, "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()[:12]

    # Name the commit, and any RTL file changed since
    source = "commit unknown"
    try:
        if args.commit:
            source = f"commit {git('rev-parse', '--short=7', args.commit).strip()}"
            if args.rtl:
                source += f", {os.path.normpath(args.rtl)} as committed there"
        else:
            source = f"commit {git('rev-parse', '--short=7', 'HEAD').strip()}"
            if args.rtl:
                changed = git("status", "--porcelain", "--", os.path.abspath(args.rtl)).split("\n")
                files = sorted(os.path.basename(line[3:]) for line in changed if line.strip())
                if files:
                    source += f" with {os.path.normpath(args.rtl)} changed in {', '.join(files)}"
                else:
                    source += f", {os.path.normpath(args.rtl)} as committed"
    except (OSError, subprocess.CalledProcessError):
        pass
    return (f"# Written by scripts/free_clock_groups.py from {os.path.relpath(args.netlist)} "
            f"(sha256 {digest}), RTL of {source}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", help="flat synthesized netlist")
    parser.add_argument("--liberty", action="append",
                        help="Liberty with the cell functions, repeatable (default: the kit's ss library)")
    parser.add_argument("--top", default="pca")
    parser.add_argument("--clock", action="append", help="free clock net, repeatable (default: clk, ring_clk)")
    parser.add_argument("--black-box", action="append", default=["sky130_sram_\\w+"],
                        help="pattern of cells without Liberty, such as macros")
    parser.add_argument("--rtl", help="RTL folder, to give each register's file")
    parser.add_argument("--commit", help="read the RTL folder as it stands at this commit")
    parser.add_argument("--min-size", type=int, default=8)
    parser.add_argument("--reasons", help="file of lines 'PATTERN reason' that say why matching registers stay")
    parser.add_argument("--output", help="listing file (default: standard output)")
    args = parser.parse_args()
    clocks = set(args.clock or ["clk", "ring_clk"])

    def progress(text):
        print(f"free_clock_groups: {text}", file=sys.stderr)

    try:
        libraries = args.liberty or [os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), DEFAULT_LIBERTY)]
        cells = {}
        for path in libraries:
            progress(f"reading {path}")
            cells.update(read_liberty(path))
        progress(f"reading {args.netlist}")
        netlist = Netlist(args.netlist, args.top)
        design = Design(netlist, cells, args.black_box, clocks)
        for clock in clocks:
            if clock not in netlist.ports:
                raise InputError(f"{args.netlist}: no port {clock}")
        rtl = RtlMap(args.rtl, args.top, args.commit)
        reasons = read_reasons(args.reasons) if args.reasons else None

        # Sort the flops by clock
        progress(f"{len(design.flops)} flops, tracing their clocks and cones")
        gated = defaultdict(list)
        free = defaultdict(list)
        other = []
        for flop in design.flops:
            kind, source = design.clock_source(design.single(flop, design.cell(flop).clock_pin))
            if kind == "gated":
                gated[source].append(flop)
            elif kind == "free":
                free[source].append(flop)
            else:
                other.append((flop, source))
        if other:
            flop, source = other[0]
            raise InputError(f"flop {flop} takes its clock from {source}, which is neither a free clock nor a gate")

        # Find the enable of every free flop
        candidates = {}
        feedback_only = []
        clock_of = {}
        for clock, flops in free.items():
            for flop in flops:
                clock_of[flop] = clock
                found = hold_conditions(design.cone(flop))
                if found:
                    candidates[flop] = found
                elif design.flop_output(flop) in design.cone(flop)[3]:
                    feedback_only.append(flop)
    except InputError as error:
        print(f"free_clock_groups: ERROR {error}", file=sys.stderr)
        return 2

    # Group by enable
    # Buffers and inverters are traced back, so that copies of one enable count as one.
    shared = defaultdict(int)
    choices = {}
    for flop, found in candidates.items():
        choices[flop] = []
        for net, level, reset, level_depth, strength in found:
            net, level = design.canonical(net, level)
            if reset:
                reset = design.canonical(*reset)
            choices[flop].append((net, level, reset, level_depth, strength))
        for key in {(choice[0], choice[1]) for choice in choices[flop]}:
            shared[key] += 1

    # Give every bit of a register the enable that most flops share among those common to its bits
    buses = defaultdict(list)
    for flop in choices:
        buses[(clock_of[flop], register_of(flop))].append(flop)
    groups = defaultdict(list)
    reset_of = {}
    narrower = {}
    for (clock, register), flops in buses.items():
        common = set.intersection(*({(c[0], c[1]) for c in choices[flop]} for flop in flops))
        for flop in flops:
            found = [c for c in choices[flop] if (c[0], c[1]) in common] or choices[flop]
            best = min(found, key=lambda c: (-shared[(c[0], c[1])], c[2] is not None, c[3], c[0]))
            groups[(clock, best[0], best[1])].append(flop)
            reset_of[flop] = best[2]

        # Note an enable common to the register's bits that holds them more often
        if len(common) > 1:
            strength = {key: min(max(c[4] for c in choices[flop] if (c[0], c[1]) == key) for flop in flops)
                        for key in common}
            strongest = max(common, key=lambda key: (round(strength[key], 3), shared[key], key[0]))
            narrower[register] = (strongest, strength[strongest])

    listed = sorted(((key, flops) for key, flops in groups.items() if len(flops) >= args.min_size),
                    key=lambda item: (-len(item[1]), item[0][1]))

    # Write the listing
    out = []
    gate_names = defaultdict(int)
    for gate, flops in gated.items():
        # The clock-gate wrapper names its kit cell u_cell
        gate_names["instantiated" if gate.endswith(".u_cell") else "inferred"] += len(flops)
    free_count = sum(len(flops) for flops in free.values())
    gated_count = sum(len(flops) for flops in gated.values())
    out.append(header(args))
    out.append(f"# Register groups of {args.min_size} or more flops that load under a common enable and take a "
               f"free clock ({', '.join(sorted(clocks))})")
    out.append("")
    out.append(f"Flops: {len(design.flops)}. On gated clocks: {gated_count} ({gate_names['instantiated']} behind "
               f"gates that the RTL instantiates, {gate_names['inferred']} behind gates that synthesis added) "
               f"behind {len(gated)} gates in all. On the free clocks: {free_count}, of which {len(candidates)} load "
               f"under an enable, {len(feedback_only)} more feed their own output back under no single enable, "
               f"and the rest load every clock.")
    out.append("")

    # Flops by unit
    units = sorted({unit_of(flop) for flop in design.flops})
    out.append(f"{'Unit':<16} {'Flops':>6} {'Gated':>6} {'Free':>6} {'Enabled':>8}")
    for unit in units:
        total = sum(1 for flop in design.flops if unit_of(flop) == unit)
        gated_unit = sum(1 for flops in gated.values() for flop in flops if unit_of(flop) == unit)
        free_unit = sum(1 for flops in free.values() for flop in flops if unit_of(flop) == unit)
        enabled = sum(1 for flop in candidates if unit_of(flop) == unit)
        out.append(f"{unit:<16} {total:>6} {gated_unit:>6} {free_unit:>6} {enabled:>8}")
    out.append("")

    out.append(f"Groups of {args.min_size} or more: {len(listed)}, {sum(len(flops) for _, flops in listed)} flops")
    for number, ((clock, net, level), flops) in enumerate(listed, 1):
        out.append("")
        state = "low" if level == 0 else "high"
        out.append(f"Group {number}: {len(flops)} flops on {clock}, enable {net} (holds while {state})")
        resets = defaultdict(int)
        for flop in flops:
            resets[reset_of[flop]] += 1
        for reset, count in sorted(resets.items(), key=lambda item: str(item[0])):
            if reset:
                out.append(f"  synchronous reset {reset[0]} active {'high' if reset[1] else 'low'} "
                           f"({describe_net(design, reset[0], 1)}): {count} flops")
            else:
                out.append(f"  no synchronous reset: {count} flops")
        out.append(f"  enable logic: {describe_net(design, net)}")
        by_row = defaultdict(list)
        for flop in flops:
            register = register_of(flop)
            note = ""
            if register in narrower and narrower[register][0] != (net, level):
                (other, other_level), strength = narrower[register]
                note = f"narrower enable {other} (holds at {other_level})"
            by_row[(rtl.locate(register), note)].append(flop.split("$")[0])
        rows = []
        for (where, note), names in by_row.items():
            for line in collapse(sorted(set(names))):
                rows.append((line, where, note))
        width = max(len(line) for line, _, _ in rows)
        place = max(len(where) for _, where, _ in rows)
        for line, where, note in sorted(rows):
            out.append(f"  {line:<{width}}  {where:<{place}}  {note}".rstrip())
        if reasons is not None:
            registers = {flop.split("$")[0] for flop in flops}
            given = [reason for pattern, reason in reasons if any(pattern.search(name) for name in registers)]
            for reason in given or ["no reason given"]:
                out.append(f"  Stays: {reason}")

    small = [(key, flops) for key, flops in groups.items() if len(flops) < args.min_size]
    out.append("")
    out.append(f"Smaller groups: {len(small)}, {sum(len(flops) for _, flops in small)} flops")
    for (clock, net, level), flops in sorted(small, key=lambda item: (-len(item[1]), item[0][1])):
        registers = collapse(sorted({flop.split("$")[0] for flop in flops}))
        resets = sorted({reset_of[flop][0] for flop in flops if reset_of[flop]})
        extra = f", reset {' '.join(resets)}" if resets else ""
        out.append(f"  {len(flops):>3} on {clock}, enable {net} holds at {level}{extra}: {' '.join(registers)}")

    # Flops that feed back under no single enable
    out.append("")
    out.append(f"Feedback under no single enable: {len(feedback_only)} flops")
    by_file = defaultdict(list)
    for flop in feedback_only:
        by_file[rtl.locate(register_of(flop))].append(flop.split("$")[0])
    rows = [(line, where) for where, names in by_file.items() for line in collapse(sorted(set(names)))]
    width = max((len(line) for line, _ in rows), default=0)
    for line, where in sorted(rows):
        out.append(f"  {line:<{width}}  {where}".rstrip())

    text = "\n".join(out) + "\n"
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text)
        progress(f"wrote {args.output}")
    else:
        sys.stdout.write(text)
    progress(f"{len(listed)} groups of {args.min_size} or more, {len(candidates)} enabled flops on the free clocks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
