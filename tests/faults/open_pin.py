#!/usr/bin/env python3
"""Disconnects one instance pin from its net in a DEF file, in place."""

import sys

from def_nets import Design, escape


def main():
    if len(sys.argv) != 4:
        print("usage: open_pin.py DEF INSTANCE PIN")
        return 2
    design = Design(sys.argv[1])
    instance = escape(sys.argv[2])
    pin = sys.argv[3]
    net = design.net_of(instance, pin)
    if net is None:
        print(f"open_pin: {sys.argv[2]}/{pin} is on no net in {sys.argv[1]}")
        return 1
    net.connections.remove((instance, pin))
    design.save()
    print(f"{sys.argv[1]}: {sys.argv[2]}/{pin} taken off {net.name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
