#!/usr/bin/env python3
"""Splits the power of a sign-off power check by kind of cell and by unit."""

import argparse
import json
import math
import re
import sys
from pathlib import Path

TILE_CELL = "qra_tile"
SRAM_CELL = re.compile(r"^RM_IHPSG13_")
STANDARD_CELL = re.compile(r"^sg13g2_")
CLOCK_GATE_CELL = re.compile(r"^sg13g2_s?lgcp_")

KINDS = ["clock tree", "clock gates", "registers", "logic", "SRAMs", "tiles"]
FIGURES = ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
           "macro_power_mw", "workload_ns"]

# The timer's groups and the sums of this split may differ by rounding only.
TOLERANCE_MW = 0.01

# units listed alone from this share of the total
UNIT_SHARE = 0.005


class SplitError(Exception):
    pass


def read_figures(folder):
    path = folder / "report.json"
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise SplitError(f"{path}: {error}")
    figures = report.get("figures")
    if not isinstance(figures, dict):
        raise SplitError(f"{path}: no figures")
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise SplitError(f"{path}: no {', '.join(missing)}; did the power check run?")
    return figures


def read_groups(folder):
    path = folder / "power" / "clocks.log"
    groups = {}
    finished = False
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise SplitError(f"{path}: {error}")
    for number, line in enumerate(lines, 1):
        if line == "SCRIPT FINISHED":
            finished = True
        if not line.startswith("GROUP "):
            continue
        fields = line.split(" ", 2)
        if len(fields) != 3 or fields[1] not in ("clock", "sequential") or not fields[2]:
            raise SplitError(f"{path}:{number}: cannot read '{line}'")
        # An instance that drives a clock is in the clock network, as in the timer.
        if groups.get(fields[2]) != "clock":
            groups[fields[2]] = fields[1]
    if not finished:
        raise SplitError(f"{path}: the timer's grouping did not finish")
    return groups


def read_instances(folder):
    path = folder / "power" / "instances.tsv"
    instances = []
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise SplitError(f"{path}: {error}")
    header = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    if not lines or lines[0] != header:
        raise SplitError(f"{path}:1: not the header of an instance table")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6 or not fields[0] or not fields[1]:
            raise SplitError(f"{path}:{number}: cannot read '{line}'")
        try:
            total_w = float(fields[5])
            parts = [float(value) for value in fields[2:5]]
        except ValueError:
            raise SplitError(f"{path}:{number}: cannot read '{line}'")
        if not all(math.isfinite(value) for value in parts + [total_w]):
            raise SplitError(f"{path}:{number}: cannot read '{line}'")
        if abs(sum(parts) - total_w) > 1e-6 * abs(total_w) + 1e-15:
            raise SplitError(f"{path}:{number}: the parts do not add up to the total")
        instances.append((fields[0], fields[1], total_w * 1000.0))
    if not instances:
        raise SplitError(f"{path}: no instances")
    return instances


def kind_of(name, cell, groups):
    if cell == TILE_CELL:
        return "tiles"
    if SRAM_CELL.match(cell):
        return "SRAMs"
    if not STANDARD_CELL.match(cell):
        raise SplitError(f"{name}: cell {cell} is neither a standard cell nor a known macro")
    group = groups.get(name)
    if group == "clock":
        return "clock gates" if CLOCK_GATE_CELL.match(cell) else "clock tree"
    if group == "sequential":
        return "registers"
    return "logic"


# A hierarchical name gives its unit; cells that the layout added at the
# level itself are grouped by what they do.
def unit_of(name, kind):
    if "." in name:
        return name.split(".", 1)[0]
    if name.startswith("spare_"):
        return "spare cells"
    if kind in ("clock tree", "clock gates"):
        return "clock tree"
    return "level"


def table(rows, total):
    width = max(len(row[0]) for row in rows)
    for label, value in rows:
        share = 100.0 * value / total if total > 0 else 0.0
        print(f"  {label:<{width}}  {value:10.3f} mW  {share:5.1f}%")


def split(folder, count):
    figures = read_figures(folder)
    groups = read_groups(folder)
    instances = read_instances(folder)

    kinds = dict.fromkeys(KINDS, 0.0)
    units = {}
    classified = []
    for name, cell, power in instances:
        kind = kind_of(name, cell, groups)
        kinds[kind] += power
        unit = "tiles" if kind == "tiles" else unit_of(name, kind)
        units[unit] = units.get(unit, 0.0) + power
        classified.append((power, name, cell, kind))

    # The tiles count at the configured power of their macro, which the
    # instance table does not hold, so they take what the total leaves.
    listed = sum(kinds.values())
    total = figures["power_mw"]
    tile_count = sum(1 for _, _, _, kind in classified if kind == "tiles")
    if tile_count and kinds["tiles"] == 0.0 and total - listed > TOLERANCE_MW:
        kinds["tiles"] = total - listed
        units["tiles"] = kinds["tiles"]
        listed = total
    checks = [
        ("total", listed, total),
        ("clock network", kinds["clock tree"] + kinds["clock gates"], figures["clock_power_mw"]),
        ("registers", kinds["registers"], figures["sequential_power_mw"]),
        ("logic", kinds["logic"], figures["combinational_power_mw"]),
        ("macros", kinds["SRAMs"] + kinds["tiles"], figures["macro_power_mw"]),
    ]
    for label, ours, timer in checks:
        if abs(ours - timer) > TOLERANCE_MW:
            raise SplitError(f"{label}: {ours:.3f} mW in the instances, {timer:.3f} mW in the report")

    print(f"power of {folder}: {total:.3f} mW over {figures['workload_ns']:g} ns")
    print("by kind")
    table([(kind, kinds[kind]) for kind in KINDS], total)
    if tile_count and kinds["tiles"] == 0.0:
        print(f"  {tile_count} tiles at no power: the run had no figure for them")
    elif tile_count:
        print(f"  {tile_count} tiles at {kinds['tiles'] / tile_count:.3f} mW each")
    print(f"  clock network share {100.0 * (kinds['clock tree'] + kinds['clock gates']) / total:.1f}%")
    print("by unit")
    rows = sorted(units.items(), key=lambda item: -item[1])
    shown = [row for row in rows if row[1] >= UNIT_SHARE * total]
    others = rows[len(shown):]
    if others:
        shown.append((f"{len(others)} other units", sum(value for _, value in others)))
    table(shown, total)
    print(f"top {count} instances")
    classified.sort(reverse=True)
    width = max(len(name) for _, name, _, _ in classified[:count])
    for power, name, cell, kind in classified[:count]:
        print(f"  {name:<{width}}  {cell:<32}  {kind:<11}  {power:8.4f} mW")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path, help="the --out folder of a run with the power check")
    parser.add_argument("--figure", help="print only this figure of the report")
    parser.add_argument("--top", type=int, default=15, help="instances listed by power")
    arguments = parser.parse_args()
    try:
        if arguments.figure:
            figures = read_figures(arguments.folder)
            if not isinstance(figures.get(arguments.figure), (int, float)):
                raise SplitError(f"{arguments.folder}: no figure {arguments.figure}")
            print(figures[arguments.figure])
        else:
            split(arguments.folder, arguments.top)
    except SplitError as error:
        sys.exit(f"power_split: FAIL {error}")


if __name__ == "__main__":
    main()
