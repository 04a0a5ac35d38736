#!/usr/bin/env python3
"""Moves one instance pin onto the net of another pin, in DEF files and Verilog netlists, in place.

An instance is given as a pattern (fnmatch) on its name without escapes,
and the first instance that matches is taken. Files that a run has not
written are passed over, but one must exist.
"""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

from def_nets import Design


def plain(name):
    return name.replace("\\", "")


def move_def(path, instance, pin, target, target_pin):
    design = Design(path)
    names = design.component_names()
    moved = next((name for name in names if fnmatch.fnmatchcase(plain(name), instance)), None)
    anchor = next((name for name in names if fnmatch.fnmatchcase(plain(name), target)), None)
    if moved is None or anchor is None:
        raise ValueError(f"no instance {instance if moved is None else target}")
    source = design.net_of(moved, pin)
    destination = design.net_of(anchor, target_pin)
    if source is None or destination is None:
        raise ValueError(f"{plain(moved if source is None else anchor)}/{pin if source is None else target_pin} is on no net")
    source.connections.remove((moved, pin))
    destination.connections.append((moved, pin))
    design.save()
    return plain(moved), source.name, destination.name


# An instance statement of a netlist: cell, name, connections
STATEMENT = re.compile(r"^\s*([\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.M | re.S)


def connection(pin):
    return re.compile(rf"\.{pin}\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def move_verilog(path, instance, pin, target, target_pin):
    text = path.read_text()
    statements = [match for match in STATEMENT.finditer(text) if match.group(1) != "module"]
    moved = next((match for match in statements if fnmatch.fnmatchcase(plain(match.group(2)), instance)), None)
    anchor = next((match for match in statements if fnmatch.fnmatchcase(plain(match.group(2)), target)), None)
    if moved is None or anchor is None:
        raise ValueError(f"no instance {instance if moved is None else target}")
    destination = connection(target_pin).search(anchor.group(3))
    source = connection(pin).search(moved.group(3))
    if source is None or destination is None:
        raise ValueError(f"{plain(moved.group(2) if source is None else anchor.group(2))}/"
                         f"{pin if source is None else target_pin} is on no net")
    start = moved.start(3) + source.start(1)
    end = moved.start(3) + source.end(1)
    path.write_text(text[:start] + destination.group(1) + text[end:])
    return plain(moved.group(2)), source.group(1).strip(), destination.group(1).strip()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("files", nargs="+", type=Path)
    parser.add_argument("--pin", required=True, metavar="INSTANCE/PIN", help="the pin to move")
    parser.add_argument("--to", required=True, metavar="INSTANCE/PIN", help="a pin on the net it goes to")
    arguments = parser.parse_args()
    instance, _, pin = arguments.pin.rpartition("/")
    target, _, target_pin = arguments.to.rpartition("/")

    found = [path for path in arguments.files if path.exists()]
    if not found:
        print("move_to_net: none of the files exists")
        return 1
    for path in found:
        move = move_def if path.suffix == ".def" else move_verilog
        try:
            name, source, destination = move(path, instance, pin, target, target_pin)
        except ValueError as error:
            print(f"move_to_net: {path}: {error}")
            return 1
        print(f"{path}: {name}/{pin} moved from {source} to {destination}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
