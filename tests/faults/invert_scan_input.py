#!/usr/bin/env python3
"""Turns the input buffer of one scan_in port into an inverter, in place."""

import re
import sys
from pathlib import Path


def main():
    if len(sys.argv) != 3:
        print("usage: invert_scan_input.py NETLIST BIT")
        return 2
    path = Path(sys.argv[1])
    port = re.escape(f"scan_in[{sys.argv[2]}]")
    text = path.read_text()
    pattern = re.compile(rf"\bsg13g2_buf_(\d+)(\s+\S+\s*\(\s*\.A\(\s*{port}\s*\),\s*)\.X\(")
    match = pattern.search(text)
    if match is None:
        print(f"invert_scan_input: no buffer on {sys.argv[2]} in {path}")
        return 1
    text = text[:match.start()] + f"sg13g2_inv_{match.group(1)}{match.group(2)}.Y(" + text[match.end():]
    path.write_text(text)
    print(f"{path}: the buffer on scan_in[{sys.argv[2]}] is now sg13g2_inv_{match.group(1)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
