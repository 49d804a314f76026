#!/usr/bin/env python3
# Macro clock pins of a netlist

import argparse
import re
import sys

MACRO = 'sky130_sram_1kbyte_1rw1r_32x256_8'
MACRO_COUNT = 10
TIED_MACROS = r'^u_stats\.u_sram_(phase|amplitude)\.u_macro$'
GATE_CELL = r'__sdlclkp_\d+$'
CLOCK_PORT = 'clk'

OUTPUT_PINS = {'X', 'Y', 'Q', 'Q_N', 'GCLK', 'HI', 'LO', 'COUT', 'SUM',
               'dout0', 'dout1'}
SUPPLY_PINS = {'VPWR', 'VGND', 'VPB', 'VNB'}
DECLARATIONS = {'input', 'output', 'inout', 'wire', 'reg', 'tri', 'wand',
                'wor', 'supply0', 'supply1'}

TOKEN = re.compile(r"""
    (?P<skip>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<name>\\\S+|[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<symbol>[()\[\]{},;.=:\#])
  | (?P<bad>.)
""", re.S | re.X)


class NetlistError(Exception):
    pass


def plain(name):
    """Return an instance name without its escape."""
    return name[1:] if name.startswith('\\') else name


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == 'skip':
            continue
        if kind == 'bad':
            line = text.count('\n', 0, match.start()) + 1
            raise NetlistError('unexpected %r on line %d'
                               % (match.group(), line))
        yield kind, match.group()


