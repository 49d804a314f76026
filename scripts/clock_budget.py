#!/usr/bin/env python3
# Clock budget of release 3.1 from the kit's Liberty

import argparse
import math
import re
import sys

KIT = "sky130_fd_sc_hd__"


def fail(message):
    print(f"clock budget: FAIL {message}")
    sys.exit(1)


# Read a group of a Liberty file, from its header to its closing brace
def group(text, header, what):
    start = text.find(header)
    if start < 0:
        fail(f"no {what}")
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index]
    fail(f"{what} does not close")


def cell_block(text, name):
    return group(text, f'cell ("{KIT}{name}")', f"cell {name}")


def pin_block(cell, pin):
    return group(cell, f'pin ("{pin}")', f"pin {pin}")


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+\.\d+(?:[eE]-?\d+)?", text)]


# A table of an output pin's arc, by input slew and load
class Table:
    def __init__(self, pin, kind):
        match = re.search(kind + r' \("[^"]+"\) \{\s*index_1\("([^"]+)"\);\s*index_2\("([^"]+)"\);\s*values\((.*?)\);', pin, re.S)
        if not match:
            fail(f"no {kind} table")
        self.slews = numbers(match.group(1))
        self.loads = numbers(match.group(2))
        values = numbers(match.group(3))
        if len(values) != len(self.slews) * len(self.loads):
            fail(f"{kind} table has {len(values)} values")
        self.values = [values[row * len(self.loads):(row + 1) * len(self.loads)] for row in range(len(self.slews))]

    def __call__(self, slew, load):
        def bracket(axis, value):
            for index in range(len(axis) - 2):
                if value < axis[index + 1]:
                    return index
            return len(axis) - 2
        row = bracket(self.slews, slew)
        column = bracket(self.loads, load)
        s0, s1 = self.slews[row], self.slews[row + 1]
        l0, l1 = self.loads[column], self.loads[column + 1]
        u = (slew - s0) / (s1 - s0)
        v = (load - l0) / (l1 - l0)
        corners = [self.values[row][column], self.values[row][column + 1], self.values[row + 1][column],
                   self.values[row + 1][column + 1]]
        return ((1 - u) * (1 - v) * corners[0] + (1 - u) * v * corners[1] + u * (1 - v) * corners[2]
                + u * v * corners[3])


class Cell:
    def __init__(self, text, name, output, inputs):
        block = cell_block(text, name)
        pin = pin_block(block, output)
        self.delay = Table(pin, "cell_rise")
        self.slew = Table(pin, "rise_transition")
        self.capacitance = {name: numbers(re.search(r"\bcapacitance : ([\d.]+)", pin_block(block, name)).group(0))[0]
                            for name in inputs}


DELAY_CELLS = ["clkbuf_2", "clkbuf_4", "clkbuf_8", "clkbuf_16", "clkdlybuf4s15_2", "clkdlybuf4s18_2", "clkdlybuf4s25_2",
               "clkdlybuf4s50_2"]


def load_library(path):
    text = open(path).read()
    cells = {name: Cell(text, name, "X", ["A"]) for name in DELAY_CELLS}
    return {
        **cells,
        "sdlclkp_4": Cell(text, "sdlclkp_4", "GCLK", ["CLK"]),
        "sdfxtp_1": Cell(text, "sdfxtp_1", "Q", ["CLK"]),
    }


