#!/usr/bin/env python3
"""Adds a delay to the output arcs of one pin in a Liberty view, in place."""

import argparse
import re
import sys
from pathlib import Path


def shift(text, delay):
    return re.sub(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?", lambda number: f"{float(number.group(0)) + delay:.5f}", text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("liberty", type=Path)
    parser.add_argument("pin")
    parser.add_argument("delay", type=float, help="ns added to cell_rise and cell_fall")
    arguments = parser.parse_args()

    lines = arguments.liberty.read_text().splitlines()
    start = next((index for index, line in enumerate(lines)
                  if re.match(rf'\s*pin\s*\(\s*"?{re.escape(arguments.pin)}"?\s*\)', line)), None)
    if start is None:
        print(f"shift_arcs: no pin {arguments.pin} in {arguments.liberty}")
        return 1

    # Braces are counted to stay inside the pin's group. Only the rows of
    # values are shifted, not the indices of a table.
    depth = 0
    in_delay = False
    in_values = False
    changed = 0
    for index in range(start, len(lines)):
        line = lines[index]
        if re.match(r"\s*cell_(rise|fall)\s*\(", line):
            in_delay = True
        if in_delay and re.match(r"\s*values\s*\(", line):
            in_values = True
        if in_values:
            lines[index] = re.sub(r'"[^"]*"', lambda text: shift(text.group(0), arguments.delay), line)
            changed += 1
            in_values = not line.rstrip().endswith(";")
        depth += line.count("{") - line.count("}")
        if in_delay and "}" in line:
            in_delay = False
        if depth <= 0 and index > start:
            break
    if changed == 0:
        print(f"shift_arcs: pin {arguments.pin} has no delay table")
        return 1
    arguments.liberty.write_text("\n".join(lines) + "\n")
    print(f"{arguments.liberty}: {changed} rows of {arguments.pin} later by {arguments.delay} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
