#!/usr/bin/env python3
"""Moves one pin of a DEF file east by a distance in um, in place."""

import re
import sys
from pathlib import Path


def main():
    if len(sys.argv) != 4:
        print("usage: move_pin.py DEF PIN MICRONS")
        return 2
    path = Path(sys.argv[1])
    text = path.read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    pins = re.search(r"^PINS \d+ ;$.*?^END PINS$", text, re.M | re.S)
    if pins is None:
        print(f"move_pin: no PINS section in {path}")
        return 1
    name = re.escape(sys.argv[2])
    pattern = re.compile(rf"^(\s*-\s+{name}\s+\+\s+NET\s[^;]*?\+\s+(?:FIXED|PLACED)\s+\(\s*)(-?\d+)", re.M)
    match = pattern.search(text, pins.start(), pins.end())
    if match is None:
        print(f"move_pin: no placed pin {sys.argv[2]} in {path}")
        return 1
    x = int(match.group(2)) + round(float(sys.argv[3]) * units)
    path.write_text(text[:match.start(2)] + str(x) + text[match.end(2):])
    print(f"{path}: pin {sys.argv[2]} moved {sys.argv[3]} um east")
    return 0


if __name__ == "__main__":
    sys.exit(main())
