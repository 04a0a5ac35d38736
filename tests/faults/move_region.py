#!/usr/bin/env python3
"""Moves one placement region of a DEF file east by a distance in um, in place; its cells stay."""

import re
import sys
from pathlib import Path


def main():
    if len(sys.argv) != 4:
        print("usage: move_region.py DEF REGION MICRONS")
        return 2
    path = Path(sys.argv[1])
    text = path.read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    shift = round(float(sys.argv[3]) * units)
    pattern = re.compile(rf"^(\s*-\s+{re.escape(sys.argv[2])}\s+)((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+)", re.M)
    match = pattern.search(text)
    if match is None:
        print(f"move_region: no region {sys.argv[2]} in {path}")
        return 1
    points = re.sub(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", lambda point: f"( {int(point.group(1)) + shift} {point.group(2)} )",
                    match.group(2))
    path.write_text(text[:match.start(2)] + points + text[match.end(2):])
    print(f"{path}: region {sys.argv[2]} moved {sys.argv[3]} um east")
    return 0


if __name__ == "__main__":
    sys.exit(main())
