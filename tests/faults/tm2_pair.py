#!/usr/bin/env python3
"""Draws two wide TopMetal2 lines 4.5 um apart into the top cell of a GDS file, in place."""

import sys
from pathlib import Path

import klayout.db as db

# TopMetal2 drawing in the kit's layer map
TOP_METAL_2 = (134, 0)
WIDTH = 6.0
LENGTH = 100.0
GAP = 4.5


def main():
    if len(sys.argv) != 2:
        print("usage: tm2_pair.py GDS")
        return 2
    path = Path(sys.argv[1])
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cells()[0]
    layer = layout.layer(*TOP_METAL_2)

    # near the south-west corner, inside the outline
    box = top.dbbox()
    x = box.left + 20.0
    y = box.bottom + 20.0
    for offset in (0.0, WIDTH + GAP):
        top.shapes(layer).insert(db.DBox(x, y + offset, x + LENGTH, y + offset + WIDTH))
    layout.write(str(path))
    print(f"{path}: two {WIDTH} um TopMetal2 lines {GAP} um apart at ({x:.1f}, {y:.1f}) um in {top.name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
