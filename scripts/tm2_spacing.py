#!/usr/bin/env python3
"""Spacing of wide TopMetal2 lines (the kit's rule TM2.bR) on GDS files.

Run from the project's root with KLayout's Python module, as
  $PYTHON_EXE scripts/tm2_spacing.py [GDS ...]
By default the final GDS of the tile and of TOP_LEVEL (qra_top by
default) are read. A TopMetal2 line wider than 5 um that runs beside
another TopMetal2 shape for more than 50 um must keep 5 um from it. The layer
is looked up in the kit's layer map.
"""

import argparse
import os
import sys
from pathlib import Path

import klayout.db as db

PROJECT = Path(__file__).resolve().parent.parent
BUILD = Path(os.environ.get("BUILD_ROOT", PROJECT / "build")).resolve()
TOP_LEVEL = os.environ.get("TOP_LEVEL", "qra_top")
LAYER_MAP = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.tech" / "klayout" / "tech" / "sg13g2.map"
WIDTH = 5.0
SPACE = 5.0
RUN = 50.0


# The drawing layer of a metal is its line for nets in the kit's map.
def drawing_layer(name):
    for line in LAYER_MAP.read_text().splitlines():
        fields = line.split()
        if len(fields) >= 4 and fields[0] == name and "NET" in fields[1].split(","):
            return int(fields[2]), int(fields[3])
    raise ValueError(f"{name} is not in {LAYER_MAP}")


def check(path, top_metal, metal1):
    layout = db.Layout()
    layout.read(str(path))
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{path} has {len(tops)} top cells")
    top = tops[0]
    if top.bbox().empty() or layout.find_layer(*metal1) is None:
        raise ValueError(f"{path} holds no Metal1, so it cannot be a layout of ours")

    index = layout.find_layer(*top_metal)
    if index is None:
        return top.name, 0, []
    shapes = db.Region(top.begin_shapes_rec(index))
    count = shapes.count()
    shapes.merge()
    unit = layout.dbu

    # Wide parts survive shrinking by half the width and growing back.
    half = int(round(WIDTH / 2 / unit))
    wide = shapes.sized(-half).sized(half)
    wide_edges = wide.edges()
    close = shapes.space_check(int(round(SPACE / unit)), False, db.Metrics.Euclidian, None,
                               int(round(RUN / unit)) + 1, None)
    faults = []
    for pair in close.each():
        if any(not (db.Edges([edge]) & wide_edges).is_empty() for edge in (pair.first, pair.second)):
            center = pair.bbox().center()
            faults.append((center.x * unit, center.y * unit, pair.distance() * unit))
    return top.name, count, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds", nargs="*", type=Path,
                        default=[BUILD / "qra_tile" / "10_final.gds", BUILD / TOP_LEVEL / "10_final.gds"])
    arguments = parser.parse_args()

    try:
        top_metal = drawing_layer("TopMetal2")
        metal1 = drawing_layer("Metal1")
    except (OSError, ValueError) as error:
        print(f"tm2_spacing: FAIL {error}")
        return 1
    print(f"TopMetal2 is {top_metal[0]}/{top_metal[1]} in {LAYER_MAP.name}")

    failures = []
    counts = []
    for path in arguments.gds:
        if not path.exists():
            failures.append(f"{path} is missing")
            continue
        try:
            name, count, faults = check(path, top_metal, metal1)
        except (RuntimeError, ValueError) as error:
            failures.append(str(error))
            continue
        print(f"{name} ({path}): {count} TopMetal2 shapes, {len(faults)} pairs closer than {SPACE} um")
        for x, y, distance in faults[:5]:
            print(f"  {distance:.3f} um apart near ({x:.2f}, {y:.2f}) um")
        counts.append(f"{count} TopMetal2 shapes in {name}")
        if faults:
            failures.append(f"{len(faults)} TopMetal2 spacings under {SPACE} um in {name}")
    if failures:
        print(f"tm2_spacing: FAIL {'; '.join(failures)}")
        return 1
    print(f"tm2_spacing: PASS {', '.join(counts)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
