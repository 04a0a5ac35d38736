#!/usr/bin/env python3
"""Moves the cells that drive one instance pin of a DEF file east by a distance in um, in place.

Every other cell on the pin's net is taken as its driver, so the pin should
be on a net of two.
"""

import re
import sys
from pathlib import Path

from def_nets import Design, escape


def main():
    if len(sys.argv) != 5:
        print("usage: move_driver.py DEF INSTANCE PIN MICRONS")
        return 2
    design = Design(sys.argv[1])
    instance = escape(sys.argv[2])
    net = design.net_of(instance, sys.argv[3])
    drivers = [] if net is None else [name for name, pin in net.connections if name not in (instance, "PIN")]
    if not drivers:
        print(f"move_driver: nothing drives {sys.argv[2]}/{sys.argv[3]} in {sys.argv[1]}")
        return 1
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", design.text).group(1))
    shift = round(float(sys.argv[4]) * units)
    for name in drivers:
        pattern = re.compile(rf"^(\s*-\s+{re.escape(name)}\s+\S+.*?\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*)(-?\d+)", re.M | re.S)
        for position, statement in enumerate(design.components):
            match = pattern.match(statement)
            if match:
                design.components[position] = statement[:match.start(2)] + str(int(match.group(2)) + shift) + \
                    statement[match.end(2):]
                break
        else:
            print(f"move_driver: {name} is not placed in {sys.argv[1]}")
            return 1
    design.save()
    print(f"{sys.argv[1]}: {', '.join(drivers)} moved {sys.argv[4]} um east")
    return 0


if __name__ == "__main__":
    sys.exit(main())
