#!/usr/bin/env python3
# Patched source of the ECO
"""Copy the RTL, bench and design.json into a folder, apply the ECO patches in order and point design.json at the copy."""

import json
import os
import shutil
import subprocess
import sys

root, folder = sys.argv[1:3]
patches = sys.argv[3:]
if not patches:
    sys.exit("eco source: no patch given")

# Copy the sources as they stand
print(f"eco source: copying rtl, tb and design.json into {folder}")
shutil.rmtree(folder, ignore_errors=True)
os.makedirs(folder)
for name in ("rtl", "tb"):
    shutil.copytree(os.path.join(root, name), os.path.join(folder, name))
shutil.copy(os.path.join(root, "design.json"), folder)

# Apply the patches, each of which must apply cleanly
for patch in patches:
    print(f"eco source: applying {os.path.relpath(patch, root)}")
    result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-d", folder, "-i", os.path.abspath(patch)],
                            capture_output=True, text=True)
    print(result.stdout, end="")
    if result.returncode != 0 or "FAILED" in result.stdout or "fuzz" in result.stdout.lower():
        print(result.stderr, end="")
        sys.exit(f"eco source: {patch} does not apply cleanly")

# Point design.json at the copy, relative to the project's root
prefix = os.path.relpath(folder, root)
if prefix.startswith(".."):
    sys.exit(f"eco source: {folder} lies outside the project")
with open(os.path.join(folder, "design.json")) as handle:
    design = json.load(handle)
copied = ("rtl/", "tb/")
design["files"] = [os.path.join(prefix, name) if name.startswith(copied) else name for name in design["files"]]
bench = design["bench"]
bench["files"] = [os.path.join(prefix, name) if name.startswith(copied) else name for name in bench["files"]]
bench["inc"] = [os.path.join(prefix, name) if name.startswith(copied) else name for name in bench.get("inc", [])]
with open(os.path.join(folder, "design.json"), "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
print(f"eco source: {len(design['files'])} RTL files and {len(bench['plusargs'])} bench runs in {prefix}")