class Netlist:
    """Drivers of every net bit of one flat module."""

    def __init__(self, text):
        self.tokens = list(tokens(text))
        self.position = 0
        self.widths = {}
        self.constants = {}
        self.inputs = set()
        self.drivers = {}
        self.aliases = {}
        self.instances = {}
        self.modules = 0
        while self.position < len(self.tokens):
            self.module()
        if self.modules != 1:
            raise NetlistError('expected one flat module, found %d'
                               % self.modules)

    # Read tokens
    def peek(self):
        if self.position >= len(self.tokens):
            raise NetlistError('netlist ends inside a statement')
        return self.tokens[self.position][1]

    def take(self, expected=None):
        value = self.peek()
        if expected is not None and value != expected:
            raise NetlistError('expected %r, found %r at token %d'
                               % (expected, value, self.position))
        self.position += 1
        return value

    def skip_to(self, symbol):
        while self.take() != symbol:
            pass

    def skip_balanced(self):
        depth = 0
        while True:
            value = self.take()
            if value == '(':
                depth += 1
            elif value == ')':
                depth -= 1
                if depth == 0:
                    return

    # Read one module
    def module(self):
        self.take('module')
        self.modules += 1
        self.take()
        if self.peek() == '#':
            self.take()
            self.skip_balanced()
        if self.peek() == '(':
            self.skip_balanced()
        self.take(';')
        while self.peek() != 'endmodule':
            word = self.peek()
            if word in DECLARATIONS:
                self.declaration()
            elif word == 'assign':
                self.assign()
            elif word in ('parameter', 'localparam'):
                self.skip_to(';')
            else:
                self.instance()
        self.take('endmodule')

    def declaration(self):
        kind = self.take()
        width = None
        while self.peek() in ('wire', 'reg', 'signed'):
            self.take()
        if self.peek() == '[':
            self.take()
            msb = int(self.take())
            self.take(':')
            lsb = int(self.take())
            self.take(']')
            width = (msb, lsb)
        while True:
            name = self.take()
            if width:
                self.widths[name] = width
            if kind == 'input':
                self.inputs.update(self.bits_of(name))
            if kind in ('supply0', 'supply1'):
                for bit in self.bits_of(name):
                    self.constants[bit] = int(kind == 'supply1')
            if self.take() == ';':
                return

    def bits_of(self, name):
        if name not in self.widths:
            return [name]
        msb, lsb = self.widths[name]
        step = -1 if msb >= lsb else 1
        return ['%s[%d]' % (name, index)
                for index in range(msb, lsb + step, step)]

    def constant_bits(self, text):
        text = text.replace(' ', '').replace('_', '')
        if "'" not in text:
            value = int(text)
            return ['1' if value & (1 << k) else '0'
                    for k in reversed(range(32))]
        size, rest = text.split("'")
        base = rest.lstrip('sS')[0].lower()
        digits = rest.lstrip('sS')[1:]
        if base in 'dh' and not re.fullmatch(r'[0-9a-fA-F]+', digits):
            raise NetlistError('unknown bits in constant %s' % text)
        if base == 'b':
            bits = list(digits.lower())
        elif base == 'o':
            bits = list(''.join(format(int(d, 8), '03b') for d in digits))
        else:
            value = int(digits, 16 if base == 'h' else 10)
            bits = list(format(value, 'b'))
        width = int(size) if size else len(bits)
        bits = ['0'] * max(0, width - len(bits)) + bits
        return bits[len(bits) - width:]

    def expression(self):
        """Return the bits of one expression, most significant first."""
        value = self.peek()
        if value == '{':
            self.take()
            if self.tokens[self.position][0] == 'number' and \
                    self.tokens[self.position + 1][1] == '{':
                count = int(self.take())
                inner = self.expression()
                self.take('}')
                return inner * count
            bits = self.expression()
            while self.take() == ',':
                bits += self.expression()
            return bits
        kind = self.tokens[self.position][0]
        self.take()
        if kind == 'number':
            return self.constant_bits(value)
        if self.peek() != '[':
            return self.bits_of(value)
        self.take()
        msb = int(self.take())
        if self.peek() == ':':
            self.take()
            lsb = int(self.take())
            self.take(']')
            step = -1 if msb >= lsb else 1
            return ['%s[%d]' % (value, index)
                    for index in range(msb, lsb + step, step)]
        self.take(']')
        return ['%s[%d]' % (value, msb)]

    def assign(self):
        self.take('assign')
        while True:
            target = self.expression()
            self.take('=')
            source = self.expression()
            if len(target) != len(source):
                raise NetlistError('assign of %d bits from %d'
                                   % (len(target), len(source)))
            for bit, origin in zip(target, source):
                self.aliases[bit] = origin
            if self.take() == ';':
                return

    def instance(self):
        cell = self.take()
        if self.peek() == '#':
            self.take()
            self.skip_balanced()
        while True:
            name = plain(self.take())
            if self.peek() == '[':
                raise NetlistError('instance array %s' % name)
            pins = {}
            self.take('(')
            while self.peek() != ')':
                if self.peek() != '.':
                    raise NetlistError('connection by order in %s' % name)
                self.take('.')
                pin = self.take()
                self.take('(')
                pins[pin] = self.expression() if self.peek() != ')' else []
                self.take(')')
                if self.peek() == ',':
                    self.take()
            self.take(')')
            if name in self.instances:
                raise NetlistError('instance %s given twice' % name)
            self.instances[name] = (cell, pins)
            for pin, bits in pins.items():
                if pin in OUTPUT_PINS:
                    for bit in bits:
                        if bit in self.drivers:
                            raise NetlistError('net %s has two drivers'
                                               % bit)
                        self.drivers[bit] = (name, pin)
            if self.take() == ';':
                return

    # Follow one net back through buffers and inverters
    def source(self, bit):
        """Return (kind, value, instance, inverted, buffers)."""
        inverted = 0
        buffers = 0
        for _ in range(10000):
            if bit in ('0', '1'):
                return 'constant', int(bit) ^ inverted, None, inverted, \
                    buffers
            if bit in self.constants:
                return 'constant', self.constants[bit] ^ inverted, None, \
                    inverted, buffers
            if bit in self.aliases:
                bit = self.aliases[bit]
                continue
            if bit not in self.drivers:
                kind = 'port' if bit in self.inputs else 'undriven'
                return kind, bit, None, inverted, buffers
            name, pin = self.drivers[bit]
            cell, pins = self.instances[name]
            logic = set(pins) - SUPPLY_PINS
            if pin in ('HI', 'LO'):
                value = int(pin == 'HI') ^ inverted
                return 'tie', value, name, inverted, buffers
            if logic == {'A', 'X'} or logic == {'A', 'Y'}:
                if len(pins['A']) != 1:
                    raise NetlistError('buffer %s has no single input'
                                       % name)
                inverted ^= int(pin == 'Y')
                buffers += 1
                bit = pins['A'][0]
                continue
            return 'cell', pin, name, inverted, buffers
        raise NetlistError('loop of buffers at %s' % bit)


