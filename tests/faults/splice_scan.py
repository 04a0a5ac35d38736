#!/usr/bin/env python3
"""Moves a flop on the scan path of a DEF file to just behind another flop, closing its old place, in place."""

import sys

from def_nets import Design, escape


def main():
    if len(sys.argv) != 4:
        print("usage: splice_scan.py DEF AFTER FLOP")
        return 2
    design = Design(sys.argv[1])
    after = escape(sys.argv[2])
    flop = escape(sys.argv[3])

    # out of its place, or off its tie cell
    scan_in = design.net_of(flop, "SCD")
    if scan_in is None:
        print(f"splice_scan: {sys.argv[3]} has no SCD net")
        return 1
    scan_in.connections.remove((flop, "SCD"))
    output = design.net_of(flop, "Q")
    if output is not None:
        net, following = design.scan_load(output)
        if following is not None:
            net.connections.remove((following, "SCD"))
            scan_in.connections.append((following, "SCD"))

    # behind the other flop
    behind = design.net_of(after, "Q")
    net, target = design.scan_load(behind) if behind is not None else (None, None)
    if target is None:
        print(f"splice_scan: the Q of {sys.argv[2]} drives no SCD pin")
        return 1
    net.connections.remove((target, "SCD"))
    net.connections.append((flop, "SCD"))
    if output is None:
        output = design.add_net(f"{flop}_splice", [(flop, "Q")])
    output.connections.append((target, "SCD"))
    design.save()
    print(f"{sys.argv[1]}: {sys.argv[3]} moved on the scan path between {sys.argv[2]} and {target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
