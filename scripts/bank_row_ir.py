#!/usr/bin/env python3
# Supply voltage along the bank rows
"""Print the worst drop of each rail at the cell pins of each bank row, its channel and its gaps, in
eight columns of the die width, from the sign-off IR run's voltage files. Each row is given as
NAME:LOW:HIGH in um of y, where an empty bound is open."""

import csv
import sys


def parse_row(text):
    name, low, high = text.split(":")
    return name, float(low) if low else float("-inf"), float(high) if high else float("inf")


def main():
    folder, die_width, supply = sys.argv[1], float(sys.argv[2]), float(sys.argv[3])
    rows = [parse_row(text) for text in sys.argv[4:]]
    if not rows:
        print("bank rows: no row given")
        return 1
    columns = 8
    for name, low, high in rows:
        print(f"{name} row: pins from y = {low:.1f} to {high:.1f} um, {columns} columns over {die_width:.1f} um,"
              f" supply {supply} V")
        for net in ("VDD", "VSS"):
            worst = [0.0] * columns
            counts = [0] * columns
            with open(f"{folder}/{net}.voltage.csv") as handle:
                for row in csv.DictReader(handle):
                    y = float(row["Y location"])
                    if y < low or y > high:
                        continue

                    # Take the drop from the rail's own level
                    volts = float(row["Voltage"])
                    drop = supply - volts if net == "VDD" else volts
                    column = min(columns - 1, int(float(row["X location"]) / die_width * columns))
                    worst[column] = max(worst[column], drop)
                    counts[column] += 1
            if sum(counts) == 0:
                print(f"{name} row: {net} has no pin in the row")
                return 1
            cells = "  ".join(f"{1000 * drop:5.2f}" for drop in worst)
            print(f"{name} row: {net} worst drop by column (mV): {cells}")
            print(f"{name} row: {net} worst {1000 * max(worst):.2f} mV, {100 * max(worst) / supply:.2f}% of the"
                  f" supply, over {sum(counts)} pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
