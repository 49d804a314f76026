#!/usr/bin/env python3
# Patched source of the ECO
"""Copy the RTL, bench and design description into a folder, apply the ECO patches in order and point the
copied design description at the copy.

Usage: eco_source.py [--design FILE] [--copy FOLDER ...] -- ROOT FOLDER PATCH...
The design description defaults to design.json, and the copied folders to rtl and tb. The copy of the
design description is FOLDER/design.json.
"""

import argparse
import json
import os
import shutil
import subprocess
import sys

parser = argparse.ArgumentParser(description="Patched source of the ECO")
parser.add_argument("root")
parser.add_argument("folder")
parser.add_argument("--design", default="design.json")
parser.add_argument("--copy", nargs="+", default=["rtl", "tb"])
parser.add_argument("patches", nargs="*")
args = parser.parse_args()
root, folder, patches = args.root, args.folder, args.patches
if not patches:
    sys.exit("eco source: no patch given")

# Copy the sources as they stand
print(f"eco source: copying {', '.join(args.copy)} and {args.design} into {folder}")
shutil.rmtree(folder, ignore_errors=True)
os.makedirs(folder)
for name in args.copy:
    shutil.copytree(os.path.join(root, name), os.path.join(folder, name))
shutil.copy(os.path.join(root, args.design), os.path.join(folder, "design.json"))

# Apply the patches, each of which must apply cleanly
for patch in patches:
    print(f"eco source: applying {os.path.relpath(patch, root)}")
    result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-d", folder, "-i", os.path.abspath(patch)],
                            capture_output=True, text=True)
    print(result.stdout, end="")
    if result.returncode != 0 or "FAILED" in result.stdout or "fuzz" in result.stdout.lower():
        print(result.stderr, end="")
        sys.exit(f"eco source: {patch} does not apply cleanly")

# Point the design description at the copy, relative to the project's root
prefix = os.path.relpath(folder, root)
if prefix.startswith(".."):
    sys.exit(f"eco source: {folder} lies outside the project")
with open(os.path.join(folder, "design.json")) as handle:
    design = json.load(handle)
copied = tuple(name.rstrip("/") + "/" for name in args.copy)


def moved(names):
    return [os.path.join(prefix, name) if name.startswith(copied) else name for name in names]


design["files"] = moved(design["files"])
bench = design["bench"]
bench["files"] = moved(bench["files"])
bench["inc"] = moved(bench.get("inc", []))
with open(os.path.join(folder, "design.json"), "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
print(f"eco source: {len(design['files'])} RTL files and {len(bench['plusargs'])} bench runs in {prefix}")
