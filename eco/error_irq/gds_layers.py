#!/usr/bin/env python3
"""Layer by layer comparison of two GDS files, such as release 1.3's top and the ECO level's.

Run from the project's root with KLayout's Python module, as
  $PYTHON_EXE scripts/gds_layers.py [BASE ECO] [--output FILE]
By default the final GDS of qra_top and qra_top_error_irq are compared. For
each layer the table gives the kit's name where its layer map has one, the
shape count of the flattened top cell in both files, and the area of their
XOR. A layer differs where that XOR is not empty or a text differs.
"""

import argparse
import os
import sys
from pathlib import Path

import klayout.db as db

PROJECT = Path(__file__).resolve().parent.parent
BUILD = Path(os.environ.get("BUILD_ROOT", PROJECT / "build")).resolve()
LAYER_MAP = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.tech" / "klayout" / "tech" / "sg13g2.map"
DRAWING_TYPES = {"NET", "SPNET", "VIA", "ALL"}


class CompareError(Exception):
    pass


# Names from the layer map. A layer that the map lists only for pins, fill,
# obstructions or labels gets that use in parentheses.
def layer_names():
    entries = {}
    for line in LAYER_MAP.read_text().splitlines():
        fields = line.split()
        if len(fields) != 4 or line.startswith("#") or not fields[2].isdigit() or not fields[3].isdigit():
            continue
        name, uses, layer, datatype = fields
        entries.setdefault((int(layer), int(datatype)), []).append((name, uses))
    names = {}
    for key, found in entries.items():
        if found[0][0] == "NAME":
            names[key] = f"{found[0][1]} (NAME)"
            continue
        uses = {use for _, given in found for use in given.split(",")}
        names[key] = found[0][0] if uses & DRAWING_TYPES else f"{found[0][0]} ({found[0][1]})"
    return names


def read(path):
    if not path.is_file():
        raise CompareError(f"{path} is missing")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise CompareError(f"{path} cannot be read: {error}")
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].bbox().empty():
        raise CompareError(f"{path} has {len(tops)} top cells or an empty one")
    return layout, tops[0]


# Differences by cell, from the layout comparison: shapes on each layer and
# instances found in one file only.
class Differences:
    def __init__(self, base, eco, base_top, eco_top):
        self.shapes = {}
        self.texts = {}
        self.instances = {"a": {}, "b": {}}
        self.cells = set()
        self.cell = None
        self.layer = None
        diff = db.LayoutDiff()
        diff.on_begin_cell = self.begin_cell
        diff.on_begin_layer = self.begin_layer
        diff.on_cell_in_a_only = lambda cell: self.cells.add(cell.name)
        diff.on_cell_in_b_only = lambda cell: self.cells.add(cell.name)
        for side in ("a", "b"):
            for kind in ("polygon", "box", "path"):
                setattr(diff, f"on_{kind}_in_{side}_only", self.shape_handler(side))
            setattr(diff, f"on_text_in_{side}_only", self.text_handler(side))
            setattr(diff, f"on_instance_in_{side}_only", self.instance_handler(side))
        # The comparison reports no single shape or instance with Silent set.
        flags = (db.LayoutDiff.Verbose | db.LayoutDiff.BoxesAsPolygons | db.LayoutDiff.PathsAsPolygons |
                 db.LayoutDiff.FlattenArrayInsts | db.LayoutDiff.NoProperties)
        if base_top.name != eco_top.name:
            raise CompareError(f"the top cells differ in name, {base_top.name} and {eco_top.name}")
        if abs(base.dbu - eco.dbu) > 1e-9:
            raise CompareError(f"the database units differ, {base.dbu} and {eco.dbu} um")
        diff.compare(base_top, eco_top, flags)

    def begin_cell(self, cell_a, cell_b):
        self.cell = (cell_a or cell_b).name

    def begin_layer(self, info, index_a, index_b):
        self.layer = (info.layer, info.datatype)

    def shape_handler(self, side):
        def handle(shape, properties):
            self.cells.add(self.cell)
            self.shapes.setdefault((self.cell, self.layer, side), []).append(db.Polygon(shape))
        return handle

    def text_handler(self, side):
        def handle(text, properties):
            self.cells.add(self.cell)
            key = (self.cell, self.layer)
            self.texts[key] = self.texts.get(key, 0) + 1
        return handle

    # The instance lives only for the call, so its cell and placements are copied.
    def instance_handler(self, side):
        def handle(instance, properties):
            self.cells.add(self.cell)
            placements = [db.ICplxTrans(transformation) for transformation in instance.each_cplx_trans()]
            self.instances[side].setdefault(self.cell, []).append((instance.cell_index, placements))
        return handle


def changed_cells(layout, cells):
    """Cells that differ, with every cell that places one of them."""
    changed = set(cells)
    grown = True
    while grown:
        grown = False
        for cell in layout.each_cell():
            if cell.name in changed:
                continue
            if any(layout.cell(child).name in changed for child in cell.each_child_cell()):
                changed.add(cell.name)
                grown = True
    return changed


