#!/usr/bin/env python3
# Scan enable arcs and reset checks of a timing view
import re
import sys
from pathlib import Path

held_path, free_path, output_path = (Path(name) for name in sys.argv[1:4])
take_ports = sys.argv[4].split(",")
reset_ports = sys.argv[5].split(",")


def pin_block(lines, port):
    """Give the first and last line of a scalar pin's group."""
    pattern = re.compile(r'^(\s*)pin\("?' + re.escape(port) + r'"?\)\s*\{')
    for first, line in enumerate(lines):
        match = pattern.match(line)
        if match:
            closing = match.group(1) + "}"
            for last in range(first + 1, len(lines)):
                if lines[last].rstrip() == closing:
                    return first, last
    sys.exit(f"view edit: no pin {port} in the view")


def template_block(lines, name):
    """Give the lines that define a table template."""
    for first, line in enumerate(lines):
        if re.match(r"^\s*lu_table_template\(" + re.escape(name) + r"\)\s*\{", line):
            for last in range(first + 1, len(lines)):
                if lines[last].strip() == "}":
                    return lines[first:last + 1]
    sys.exit(f"view edit: no template {name} in {free_path}")


held = held_path.read_text().split("\n")
free = free_path.read_text().split("\n")

# Copy the arcs of the freed ports
# The view is written with the scan enable held, which gives every other port the arcs of the flat
# block. A second model with the enable free gives the enable's own arcs, which are copied here
# with the table templates that they name.
for port in take_ports:
    first, last = pin_block(held, port)
    if any(re.match(r"^\s*timing\(\)", line) for line in held[first:last]):
        sys.exit(f"view edit: {port} already has arcs in {held_path}")
    free_first, free_last = pin_block(free, port)
    body = free[free_first + 1:free_last]
    start = next((index for index, line in enumerate(body) if re.match(r"^\s*timing\(\)", line)), None)
    if start is None:
        sys.exit(f"view edit: {port} has no arcs in {free_path} either")
    arcs = body[start:]
    templates = []
    for name in dict.fromkeys(re.findall(r"\((template_\d+)\)", "\n".join(arcs))):
        renamed = f"{port}_{name}"
        definition = template_block(free, name)
        definition[0] = definition[0].replace(f"({name})", f"({renamed})")
        templates += definition
        arcs = [re.sub(r"\(" + name + r"\)", f"({renamed})", line) for line in arcs]
    held[last:last] = arcs
    last_template = max(index for index, line in enumerate(held) if re.match(r"^\s*lu_table_template\(", line))
    while held[last_template].strip() != "}":
        last_template += 1
    held[last_template + 1:last_template + 1] = templates
    print(f"view edit: {port} takes {sum(1 for line in arcs if 'timing_type' in line)} arcs from the free model")

# Mark the checks of the reset ports as recovery and removal
# The timing model writes every check of an input as setup or hold. A reset port reaches only the
# asynchronous clear of its synchronizer, so the chip must see recovery and removal there.
for port in reset_ports:
    first, last = pin_block(held, port)
    roles = []
    for index in range(first, last):
        match = re.match(r"^(\s*timing_type\s*:\s*)(setup|hold)_(rising|falling)\s*;", held[index])
        if match:
            role = {"setup": "recovery", "hold": "removal"}[match.group(2)]
            held[index] = f"{match.group(1)}{role}_{match.group(3)};"
            roles.append(role)
    for role in ("recovery", "removal"):
        if role not in roles:
            sys.exit(f"view edit: the view gives {port} no {role} check")
    print(f"view edit: {port} has {' and '.join(sorted(roles))} checks")

output_path.write_text("\n".join(held))
print(f"view edit: wrote {output_path}")
