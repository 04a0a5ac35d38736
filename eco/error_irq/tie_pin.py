#!/usr/bin/env python3
"""Puts one input pin of a spare cell back on a tie net of its cluster in a DEF file, in place."""

import re
import sys

from def_nets import Design, escape


def main():
    if len(sys.argv) != 4:
        print("usage: tie_pin.py DEF INSTANCE PIN")
        return 2
    design = Design(sys.argv[1])
    instance = escape(sys.argv[2])
    pin = sys.argv[3]
    cluster = re.match(r"spare_(\d+)_", sys.argv[2])
    if cluster is None:
        print(f"tie_pin: {sys.argv[2]} is no spare cell")
        return 1

    # RESET_B goes high, every other input low
    tie, output = ("tiehi0", "L_HI") if pin == "RESET_B" else ("tielo0", "L_LO")
    tie = f"spare_{cluster.group(1)}_{tie}"
    tie_net = design.net_of(tie, output)
    if tie_net is None:
        print(f"tie_pin: {tie} drives no net in {sys.argv[1]}")
        return 1
    net = design.net_of(instance, pin)
    if net is None:
        print(f"tie_pin: {sys.argv[2]}/{pin} is on no net in {sys.argv[1]}")
        return 1
    net.connections.remove((instance, pin))
    tie_net.connections.append((instance, pin))
    design.save()
    print(f"{sys.argv[1]}: {sys.argv[2]}/{pin} moved from {net.name} to {tie_net.name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