# Where the files can differ on a layer, in the frame of each changed cell:
# its own shapes found in one file only, the flattened instances found in one
# file only, and the same area of each changed cell that it places. Outside
# that area both flattened layers are the same.
class Masks:
    def __init__(self, sides, differences, changed):
        self.sides = sides
        self.differences = differences
        self.changed = changed
        self.children = {}
        for name in changed:
            cell = sides["a"][0].cell(name)
            if cell is None:
                continue
            self.children[name] = [(instance.cell.name, list(instance.cell_inst.each_cplx_trans()))
                                   for instance in cell.each_inst() if instance.cell.name in changed]
        self.known = {}

    def area(self, name, key):
        if (name, key) in self.known:
            return self.known[(name, key)]
        region = db.Region()
        if name in self.changed:
            for side, (layout, top) in self.sides.items():
                for polygon in self.differences.shapes.get((name, key, side), []):
                    region.insert(polygon)
                layer = layout.find_layer(*key)
                if layer is None:
                    continue
                for cell_index, transformations in self.differences.instances[side].get(name, []):
                    shapes = db.Region(layout.cell(cell_index).begin_shapes_rec(layer))
                    for transformation in transformations:
                        region += shapes.transformed(transformation)
            for child, transformations in self.children.get(name, []):
                inner = self.area(child, key)
                for transformation in transformations if not inner.is_empty() else []:
                    region += inner.transformed(transformation)
        self.known[(name, key)] = region
        return region


# The XOR is taken over the shapes that touch the area where the files can
# differ, and clipped to it.
def compare_layer(key, sides, masks, differences):
    counts = {}
    for side, (layout, top) in sides.items():
        layer = layout.find_layer(*key)
        counts[side] = 0
        if layer is not None:
            iterator = top.begin_shapes_rec(layer)
            counts[side] = db.Region(iterator).count() + db.Texts(iterator).count()

    # A layer that one file lacks differs by all that the other holds on it.
    present = [(layout, top, layout.find_layer(*key)) for layout, top in sides.values()]
    present = [(layout, top, layer) for layout, top, layer in present if layer is not None]
    if len(present) == 1:
        layout, top, layer = present[0]
        area = db.Region(top.begin_shapes_rec(layer)).merged().area() * layout.dbu ** 2
        return counts["a"], counts["b"], area, db.Texts(top.begin_shapes_rec(layer)).count()

    xor_area = 0.0
    area = masks.area(sides["a"][1].name, key)
    if not area.is_empty():
        search = db.Region([polygon.bbox() for polygon in area.merged().each()]).merged()
        local = {}
        for side, (layout, top) in sides.items():
            layer = layout.find_layer(*key)
            local[side] = db.Region()
            if layer is not None:
                local[side] = db.Region(db.RecursiveShapeIterator(layout, top, layer, search, True))
        xor = (local["a"] ^ local["b"]) & search
        xor_area = xor.area() * sides["a"][0].dbu ** 2
    texts = sum(count for (cell, layer), count in differences.texts.items() if layer == key)
    return counts["a"], counts["b"], xor_area, texts


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds", nargs="*", type=Path,
                        default=[BUILD / "qra_top" / "10_final.gds", BUILD / "qra_top_error_irq" / "10_final.gds"])
    parser.add_argument("--output", type=Path, help="file that receives the table as well")
    arguments = parser.parse_args()
    if len(arguments.gds) != 2:
        print("gds_layers: FAIL give two GDS files, the base and the ECO")
        return 1
    base_path, eco_path = arguments.gds

    try:
        names = layer_names()
        base, base_top = read(base_path)
        eco, eco_top = read(eco_path)
        differences = Differences(base, eco, base_top, eco_top)
        changed = changed_cells(base, differences.cells) | changed_cells(eco, differences.cells)
        sides = {"a": (base, base_top), "b": (eco, eco_top)}
        masks = Masks(sides, differences, changed)
        keys = sorted({(info.layer, info.datatype) for layout in (base, eco)
                       for info in (layout.get_info(index) for index in layout.layer_indexes())})
        rows = [(key, *compare_layer(key, sides, masks, differences)) for key in keys]
    except (CompareError, OSError, RuntimeError) as error:
        print(f"gds_layers: FAIL {error}")
        return 1

    lines = [f"base {base_path}", f"eco  {eco_path}", f"top cell {base_top.name}, flattened", ""]
    lines.append(f"{'layer':<8} {'name':<22} {'shapes base':>12} {'shapes eco':>12} {'XOR um2':>10} {'texts':>6}  differs")
    differing = []
    for (layer, datatype), count_base, count_eco, xor_area, texts in rows:
        name = names.get((layer, datatype), "-")
        differs = xor_area > 0 or texts > 0
        if differs:
            differing.append(name if name != "-" else f"{layer}/{datatype}")
        lines.append(f"{f'{layer}/{datatype}':<8} {name:<22} {count_base:>12,} {count_eco:>12,} {xor_area:>10.3f} "
                     f"{texts:>6}  {'yes' if differs else 'no'}")
    lines.append("")
    lines.append(f"{len(differing)} of {len(rows)} layers differ"
                 + (f": {', '.join(differing)}" if differing else ""))
    lines.append(f"cells that differ: {', '.join(sorted(changed)) if changed else 'none'}")
    table = "\n".join(lines) + "\n"
    print(table, end="")
    if arguments.output:
        arguments.output.write_text(table)
    return 0


if __name__ == "__main__":
    sys.exit(main())
