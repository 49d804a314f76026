#!/usr/bin/env python3
"""Compare two abstracts of the block in outline and pins.

Usage: abstract_compare.py REFERENCE.lef CANDIDATE.lef

A release that keeps an earlier release's outline and pins must hand off an abstract that a chip can put
in the earlier one's place: the same SIZE, ORIGIN and FOREIGN, the same pins with the same direction and
use, and each pin's port shapes on the same layers at the same places. Antenna values, obstructions and
every other statement may differ. The script prints one line per difference and exits 1 if any was
found, or if either file has no macro, no SIZE or no pins.
"""
import re
import sys


def read_abstract(path):
    """Return the outline statements and a dict of pins: name -> (direction, use, sorted shapes)."""
    with open(path) as channel:
        text = channel.read()
    macro = re.search(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1\s*$", text, re.MULTILINE | re.DOTALL)
    if not macro:
        sys.exit(f"abstract compare: no MACRO in {path}")
    body = macro.group(2)
    outline = {"MACRO": macro.group(1)}
    for key in ("SIZE", "ORIGIN", "FOREIGN", "CLASS", "SYMMETRY"):
        found = re.search(rf"^\s*{key}\s+([^;]*);", body, re.MULTILINE)
        outline[key] = " ".join(found.group(1).split()) if found else None
    if outline["SIZE"] is None:
        sys.exit(f"abstract compare: no SIZE in {path}")
    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", body, re.MULTILINE | re.DOTALL):
        name, text_pin = pin.group(1), pin.group(2)
        direction = re.search(r"^\s*DIRECTION\s+(\S+)\s*;", text_pin, re.MULTILINE)
        use = re.search(r"^\s*USE\s+(\S+)\s*;", text_pin, re.MULTILINE)
        shapes = []
        for port in re.finditer(r"^\s*PORT\s*\n(.*?)^\s*END\s*$", text_pin, re.MULTILINE | re.DOTALL):
            layer = None
            for line in port.group(1).splitlines():
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "LAYER":
                    layer = words[1]
                elif words[0] in ("RECT", "POLYGON"):
                    numbers = tuple(round(float(word), 4) for word in words[1:] if re.match(r"^-?[\d.]+$", word))
                    shapes.append((layer, words[0], numbers))
        pins[name] = (direction.group(1) if direction else None, use.group(1) if use else "SIGNAL", sorted(shapes))
    if not pins:
        sys.exit(f"abstract compare: no pins in {path}")
    return outline, pins


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    reference, candidate = sys.argv[1], sys.argv[2]
    outline_a, pins_a = read_abstract(reference)
    outline_b, pins_b = read_abstract(candidate)
    differences = []
    for key in outline_a:
        if outline_a[key] != outline_b[key]:
            differences.append(f"{key}: {outline_a[key]} in {reference}, {outline_b[key]} in {candidate}")
    for name in sorted(set(pins_a) | set(pins_b)):
        if name not in pins_b:
            differences.append(f"pin {name}: only in {reference}")
        elif name not in pins_a:
            differences.append(f"pin {name}: only in {candidate}")
        else:
            direction_a, use_a, shapes_a = pins_a[name]
            direction_b, use_b, shapes_b = pins_b[name]
            if direction_a != direction_b or use_a != use_b:
                differences.append(f"pin {name}: {direction_a} {use_a} against {direction_b} {use_b}")
            if shapes_a != shapes_b:
                differences.append(f"pin {name}: {len(shapes_a)} shapes against {len(shapes_b)}, not the same")
    for line in differences:
        print(f"abstract compare: differs: {line}")
    signals = sum(1 for pin in pins_a.values() if pin[1] == "SIGNAL")
    shapes = sum(len(pin[2]) for pin in pins_a.values())
    if differences:
        print(f"abstract compare: FAIL, {len(differences)} differences")
        sys.exit(1)
    print(f"abstract compare: passed, outline {outline_a['SIZE']} and {len(pins_a)} pins ({signals} signal, "
          f"{shapes} shapes) equal")


if __name__ == "__main__":
    main()
