#!/usr/bin/env python3
"""Sites of the spare clusters over a placed level.

usage: spare_sites.py IN.json OUT.txt

IN holds the rows, the blocked boxes, the placed cells' centres, the size of
a cluster in sites and rows, and the distance limit. OUT lists one cluster a
line as its lower-left site, row and centre, so that every cell centre lies
within the limit of a cluster centre, or names the cells that no legal site
reaches.
"""

import json
import math
import sys

import numpy as np

source, target = sys.argv[1:3]
with open(source) as handle:
    spec = json.load(handle)

site = spec["site_width"]
row_height = spec["row_height"]
rows = spec["rows"]
x_origin = min(row["x0"] for row in rows)
y_origin = min(row["y"] for row in rows)
columns = int(round((max(row["x1"] for row in rows) - x_origin) / site))
row_count = int(round((max(row["y"] for row in rows) - y_origin) / row_height)) + 1
limit = spec["limit"]
width_sites = spec["cluster_sites"]
height_rows = spec["cluster_rows"]
gap_sites = spec["gap_sites"]

# free sites
free = np.zeros((row_count, columns), dtype=bool)
for row in rows:
    index = int(round((row["y"] - y_origin) / row_height))
    if abs(row["y"] - (y_origin + index * row_height)) > 1e-3:
        sys.exit(f"spare_sites: the row at {row['y']} is off the row pitch")
    first = int(round((row["x0"] - x_origin) / site))
    last = int(round((row["x1"] - x_origin) / site))
    free[index, first:last] = True
for x0, y0, x1, y1 in spec["blocked"]:
    c0 = max(0, int(math.floor((x0 - x_origin) / site)))
    c1 = min(columns, int(math.ceil((x1 - x_origin) / site)))
    r0 = max(0, int(math.floor((y0 - y_origin) / row_height + 1e-6)))
    r1 = min(row_count, int(math.ceil((y1 - y_origin) / row_height - 1e-6)))
    if c0 < c1 and r0 < r1:
        free[r0:r1, c0:c1] = False


def legal_map(free):
    """True where a cluster's lower-left corner may stand."""
    table = np.zeros((row_count + 1, columns + 1), dtype=np.int32)
    table[1:, 1:] = np.cumsum(np.cumsum(~free, axis=0), axis=1)
    w, h = width_sites, height_rows
    blocked = (table[h:, w:] - table[:-h, w:] - table[h:, :-w] + table[:-h, :-w])
    legal = np.zeros((row_count, columns), dtype=bool)
    legal[:row_count - h + 1, :columns - w + 1] = blocked == 0
    return legal


legal = legal_map(free)

# The tree, the repairs and the stitch later put cells where none stands
# yet, such as repeaters along the die's edges, so the free rows are
# covered too, sampled on a grid.
step_columns = max(1, int(round(spec["area_step"] / site)))
step_rows = max(1, int(round(spec["area_step"] / row_height)))
area_rows, area_columns = np.nonzero(free[::step_rows, ::step_columns])
area = np.column_stack([x_origin + (area_columns * step_columns + 0.5) * site,
                        y_origin + (area_rows * step_rows + 0.5) * row_height])
cell_count = len(spec["cells"])
cells = np.vstack([np.array(spec["cells"], dtype=float).reshape(-1, 2), area])
print(f"spare_sites: {len(spec['cells'])} cells and {len(area)} points of free rows to cover")
covered = np.zeros(len(cells), dtype=bool)
half_width = width_sites * site / 2
half_height = height_rows * row_height / 2


def nearest_site(point):
    """Lower-left site and row of the legal cluster whose centre is nearest."""
    rows_index, columns_index = np.nonzero(legal)
    if len(rows_index) == 0:
        return None
    centre_x = x_origin + columns_index * site + half_width
    centre_y = y_origin + rows_index * row_height + half_height
    distance = np.hypot(centre_x - point[0], centre_y - point[1])
    best = int(np.argmin(distance))
    return int(rows_index[best]), int(columns_index[best]), float(centre_x[best]), float(centre_y[best])


def reach(centre):
    return np.hypot(cells[:, 0] - centre[0], cells[:, 1] - centre[1]) <= limit


clusters = []
unreached = []
pockets = 0
directions = [(math.cos(angle), math.sin(angle)) for angle in np.linspace(0, 2 * math.pi, 16, endpoint=False)]
while not covered.all():
    # the lowest uncovered cell of the westmost column of uncovered cells
    waiting = np.nonzero(~covered)[0]
    order = np.lexsort((cells[waiting, 1], np.floor(cells[waiting, 0] / limit)))
    first = waiting[order[0]]
    point = cells[first]
    near = waiting[np.hypot(cells[waiting, 0] - point[0], cells[waiting, 1] - point[1]) <= limit]
    candidates = [tuple(point), tuple(cells[near].mean(axis=0))]
    for radius in (0.35 * limit, 0.7 * limit):
        candidates += [(point[0] + radius * dx, point[1] + radius * dy) for dx, dy in directions]
    best = None
    for candidate in candidates:
        place = nearest_site(candidate)
        if place is None:
            continue
        centre = place[2:]
        if math.hypot(centre[0] - point[0], centre[1] - point[1]) > limit:
            continue
        count = int((reach(centre) & ~covered).sum())
        if best is None or count > best[0]:
            best = (count, place)
    if best is None:
        # A sample of a free pocket that no cluster fits near is let go; a
        # cell out of reach stops the stage.
        if first < cell_count:
            unreached.append([float(point[0]), float(point[1])])
        else:
            pockets += 1
        covered[first] = True
        continue
    row, column, centre_x, centre_y = best[1]
    clusters.append({"row": row, "column": column, "x": centre_x, "y": centre_y})
    covered |= reach((centre_x, centre_y))
    free[max(0, row - 1):row + height_rows + 1,
         max(0, column - gap_sites):column + width_sites + gap_sites] = False
    legal = legal_map(free)

# clusters that others make unnecessary
reached = np.array([reach((cluster["x"], cluster["y"])) for cluster in clusters])
keep = np.ones(len(clusters), dtype=bool)
for index in np.argsort(reached.sum(axis=1)):
    keep[index] = False
    if not (reached[keep].any(axis=0) | ~reached.any(axis=0)).all():
        keep[index] = True
clusters = [cluster for cluster, kept in zip(clusters, keep) if kept]

with open(target, "w") as handle:
    for cluster in clusters:
        handle.write(f"cluster {cluster['row']} {cluster['column']} {cluster['x']:.3f} {cluster['y']:.3f}\n")
    for x, y in unreached:
        handle.write(f"unreached {x:.3f} {y:.3f}\n")
print(f"spare_sites: {len(clusters)} clusters, {int((~keep).sum())} dropped as unnecessary, "
      f"{len(unreached)} cells and {pockets} samples of free rows out of reach")
