#!/usr/bin/env python3
# Congestion map
"""Sum a global-route congestion report into bins and draw the overflow as a PNG over the die."""

import re
import struct
import sys
import zlib


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: congestion_map.py REPORT DIE_WIDTH_UM DIE_HEIGHT_UM MAP.png [BIN_UM]")
    report, width, height, out = sys.argv[1], float(sys.argv[2]), float(sys.argv[3]), sys.argv[4]
    step = float(sys.argv[5]) if len(sys.argv) > 5 else 100.0
    with open(report) as handle:
        text = handle.read()
    entries = re.findall(r"violation type: (\w+) congestion.*?congestion:(\d+).*?bbox = \(([\d.]+), ([\d.]+)\)", text, re.S)
    if not entries:
        sys.exit(f"congestion map: no congestion entries in {report}")
    bins = {}
    total = 0
    for kind, over, x, y in entries:
        key = (int(float(x) // step), int(float(y) // step))
        bins[key] = bins.get(key, 0) + int(over)
        total += int(over)
    print(f"congestion map: {len(entries)} gcell edges, {total} tracks over, by {step:.0f} um bins (x, y: tracks)")
    for (bx, by), over in sorted(bins.items(), key=lambda item: -item[1])[:15]:
        print(f"  {bx * step:6.0f}-{(bx + 1) * step:6.0f} {by * step:6.0f}-{(by + 1) * step:6.0f}: {over}")

    # Draw one pixel per 5 um, darker red for more overflow
    scale = 0.2
    columns, rows = int(width * scale) + 1, int(height * scale) + 1
    pixels = bytearray(b"\xff" * (columns * rows * 3))
    for kind, over, x, y in entries:
        px, py = int(float(x) * scale), rows - 1 - int(float(y) * scale)
        shade = max(0, 255 - 60 * int(over))
        for dx in range(2):
            for dy in range(2):
                if 0 <= px + dx < columns and 0 <= py - dy < rows:
                    index = ((py - dy) * columns + px + dx) * 3
                    pixels[index:index + 3] = bytes((255, shade, shade))
    raw = b"".join(b"\x00" + bytes(pixels[row * columns * 3:(row + 1) * columns * 3]) for row in range(rows))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(out, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", columns, rows, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))
    print(f"congestion map: wrote {out}")


if __name__ == "__main__":
    main()