# Stage of a buffer that drives a wire to the next stage's input
# The wire's own delay is the Elmore delay of a distributed line into the far pin, and the far end's slew
# grows by the wire's own step response.
def stage(cell, slew_in, length_um, wire, far_pin_pf, branches=1):
    load = branches * (length_um * wire["c"] + far_pin_pf)
    resistance = length_um * wire["r"]
    wire_delay = resistance * (length_um * wire["c"] / 2 + far_pin_pf) * 1e-3
    delay = cell.delay(slew_in, load) + wire_delay
    slew = math.hypot(cell.slew(slew_in, load), 2.2 * wire_delay)
    return delay, slew


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slow", required=True, help="Liberty at ss")
    parser.add_argument("--typical", required=True, help="Liberty at tt")
    parser.add_argument("--rc", required=True, help="layer RC settings of the platform")
    parser.add_argument("--tcl", help="settings for the clock stage")
    parser.add_argument("--pin-slew", type=float, default=0.150, help="clock-pin slew limit at tt, ns")
    parser.add_argument("--aim", type=float, default=0.9, help="share of the limit that a copy aims at")
    parser.add_argument("--cluster-diameter", type=float, default=60.0, help="span of a register cluster, um")
    parser.add_argument("--pin-to-centre", type=float, default=1500.0, help="wire from the clock pin to the core's centre, um")
    parser.add_argument("--core-width", type=float, default=2807.0, help="width of the sinks' spread, um")
    parser.add_argument("--taps", type=int, default=4, help="taps of the trunk")
    parser.add_argument("--leaf-reach", type=float, default=1015.0, help="wire from a tap to its farthest sink, um")
    args = parser.parse_args()

    # Layer values from the platform's settings
    layers = {}
    for line in open(args.rc):
        match = re.match(r"set_layer_rc -layer (\S+) -capacitance (\S+) -resistance (\S+)", line)
        if match:
            layers[match.group(1)] = {"c": float(match.group(2)), "r": float(match.group(3)) * 1e3}
    for layer in ("met1", "met2", "met3", "met4"):
        if layer not in layers:
            fail(f"no RC of {layer} in {args.rc}")
    print("clock budget: reading", args.slow, "and", args.typical)
    slow = load_library(args.slow)
    typical = load_library(args.typical)

    # Double width and spacing: half the resistance, and the area part of the capacitance doubled while the
    # fringe to the neighbours falls, taken as 1.25 times the single-width figure
    trunk_wire = {"c": 1.25 * layers["met3"]["c"], "r": layers["met3"]["r"] / 2}
    leaf_wire = {"c": (layers["met1"]["c"] + layers["met2"]["c"]) / 2, "r": layers["met2"]["r"]}
    register_pin = {"ss": slow["sdfxtp_1"].capacitance["CLK"], "tt": typical["sdfxtp_1"].capacitance["CLK"]}

    # Largest cluster that the largest gate drives within the clock-pin slew at tt
    # The cluster's wire is taken as a Steiner tree over registers spread evenly in a square of the span,
    # 0.7 * sqrt(count) spans long, and the aim is the share of the limit that the tree builder aims at.
    aim = args.aim * args.pin_slew
    gate_in = 0.10
    cluster = 0
    for count in range(1, 129):
        wire_um = 0.7 * math.sqrt(count) * args.cluster_diameter
        load = count * register_pin["tt"] + wire_um * leaf_wire["c"]
        if typical["sdlclkp_4"].slew(gate_in, load) > aim:
            break
        cluster = count
    if cluster < 4:
        fail(f"the gate drives only {cluster} registers within {aim:.3f} ns")
    wire_um = 0.7 * math.sqrt(cluster) * args.cluster_diameter
    cluster_load = cluster * register_pin["ss"] + wire_um * leaf_wire["c"]
    gate_delay_ss = slow["sdlclkp_4"].delay(0.25, cluster_load)
    print(f"clock budget: a gate copy drives {cluster} registers within {args.cluster_diameter:.0f} um, "
          f"{typical['sdlclkp_4'].slew(gate_in, cluster * register_pin['tt'] + wire_um * leaf_wire['c']) * 1e3:.0f} ps "
          f"of slew at tt against an aim of {aim * 1e3:.0f} ps, {gate_delay_ss:.3f} ns at ss")

    # Trunk stage length at ss
    # The longest stage whose far-end slew stays under 0.35 ns, so that the next stage's delay does not grow.
    best = None
    for length in range(100, 1601, 50):
        delay, slew = stage(slow["clkbuf_16"], 0.30, length, trunk_wire, slow["clkbuf_16"].capacitance["A"])
        if slew <= 0.35:
            best = (length, delay, slew)
    if best is None:
        fail("no trunk stage meets the slew")
    stage_um, stage_ns, stage_slew = best
    print(f"clock budget: trunk stage of clkbuf_16 at ss, at most {stage_um} um of double-width met3, "
          f"{stage_ns:.3f} ns, {stage_slew * 1e3:.0f} ps at its far end")
    print("clock budget: stage table at ss (length um, delay ns, far-end slew ps)")
    for length in (175, 350, 700, 750, 1000, 1400):
        delay, slew = stage(slow["clkbuf_16"], 0.30, length, trunk_wire, slow["clkbuf_16"].capacitance["A"])
        print(f"clock budget:   {length:5d} {delay:.3f} {slew * 1e3:.0f}")
    length = stage_um

    # Insertion at ss derived for the planned tree
    # Root and repeaters to the centre in stages of at most the trunk stage, the centre's cell for each
    # half, one level for each halving of the span down to the taps, each cell driving both halves of its
    # span, then the tap, the leaf levels in stages of clkbuf_8 at most a third of the leaf's reach with a
    # cluster's load at the end, and the gate with the builder's buffer behind it.
    stages = []
    runs = max(1, round(args.pin_to_centre / stage_um))
    slew = 0.10
    for _ in range(runs):
        delay, slew = stage(slow["clkbuf_16"], slew, args.pin_to_centre / runs, trunk_wire, slow["clkbuf_16"].capacitance["A"])
        stages.append(("root and repeaters", delay))
    span = args.core_width / 2
    delay, slew = stage(slow["clkbuf_16"], slew, span / 2, trunk_wire, slow["clkbuf_16"].capacitance["A"])
    stages.append(("centre", delay))
    levels = int(round(math.log2(args.taps)))
    for _ in range(levels - 1):
        span /= 2
        delay, slew = stage(slow["clkbuf_16"], slew, span / 2, trunk_wire, slow["clkbuf_16"].capacitance["A"], branches=2)
        stages.append(("branch", delay))
    leaf_stage = args.leaf_reach / 3
    delay, slew = stage(slow["clkbuf_16"], slew, leaf_stage, leaf_wire, 4 * slow["clkbuf_8"].capacitance["A"])
    stages.append(("tap", delay))
    for _ in range(2):
        delay, slew = stage(slow["clkbuf_8"], slew, leaf_stage, leaf_wire, 4 * slow["clkbuf_8"].capacitance["A"])
        stages.append(("leaf", delay))
    gate = slow["sdlclkp_4"].delay(slew, slow["clkbuf_8"].capacitance["A"] + 20 * leaf_wire["c"])
    stages.append(("gate", gate))
    stages.append(("buffer behind the gate", slow["clkbuf_8"].delay(0.15, cluster_load)))
    total = 0.0
    print("clock budget: derived insertion at ss of the latest gated register")
    for name, delay in stages:
        total += delay
        print(f"clock budget:   {name:24s} {delay:.3f} ns, {total:.3f} ns from the pin")

    # Delay cells for the leaf nets that arrive early, at ss
    # Each cell's delay is taken as a line in its load, through a cluster's load and twice that.
    print("clock budget: delay cells at ss, driving a cluster of registers")
    delays = []
    for name in DELAY_CELLS:
        delay = slow[name].delay(0.25, cluster_load)
        slope = (slow[name].delay(0.25, 2 * cluster_load) - delay) / cluster_load
        delays.append((name, delay - slope * cluster_load, slope))
        print(f"clock budget:   {name} {delay:.3f} ns, {slope:.2f} ns/pF")

    if args.tcl:
        with open(args.tcl, "w") as out:
            out.write("# Clock stage settings written by scripts/clock_budget.py from the kit's Liberty\n")
            out.write(f"set ::clock_cluster_size {cluster}\n")
            out.write(f"set ::clock_cluster_diameter {args.cluster_diameter}\n")
            out.write(f"set ::clock_trunk_stage_um {length}\n")
            out.write(f"set ::clock_gate_delay_ns {gate_delay_ss:.3f}\n")
            out.write(f"set ::clock_derived_insertion_ns {total:.3f}\n")
            out.write("set ::clock_delay_cells {" + " ".join(f"{KIT}{name} {base:.4f} {slope:.3f}" for name, base, slope in delays)
                      + "}\n")
            out.write(f"set ::clock_register_pin_pf {register_pin['ss']:.5f}\n")
            out.write(f"set ::clock_leaf_wire_pf_um {leaf_wire['c']:.6f}\n")
        print("clock budget: wrote", args.tcl)


main()
