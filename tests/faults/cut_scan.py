#!/usr/bin/env python3
"""Ties the scan input of the first scan flop of a netlist low, which cuts its chain, in place."""

import re
import sys
from pathlib import Path


def main():
    paths = [Path(argument) for argument in sys.argv[1:] if Path(argument).exists()]
    if not paths:
        print("usage: cut_scan.py NETLIST... (one must exist)")
        return 2
    for path in paths:
        text = path.read_text()
        match = re.search(r"\.SCD\(([^()]*(?:\([^()]*\))?[^()]*)\)", text)
        if match is None:
            print(f"cut_scan: no scan flop in {path}")
            return 1
        path.write_text(text[:match.start(1)] + "1'b0" + text[match.end(1):])
        print(f"{path}: SCD of the first scan flop tied low (was {match.group(1).strip()})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
