#!/usr/bin/env python3
"""Writes a patched copy of the design's sources for an ECO level.

usage: eco_source.py OUT SDC_LINES PATCH...

OUT receives rtl/, tb/ and constraints/ of the repository with each patch
applied by patch -p1, the level's constraints (the top's followed by
SDC_LINES; none where SDC_LINES is "-", and the top's constraints serve),
and design.json with its RTL and bench paths pointing into OUT.
"""

import json
import os
import shutil
import subprocess
import sys

if len(sys.argv) < 3:
    sys.exit(__doc__)
out, sdc_lines, patches = sys.argv[1], sys.argv[2], sys.argv[3:]

if os.path.exists(out):
    shutil.rmtree(out)
os.makedirs(out)
for folder in ("rtl", "tb", "constraints"):
    shutil.copytree(folder, os.path.join(out, folder))
shutil.copy("design.json", os.path.join(out, "design.json"))

for patch in patches:
    with open(patch) as handle:
        result = subprocess.run(["patch", "-p1", "--no-backup-if-mismatch", "-d", out],
                                stdin=handle, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"eco_source: {patch} does not apply:\n{result.stdout}{result.stderr}")

# the level's constraints
level_sdc = None
if sdc_lines != "-":
    level_sdc = os.path.join(out, "constraints", "qra_top_eco.sdc")
    with open(level_sdc, "w") as handle:
        for name in (os.path.join(out, "constraints", "qra_top.sdc"), sdc_lines):
            with open(name) as part:
                handle.write(part.read())

design_file = os.path.join(out, "design.json")
with open(design_file) as handle:
    design = json.load(handle)


def moved(path):
    return os.path.join(out, path) if path.split("/")[0] in ("rtl", "tb") else path


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
if level_sdc:
    design["flow"]["sdc"] = [level_sdc]
with open(design_file, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
print(f"eco_source: {len(patches)} patches applied in {out}")
