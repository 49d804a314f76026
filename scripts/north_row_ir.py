#!/usr/bin/env python3
# Supply voltage along the bank row
"""Print the worst drop of each rail at the cell pins in the north channel and bank gaps,
in eight columns of the die width, from the sign-off IR run's voltage files."""

import csv
import sys


def main():
    folder, row_bottom, die_width, supply = sys.argv[1], float(sys.argv[2]), float(sys.argv[3]), float(sys.argv[4])
    columns = 8
    print(f"north row: pins above y = {row_bottom:.1f} um, {columns} columns over {die_width:.1f} um, supply {supply} V")
    for net in ("VDD", "VSS"):
        worst = [0.0] * columns
        counts = [0] * columns
        with open(f"{folder}/{net}.voltage.csv") as handle:
            for row in csv.DictReader(handle):
                y = float(row["Y location"])
                if y < row_bottom:
                    continue

                # Take the drop from the rail's own level
                volts = float(row["Voltage"])
                drop = supply - volts if net == "VDD" else volts
                column = min(columns - 1, int(float(row["X location"]) / die_width * columns))
                worst[column] = max(worst[column], drop)
                counts[column] += 1
        if sum(counts) == 0:
            print(f"north row: {net} has no pin in the north row")
            return 1
        cells = "  ".join(f"{1000 * drop:5.2f}" for drop in worst)
        print(f"north row: {net} worst drop by column (mV): {cells}")
        print(f"north row: {net} worst {1000 * max(worst):.2f} mV, {100 * max(worst) / supply:.2f}% of the supply,"
              f" over {sum(counts)} pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
