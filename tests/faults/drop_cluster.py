#!/usr/bin/env python3
"""Removes one spare cluster, its cells and their connections, from a DEF file, in place."""

import sys

from def_nets import Design


def main():
    if len(sys.argv) != 3:
        print("usage: drop_cluster.py DEF INDEX")
        return 2
    design = Design(sys.argv[1])
    prefix = f"spare_{int(sys.argv[2])}_"
    cells = [name for name in design.component_names() if name.startswith(prefix)]
    if not cells:
        print(f"drop_cluster: no cell named {prefix}* in {sys.argv[1]}")
        return 1
    design.remove_components(cells)
    design.save()
    print(f"{sys.argv[1]}: {len(cells)} cells of spare_{sys.argv[2]} removed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
