#!/usr/bin/env python3
# Pin table of a routed layout
"""Write every signal pin's layer and rectangle (DEF units, absolute) from a DEF, for a layout that must keep them."""

import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: pin_table.py LAYOUT.def PINS.tsv")
    source, out = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()
    section = text[text.index("\nPINS"):text.index("END PINS")]
    rows = []
    for entry in section.split(";"):
        if "SPECIAL" in entry or "- " not in entry:
            continue
        name = re.search(r"-\s+(\S+)", entry).group(1)
        match = re.search(r"LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \).*?(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)",
                          entry, re.S)
        if not match:
            sys.exit(f"pin table: no placed shape for {name}")
        layer, x0, y0, x1, y1, x, y, orient = match.groups()
        if orient != "N":
            sys.exit(f"pin table: {name} has orientation {orient}, only N is written")
        x, y = int(x), int(y)
        rows.append((name, layer, x + int(x0), y + int(y0), x + int(x1), y + int(y1)))
    with open(out, "w") as handle:
        handle.write(f"# Signal pins of {source.split('/')[-1]}, written by scripts/pin_table.py: name, layer, rectangle in DEF units\n")
        for row in rows:
            handle.write("\t".join(str(value) for value in row) + "\n")
    print(f"pin table: {len(rows)} pins written to {out}")


if __name__ == "__main__":
    main()
