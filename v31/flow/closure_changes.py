#!/usr/bin/env python3
"""Change list of the closure: the cells, nets and pins that differ between two routed databases.

Usage: closure_changes.py BEFORE.tsv AFTER.tsv CHANGES.tsv

Both inputs are dumps of closure_dump.tcl. The list names each cell that is new or whose master,
place or orientation changed, with its final master and place; each new net; and each pin of a cell
whose net changed, with its final net. A cell of the first database that the second lacks, or a port
whose net changed, stops the script, since the closure neither removes cells nor moves ports.
"""
import sys


def read_dump(path):
    cells, pins, ports = {}, {}, {}
    with open(path) as channel:
        for line in channel:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "cell":
                cells[fields[1]] = tuple(fields[2:7])
            elif fields[0] == "pin":
                pins[(fields[1], fields[2])] = fields[3]
            elif fields[0] == "port":
                ports[fields[1]] = fields[2]
            else:
                sys.exit(f"closure changes: unread line in {path}: {line.strip()}")
    if not cells or not pins:
        sys.exit(f"closure changes: no cells or pins in {path}")
    return cells, pins, ports


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    before_cells, before_pins, before_ports = read_dump(sys.argv[1])
    after_cells, after_pins, after_ports = read_dump(sys.argv[2])
    gone = sorted(set(before_cells) - set(after_cells))
    if gone:
        sys.exit(f"closure changes: {len(gone)} cells removed, such as {gone[0]}")
    moved_ports = sorted(name for name in before_ports if after_ports.get(name) != before_ports[name])
    if moved_ports:
        sys.exit(f"closure changes: {len(moved_ports)} ports on other nets, such as {moved_ports[0]}")
    before_nets = set(before_pins.values()) | set(before_ports.values())
    lines, new_cells, changed_cells, new_nets, changed_pins = [], 0, 0, set(), 0
    for name in sorted(after_cells):
        master, x, y, orient, status = after_cells[name]
        if name not in before_cells:
            lines.append(["cell", name, master, x, y, orient, "new"])
            new_cells += 1
        elif before_cells[name][:4] != (master, x, y, orient):
            lines.append(["cell", name, master, x, y, orient, "changed"])
            changed_cells += 1
    for (inst, pin), net in sorted(after_pins.items()):
        if net and net not in before_nets:
            new_nets.add(net)
    for net in sorted(new_nets):
        lines.append(["net", net])
    for (inst, pin), net in sorted(after_pins.items()):
        if before_pins.get((inst, pin)) != net:
            lines.append(["pin", inst, pin, net])
            changed_pins += 1
    with open(sys.argv[3], "w") as channel:
        channel.write("# Change list of the closure of release 3.1, written by v31/flow/closure_changes.py\n")
        channel.write("# from the route stage's database and the closure rounds' final one (make v31-closure-rounds)\n")
        for fields in lines:
            channel.write("\t".join(fields) + "\n")
    print(f"closure changes: {new_cells} new cells, {changed_cells} changed cells, {len(new_nets)} new nets, "
          f"{changed_pins} pins on other nets, in {sys.argv[3]}")


if __name__ == "__main__":
    main()
