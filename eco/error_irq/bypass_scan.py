#!/usr/bin/env python3
"""Takes a spare flop off its scan path in a DEF file, in place: the path bypasses it and its SCD goes back to a tie."""

import re
import sys

from def_nets import Design, escape


def main():
    if len(sys.argv) != 3:
        print("usage: bypass_scan.py DEF FLOP")
        return 2
    design = Design(sys.argv[1])
    flop = escape(sys.argv[2])
    cluster = re.match(r"spare_(\d+)_", sys.argv[2])
    tie_net = design.net_of(f"spare_{cluster.group(1)}_tielo0", "L_LO") if cluster else None
    if tie_net is None:
        print(f"bypass_scan: {sys.argv[2]} is no spare flop with a tie cell")
        return 1

    scan_in = design.net_of(flop, "SCD")
    output = design.net_of(flop, "Q")
    net, following = design.scan_load(output) if output is not None else (None, None)
    if scan_in is None or following is None:
        print(f"bypass_scan: {sys.argv[2]} is not on a scan path in {sys.argv[1]}")
        return 1

    # the next scan input takes the flop's own
    net.connections.remove((following, "SCD"))
    scan_in.connections.append((following, "SCD"))
    scan_in.connections.remove((flop, "SCD"))
    tie_net.connections.append((flop, "SCD"))
    design.save()
    print(f"{sys.argv[1]}: {following} now takes its SCD from {scan_in.name}, and {sys.argv[2]}/SCD is on {tie_net.name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