def main():
    parser = argparse.ArgumentParser(
        description='Check that every macro clock pin is gated or tied high')
    parser.add_argument('netlist', help='synthesized or routed netlist')
    args = parser.parse_args()

    print('macro_clocks: reading %s' % args.netlist)
    try:
        with open(args.netlist) as handle:
            netlist = Netlist(handle.read())
    except (OSError, NetlistError, ValueError, IndexError) as error:
        print('macro_clocks: cannot read the netlist: %s' % error)
        print('macro_clocks: FAIL')
        return 1

    macros = sorted(name for name, (cell, _) in netlist.instances.items()
                    if cell == MACRO)
    failures = []
    gates = {}
    tied = 0
    print('macro_clocks: %d instances, %d of %s'
          % (len(netlist.instances), len(macros), MACRO))
    if len(macros) != MACRO_COUNT:
        failures.append('%d macros instead of %d'
                        % (len(macros), MACRO_COUNT))
    for macro in macros:
        pins = netlist.instances[macro][1]
        if re.search(TIED_MACROS, macro):
            rules = [('clk0', 'gated'), ('clk1', 'tied'), ('csb1', 'tied')]
        else:
            rules = [('clk0', 'gated'), ('clk1', 'gated')]
        for pin, rule in rules:
            label = '%s %s' % (macro, pin)
            bits = pins.get(pin)
            if not bits or len(bits) != 1:
                failures.append(label)
                print('%s: FAIL, not connected' % label)
                continue
            kind, value, source, inverted, buffers = netlist.source(bits[0])
            if rule == 'tied':
                if kind in ('tie', 'constant') and value == 1:
                    tied += 1
                    by = 'constant' if kind == 'constant' else \
                        '%s of %s (%s)' % ('HI' if value ^ inverted else 'LO',
                                           source, netlist.instances[source][0])
                    print('%s: tied high by %s, %d buffers'
                          % (label, by, buffers))
                else:
                    failures.append(label)
                    print('%s: FAIL, not tied high (%s %s%s, %d buffers)'
                          % (label, kind, value,
                             ' of ' + source if source else '', buffers))
                continue

            cell = netlist.instances[source][0] if source else None
            if kind != 'cell' or value != 'GCLK' or \
                    not re.search(GATE_CELL, cell):
                failures.append(label)
                print('%s: FAIL, not driven by a clock gate (%s %s%s, '
                      '%d buffers)' % (label, kind, value, ' of %s (%s)'
                                       % (source, cell) if source else '',
                                       buffers))
                continue
            if inverted:
                failures.append(label)
                print('%s: FAIL, gate %s reaches it inverted'
                      % (label, source))
                continue

            # Check the gate's own clock and that no other pin shares it
            gate_pins = netlist.instances[source][1]
            clock = netlist.source(gate_pins['CLK'][0]) \
                if len(gate_pins.get('CLK', [])) == 1 else ('none',) * 5
            if clock[0] != 'port' or clock[1] != CLOCK_PORT or clock[3]:
                failures.append(label)
                print('%s: FAIL, gate %s is not clocked by %s (%s %s)'
                      % (label, source, CLOCK_PORT, clock[0], clock[1]))
                continue
            if source in gates:
                failures.append(label)
                print('%s: FAIL, gate %s also drives %s'
                      % (label, source, gates[source]))
                continue
            gates[source] = label
            print('%s: gate %s (%s), %d buffers'
                  % (label, source, cell, buffers))

    if failures:
        print('macro_clocks: FAIL, %d pins: %s'
              % (len(failures), ', '.join(failures)))
        return 1
    print('macro_clocks: PASS, %d pins on %d gates of their own, %d pins '
          'tied high' % (len(gates), len(gates), tied))
    return 0


if __name__ == '__main__':
    sys.exit(main())
