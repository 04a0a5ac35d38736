#!/usr/bin/env python3
"""Fill shapes into a level's GDS, and the cost of fill in capacitance and slack.

  fill_cost.py gds FOLDER BASE.gds TOP [CELL=DEF ...]
                                          fill of FOLDER/filled.def into FOLDER/filled.gds,
                                          and of each DEF into the placed CELL
  fill_cost.py density FOLDER             densities from the kit's deck logs
  fill_cost.py compare FOLDER             capacitance and slack, bare against filled; fails
                                          when a setup endpoint is below zero with fill
"""

import re
import statistics
import sys
from pathlib import Path

FILL_DATATYPE = 22
LAYERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
          "TopMetal1": 126, "TopMetal2": 134}


def fail(message):
    print(f"fill_cost: {message}", file=sys.stderr)
    sys.exit(1)


def read_fills(def_file):
    units = None
    fills = []
    inside = False
    rect = re.compile(r"- LAYER (\S+) RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
    with open(def_file) as lines:
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("FILLS "):
                inside = True
            elif line.startswith("END FILLS"):
                break
            elif inside:
                match = rect.search(line)
                if match:
                    fills.append((match.group(1), *map(int, match.group(2, 3, 4, 5))))
    if units is None or not fills:
        fail(f"{def_file} holds no fill")
    return units, fills


def insert_fills(layout, cell, def_file):
    import klayout.db as db

    units, fills = read_fills(def_file)
    scale = units * layout.dbu
    for name, x1, y1, x2, y2 in fills:
        if name not in LAYERS:
            fail(f"fill on unknown layer {name}")
        layer = layout.layer(LAYERS[name], FILL_DATATYPE)
        cell.shapes(layer).insert(db.Box(*(round(value / scale) for value in (x1, y1, x2, y2))))
    print(f"fill_cost: {len(fills)} fill shapes into {cell.name}")


def write_gds(folder, base_gds, top, placed):
    import klayout.db as db

    layout = db.Layout()
    layout.read(str(base_gds))
    for name, def_file in [(top, folder / "filled.def")] + placed:
        cell = layout.cell(name)
        if cell is None:
            fail(f"{base_gds} holds no cell {name}")
        insert_fills(layout, cell, def_file)
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(str(folder / "filled.gds"), options)


# The deck logs "NAME Density % = VALUE%" for every layer it measures.
def read_densities(log):
    pattern = re.compile(r"(\w+)\s+Density % =\s+([\d.]+)%")
    densities = {}
    for line in log.read_text().splitlines():
        match = pattern.search(line)
        if match:
            densities[match.group(1)] = float(match.group(2))
    if not densities:
        fail(f"{log} holds no density table")
    return densities


def density(folder):
    bare = read_densities(folder / "bare_density.log")
    filled = read_densities(folder / "filled_density.log")
    print(f"{'layer':10s} {'bare %':>8s} {'filled %':>9s}")
    for layer in bare:
        print(f"{layer:10s} {bare[layer]:8.2f} {filled.get(layer, float('nan')):9.2f}")
    for name in ("bare", "filled"):
        text = (folder / f"{name}_density.lyrdb").read_text()
        rules = sorted(set(re.findall(r"<category>'?([\w.]+)'?</category>", text)))
        print(f"{name} violations: {', '.join(rules) if rules else 'none'}")


def net_capacitance(spef):
    pattern = re.compile(r"^\*D_NET (\S+) (\S+)")
    names = {}
    totals = {}
    with open(spef) as lines:
        in_map = False
        for line in lines:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*"):
                if line.startswith("*PORTS") or line.startswith("*D_NET"):
                    in_map = False
                else:
                    key, _, value = line.strip().partition(" ")
                    names[key] = value
            match = pattern.match(line)
            if match:
                totals[names.get(match.group(1), match.group(1))] = float(match.group(2))
    if not totals:
        fail(f"{spef} holds no nets")
    return totals


def read_slacks(path):
    slacks = {}
    for line in path.read_text().splitlines():
        endpoint, slack = line.rsplit(" ", 1)
        slacks[endpoint] = float(slack)
    return slacks


def compare(folder):
    bare = net_capacitance(folder / "bare.spef")
    filled = net_capacitance(folder / "filled.spef")
    if bare.keys() != filled.keys():
        fail("the two extractions hold different nets")
    ratios = [filled[net] / bare[net] for net in bare if bare[net] > 0]
    grown = sum(1 for ratio in ratios if ratio > 1.0005)
    print(f"nets {len(bare)}, of which {grown} gained capacitance with fill")
    print(f"total capacitance {sum(bare.values()):.3f} pF bare, {sum(filled.values()):.3f} pF filled "
          f"(+{100 * (sum(filled.values()) / sum(bare.values()) - 1):.1f}%)")
    print(f"per net: median +{100 * (statistics.median(ratios) - 1):.1f}%, "
          f"90th percentile +{100 * (statistics.quantiles(ratios, n=10)[-1] - 1):.1f}%, "
          f"largest +{100 * (max(ratios) - 1):.1f}%")
    if grown == 0:
        fail("the extraction does not see the fill")

    failed = []
    for corner, side in (("slow", "max"), ("fast", "min")):
        before = read_slacks(folder / f"bare_{corner}_{side}.txt")
        after = read_slacks(folder / f"filled_{corner}_{side}.txt")
        common = [endpoint for endpoint in before if endpoint in after]
        changes = sorted((after[endpoint] - before[endpoint], endpoint) for endpoint in common)
        loss, lost = changes[0]
        print(f"\n{side} at {corner}: worst {min(before.values()):.3f} ns bare, "
              f"{min(after.values()):.3f} ns filled, over {len(common)} endpoints")
        print(f"  change: median {statistics.median(change for change, _ in changes):+.3f} ns, "
              f"largest loss {loss:+.3f} ns at {lost} ({before[lost]:.3f} -> {after[lost]:.3f} ns)")

        # Latches that borrow time read zero before and after, and are left out.
        ranked = sorted((endpoint for endpoint in common
                         if before[endpoint] != 0.0 or after[endpoint] != 0.0),
                        key=lambda endpoint: before[endpoint])
        for endpoint in ranked[:5]:
            print(f"  {endpoint}: {before[endpoint]:.3f} -> {after[endpoint]:.3f} ns")
        if side == "max":
            short = sorted((after[endpoint], endpoint) for endpoint in after if after[endpoint] < 0.0)
            if short:
                failed.append(f"{len(short)} setup endpoints below zero with fill, worst {short[0][0]:.3f} ns "
                              f"at {short[0][1]}")

    if failed:
        fail("; ".join(failed))
    print("\nfill tolerance: no setup endpoint below zero with fill")


def main():
    if len(sys.argv) < 3:
        fail(__doc__)
    command, folder = sys.argv[1], Path(sys.argv[2])
    if command == "gds" and len(sys.argv) >= 5:
        placed = [tuple(argument.split("=", 1)) for argument in sys.argv[5:]]
        write_gds(folder, Path(sys.argv[3]), sys.argv[4], [(name, Path(path)) for name, path in placed])
    elif command == "density":
        density(folder)
    elif command == "compare":
        compare(folder)
    else:
        fail(__doc__)


if __name__ == "__main__":
    main()
