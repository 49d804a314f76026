#!/usr/bin/env python3
# Placement of the units
"""Print each unit's cell count, centroid and extent from a placed DEF, and draw a PNG map of them."""

import re
import struct
import sys
import zlib

# Units by instance name, in the order in which they are tried
UNITS = [
    ("input", r"^u_input\.", (31, 119, 180)),
    ("reference store", r"^u_ref_store\.", (148, 103, 189)),
    ("correlator", r"^u_correlator\.", (214, 39, 40)),
    ("window bank", r"^u_window_bank\.", (255, 127, 14)),
    ("window result", r"^u_window_result\.", (188, 189, 34)),
    ("fit", r"^u_freq_fit\.", (44, 160, 44)),
    ("statistics", r"^u_stats\.", (23, 190, 207)),
    ("output", r"^u_result_out\.", (227, 119, 194)),
    ("ring and registers", r"^(u_ring_node|u_ring_cdc|u_regs|u_ring_reset)\.", (140, 86, 75)),
    ("clock reset", r"^u_clk_reset\.", (0, 0, 0)),
]
SKIP = re.compile(r"(TAP|FILLER|PHY_|tap|decap|fill)")


def read_def(path):
    """Return the die, the macros and the placed cells of a DEF."""
    units = 1000
    die = None
    cells = []
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if match:
        units = int(match.group(1))
    match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    die = [int(value) / units for value in match.groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry, re.S)
        if match:
            name, master, _, x, y = match.groups()
            cells.append((name.replace("\\", ""), master, int(x) / units, int(y) / units))
    return die, cells


def draw(path, die, cells, scale=0.25):
    """Draw every named cell as a dot in its unit's colour, and the SRAMs as grey blocks."""
    width = int((die[2] - die[0]) * scale) + 1
    height = int((die[3] - die[1]) * scale) + 1
    pixels = bytearray(b"\xff" * (width * height * 3))

    def put(x, y, colour, size=1):
        for dx in range(size):
            for dy in range(size):
                px = int(x * scale) + dx
                py = height - 1 - int(y * scale) - dy
                if 0 <= px < width and 0 <= py < height:
                    index = (py * width + px) * 3
                    pixels[index:index + 3] = bytes(colour)

    for name, master, x, y, unit in cells:
        if "sram" in master:
            for gx in range(0, 480, 2):
                for gy in range(0, 400, 2):
                    put(x + gx, y + gy, (200, 200, 200))
    for name, master, x, y, unit in cells:
        if unit is not None:
            put(x, y, UNITS[unit][2], 2)
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: unit_map.py PLACED.def [MAP.png]")
    die, cells = read_def(sys.argv[1])
    patterns = [re.compile(pattern) for _, pattern, _ in UNITS]
    placed = []
    for name, master, x, y in cells:
        unit = None
        if not SKIP.search(master):
            for index, pattern in enumerate(patterns):
                if pattern.search(name):
                    unit = index
                    break
        placed.append((name, master, x, y, unit))
    print(f"unit map: die {die[2] - die[0]:.1f} x {die[3] - die[1]:.1f} um, {len(cells)} components")
    print(f"{'unit':20s} {'cells':>6s} {'x mean':>8s} {'y mean':>8s} {'x 10%':>8s} {'x 90%':>8s} {'y 10%':>8s} {'y 90%':>8s}")
    for index, (label, _, _) in enumerate(UNITS):
        xs = sorted(x for _, _, x, _, unit in placed if unit == index)
        ys = sorted(y for _, _, _, y, unit in placed if unit == index)
        if not xs:
            print(f"{label:20s} {0:6d}")
            continue
        low = len(xs) // 10
        high = len(xs) * 9 // 10
        print(f"{label:20s} {len(xs):6d} {sum(xs) / len(xs):8.0f} {sum(ys) / len(ys):8.0f} {xs[low]:8.0f} {xs[high]:8.0f} {ys[low]:8.0f} {ys[high]:8.0f}")
    if len(sys.argv) > 2:
        draw(sys.argv[2], die, placed)
        print(f"unit map: wrote {sys.argv[2]}")


if __name__ == "__main__":
    main()
