# Flat netlist reader

import re

INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
BUFFER = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|bufbuf|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+)_\d+$")
INVERTER = re.compile(r"sky130_fd_sc_hd__(inv|clkinv|bufinv)_\d+$")
OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "SUM", "COUT", "dout0", "dout1"}


def bare(name):
    """Net or instance name without the escape and its closing space"""
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.cells = {}
        self.pins = {}
        self.driver = {}
        self.loads = {}

        # Index every instance by its pins
        for match in INSTANCE.finditer(text):
            cell, name, body = match.group(1), bare(match.group(2)), match.group(3)
            pins = {pin: bare(net) for pin, net in CONNECTION.findall(body)}
            self.cells[name] = cell
            self.pins[name] = pins
            for pin, net in pins.items():
                if pin in OUTPUTS or pin.startswith("dout"):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def scan_flops(self):
        return sorted(name for name, pins in self.pins.items() if "SCD" in pins)

    def chain(self, index, limit=100000):
        """Trace a chain back from its scan output, through buffers and inverters

        Returns the flops from scan_in to scan_out, the inversion, and an error text or None.
        """
        net = f"scan_out[{index}]"
        flops = []
        inverted = 0
        for _ in range(limit):
            if net == f"scan_in[{index}]":
                return list(reversed(flops)), inverted, None
            if net not in self.driver:
                return list(reversed(flops)), inverted, f"net {net} has no driver"
            name, pin = self.driver[net]
            cell = self.cells[name]
            if BUFFER.match(cell):
                net = self.pins[name]["A"]
            elif INVERTER.match(cell):
                net = self.pins[name]["A"]
                inverted ^= 1
            elif "SCD" in self.pins[name] and pin == "Q":
                flops.append(name)
                net = self.pins[name]["SCD"]
            else:
                return list(reversed(flops)), inverted, f"net {net} is driven by {cell} {name} pin {pin}"
        return list(reversed(flops)), inverted, "no scan input within the limit"
