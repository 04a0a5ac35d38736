#!/usr/bin/env python3
"""Scales the capacitance and resistance of chosen nets in SPEF files, in place."""

import argparse
import re
import sys
from pathlib import Path


def scale_value(line, factor):
    fields = line.split()
    fields[-1] = f"{float(fields[-1]) * factor:.6g}"
    return " ".join(fields)


def scale(path, nets, pins, capacitance, resistance):
    names = {}
    blocks = []
    section = None
    for line in path.read_text().splitlines():
        if line.startswith("*NAME_MAP"):
            section = "names"
        elif line.startswith("*D_NET"):
            section = "net"
            blocks.append([line])
            continue
        if section == "names" and re.match(r"^\*\d+ ", line):
            key, name = line.split(" ", 1)
            names[key] = name.replace("\\", "")
        if section == "net":
            blocks[-1].append(line)
        else:
            blocks.append(line)

    def unmapped(token):
        instance, _, pin = token.partition(":")
        return names.get(instance, instance) + (":" + pin if pin else "")

    chosen = 0
    output = []
    for block in blocks:
        if isinstance(block, str):
            output.append(block)
            continue
        net = unmapped(block[0].split()[1])
        connections = [unmapped(line.split()[1]) for line in block if line.startswith(("*I ", "*P "))]
        selected = (nets and re.fullmatch(nets, net)) or (pins and any(re.fullmatch(pins, pin) for pin in connections))
        if not selected:
            output.extend(block)
            continue
        chosen += 1
        part = None
        for line in block:
            if line.startswith("*D_NET"):
                line = scale_value(line, capacitance)
            elif line.startswith(("*CAP", "*RES", "*CONN", "*END")):
                part = line.split()[0]
            elif part == "*CAP" and line.strip():
                line = scale_value(line, capacitance)
            elif part == "*RES" and line.strip():
                line = scale_value(line, resistance)
            output.append(line)
    path.write_text("\n".join(output) + "\n")
    return chosen


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spef", nargs="+", type=Path)
    parser.add_argument("--nets", help="regular expression on net names")
    parser.add_argument("--pins", help="regular expression on the pins of a net, as INSTANCE:PIN or a port")
    parser.add_argument("--capacitance", type=float, default=1.0)
    parser.add_argument("--resistance", type=float, default=1.0)
    arguments = parser.parse_args()

    # Files that a run has not written are passed over, but one must exist.
    found = [path for path in arguments.spef if path.exists()]
    if not found:
        print("scale_spef: none of the files exists")
        return 1
    for path in found:
        chosen = scale(path, arguments.nets, arguments.pins, arguments.capacitance, arguments.resistance)
        print(f"{path}: {chosen} nets scaled")
        if chosen == 0:
            return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
