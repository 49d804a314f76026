#!/usr/bin/env python3
# Netlist edits at one macro pin

import argparse
import re
import sys


def instance_span(text, name):
    """Return the start and end of one instance's connection list."""
    header = re.compile(r'(?<![\w.\\\[\]])\\?%s\s*\(' % re.escape(name))
    found = list(header.finditer(text))
    if len(found) != 1:
        raise SystemExit('edit_netlist: %d instances named %s'
                         % (len(found), name))
    start = found[0].end()
    end = text.index(');', start)
    return start, end


def pin_span(text, name, pin):
    start, end = instance_span(text, name)
    match = re.compile(r'\.%s\s*\(\s*([^()]*?)\s*\)' % re.escape(pin)).search(
        text, start, end)
    if not match:
        raise SystemExit('edit_netlist: %s has no pin %s' % (name, pin))
    return match.start(1), match.end(1)


def net(text, name, pin):
    start, end = pin_span(text, name, pin)
    value = text[start:end]
    return value + ' ' if value.startswith('\\') else value


def connect(text, name, pin, value):
    start, end = pin_span(text, name, pin)
    return text[:start] + value + text[end:]


def insert(text, name, pin, cell, output):
    """Put one cell between a pin and its net."""
    driver = net(text, name, pin)
    wire = 'macro_clocks_fault_net'
    text = connect(text, name, pin, wire)
    cell_text = '  wire %s;\n  %s macro_clocks_fault (.A(%s), .%s(%s));\n' % (
        wire, cell, driver, output, wire)
    end = text.rindex('endmodule')
    return text[:end] + cell_text + text[end:]


def main():
    parser = argparse.ArgumentParser(description='Write a netlist with one '
                                     'edit at a macro pin')
    parser.add_argument('source')
    parser.add_argument('target')
    parser.add_argument('edit', choices=['connect', 'share', 'buffer',
                                         'inverter'])
    parser.add_argument('instance')
    parser.add_argument('pin')
    parser.add_argument('value', help='net or constant, instance:pin, or cell')
    args = parser.parse_args()

    with open(args.source) as handle:
        text = handle.read()

    # Apply the edit
    if args.edit == 'connect':
        text = connect(text, args.instance, args.pin, args.value)
    elif args.edit == 'share':
        other, other_pin = args.value.rsplit(':', 1)
        text = connect(text, args.instance, args.pin,
                       net(text, other, other_pin))
    elif args.edit == 'buffer':
        text = insert(text, args.instance, args.pin, args.value, 'X')
    else:
        text = insert(text, args.instance, args.pin, args.value, 'Y')

    with open(args.target, 'w') as handle:
        handle.write(text)
    print('edit_netlist: %s %s %s %s, written to %s'
          % (args.edit, args.instance, args.pin, args.value, args.target))
    return 0


if __name__ == '__main__':
    sys.exit(main())
