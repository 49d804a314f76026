#!/usr/bin/env python3
# Registers kept only by the register policy

import re
import sys
from collections import defaultdict

FIELDS = ["source", "fate", "instance", "pin", "polarity", "detail"]
BIT_NAME = re.compile(r"^(?P<register>.+?)(\[(?P<index>\d+)\])?$")


def fail(message):
    print(f"kept_registers: {message}", file=sys.stderr)
    sys.exit(1)


def read_record(path):
    # Map each register bit to its fields
    bits = {}
    with open(path) as record:
        lines = record.read().splitlines()
    if not lines or not lines[0].startswith("# generated-by:"):
        fail(f"{path}: no head line")
    if len(lines) < 2 or lines[1].lstrip("# ").split("\t") != FIELDS:
        fail(f"{path}: the columns are not {', '.join(FIELDS)}")
    for number, line in enumerate(lines[2:], start=3):
        fields = line.split("\t")
        if len(fields) != len(FIELDS):
            fail(f"{path}:{number}: {len(fields)} fields, not {len(FIELDS)}")
        entry = dict(zip(FIELDS, fields))
        if entry["source"] in bits:
            fail(f"{path}:{number}: {entry['source']} is named twice")
        bits[entry["source"]] = entry
    if not bits:
        fail(f"{path}: no register bits")
    print(f"kept_registers: {path}: {len(bits)} register bits")
    return bits


def cause_of(entry):
    # Cause of a bit without a cell of its own
    fate = entry["fate"]
    detail = entry["detail"]
    if fate == "removed":
        if detail in ("constant 0", "constant 1"):
            return detail, None
        if detail == "unused":
            return "unread once others go", None
        fail(f"{entry['source']}: removed for an unknown reason '{detail}'")
    if fate == "merged":
        twin = detail.split(",")[0].strip()
        if entry["polarity"] == "same":
            return "equal to", twin
        if entry["polarity"] == "inverted":
            return "complement of", twin
        fail(f"{entry['source']}: merged with unknown polarity '{entry['polarity']}'")
    fail(f"{entry['source']}: unknown fate '{fate}' in the free build")


def split_bit(name):
    # Register and index of a bit
    match = BIT_NAME.match(name)
    index = match.group("index")
    return match.group("register"), (int(index) if index is not None else None)


def instance_of(register):
    # Instance path, split at the last dot outside brackets
    depth = 0
    last = -1
    for position, character in enumerate(register):
        if character == "[":
            depth += 1
        elif character == "]":
            depth -= 1
        elif character == "." and depth == 0:
            last = position
    return register[:last] if last >= 0 else "(top)"


def ranges(indexes):
    # Runs of neighbouring indexes, highest first
    runs = []
    for index in sorted(indexes, reverse=True):
        if runs and runs[-1][1] == index + 1:
            runs[-1][1] = index
        else:
            runs.append([index, index])
    return runs


def natural_key(text):
    # Numbers in names sorted by value
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def bit_text(register, high, low):
    if high is None:
        return register
    if high == low:
        return f"{register}[{high}]"
    return f"{register}[{high}:{low}]"


def main():
    if len(sys.argv) != 3:
        fail("usage: kept_registers.py KEEP_RECORD FREE_RECORD")
    keep = read_record(sys.argv[1])
    free = read_record(sys.argv[2])

    # Pick the bits that the kept netlist holds and the free one drops or joins
    # A bit that the free build names no more is a reading of the source that differs, which is not judged.
    missing = [name for name, entry in keep.items() if entry["fate"] == "kept" and name not in free]
    if missing:
        fail(f"{len(missing)} kept bits are not in the free record, such as {missing[0]}")
    groups = defaultdict(list)
    for name, entry in keep.items():
        if entry["fate"] != "kept" or free[name]["fate"] == "kept":
            continue
        cause, twin = cause_of(free[name])
        register, index = split_bit(name)
        twin_register, twin_index = split_bit(twin) if twin else (None, None)
        offset = None if index is None or twin_index is None else twin_index - index
        groups[(instance_of(register), cause, register, twin_register, offset)].append(index)

    # List them by instance and cause
    count = sum(len(indexes) for indexes in groups.values())
    print(f"kept_registers: {count} register bits are kept only by the register policy")
    by_instance = defaultdict(list)
    for (instance, cause, register, twin_register, offset), indexes in groups.items():
        by_instance[instance].append((cause, register, twin_register, offset, indexes))
    for instance in sorted(by_instance, key=natural_key):
        entries = sorted(by_instance[instance], key=lambda entry: (entry[0], natural_key(entry[1])))
        bits = sum(len(entry[4]) for entry in entries)
        print(f"{instance}: {bits} bit{'' if bits == 1 else 's'}")
        for cause, register, twin_register, offset, indexes in entries:
            if indexes == [None]:
                runs = [[None, None]]
            else:
                runs = ranges(indexes)
            for high, low in runs:
                text = bit_text(register, high, low)
                if twin_register is None:
                    print(f"  {cause:<22} {text}")
                else:
                    twin_high = None if high is None or offset is None else high + offset
                    twin_low = None if low is None or offset is None else low + offset
                    print(f"  {cause:<22} {text} -> {bit_text(twin_register, twin_high, twin_low)}")


if __name__ == "__main__":
    main()
