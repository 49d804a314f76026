#!/usr/bin/env python3
# Digest of a layout for rebuild checks
"""Print the SHA-256 of a DEF as it stands, or of a GDS with the time stamps of its library and cells set to zero."""

import hashlib
import struct
import sys

# Record types whose data starts with two time stamps of six 2-byte fields
STAMPED = {0x0102: "BGNLIB", 0x0502: "BGNSTR"}


def gds_digest(path):
    digest = hashlib.sha256()
    stamps = 0
    with open(path, "rb") as handle:
        data = handle.read()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            sys.exit(f"layout digest: {path} ends inside a record header at byte {offset}")
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            sys.exit(f"layout digest: {path} has a bad record length {length} at byte {offset}")
        record = data[offset:offset + length]
        if kind in STAMPED:
            if length != 28:
                sys.exit(f"layout digest: {STAMPED[kind]} of length {length} at byte {offset}")
            record = record[:4] + bytes(24)
            stamps += 1
        digest.update(record)
        offset += length
        if kind == 0x0400:
            break
    else:
        sys.exit(f"layout digest: {path} has no ENDLIB record")
    return digest.hexdigest(), stamps


for path in sys.argv[1:]:
    if path.endswith(".gds"):
        value, stamps = gds_digest(path)
        print(f"{value}  {path}  ({stamps} time stamps zeroed)")
    else:
        with open(path, "rb") as handle:
            print(f"{hashlib.sha256(handle.read()).hexdigest()}  {path}")
