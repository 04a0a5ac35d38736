#!/usr/bin/env python3
"""Ties off the reset of the flop that drives a net in a netlist, in place."""

import re
import sys
from pathlib import Path


def main():
    if len(sys.argv) != 3:
        print("usage: drop_reset.py NETLIST NET")
        return 2
    path = Path(sys.argv[1])
    net = re.escape(sys.argv[2])
    text = path.read_text()

    # An instance is taken up to its semicolon, one pin a line or not.
    pattern = re.compile(rf"(\bsg13g2_\w*dfr\w*\s+\S+\s*\((?:(?!;).)*?\.Q\(\s*{net}\s*\)(?:(?!;).)*?\.RESET_B\()([^)]*)(\))", re.S)
    match = pattern.search(text)
    if match is None:
        print(f"drop_reset: no flop with a reset drives {sys.argv[2]} in {path}")
        return 1
    text = text[:match.start(2)] + "1'b1" + text[match.end(2):]
    path.write_text(text)
    name = match.group(1).split()[1]
    print(f"{path}: reset of {name} tied off (was {match.group(2).strip()})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
