# Stream a routed DEF to GDS with the kit's cell layouts merged in
#
# Run from the project's root as:
#   klayout -b -r scripts/stream_gds.py -rd design_def=DEF -rd out_gds=GDS \
#     -rd top=NAME -rd lefs="TECH.lef CELLS.lef" -rd cell_gds="CELLS.gds"
# The layer map and reader options are the kit's own (sg13g2.lyt).

import os
import sys

import pya

KIT = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech")
PIN_DATATYPE = 2
DRAWING_DATATYPE = 0
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
          "TopMetal1": 126, "TopMetal2": 134}


def fail(message):
    print(f"stream_gds: {message}", file=sys.stderr)
    sys.exit(1)


def given(name):
    if name not in globals():
        fail(f"-rd {name}=... is missing")
    return globals()[name]


top = given("top")
technology = pya.Technology()
technology.load(os.path.join(KIT, "sg13g2.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.abspath(path) for path in given("lefs").split()]
lefdef.map_file = os.path.join(KIT, lefdef.map_file)
lefdef.read_lef_with_def = False

layout = pya.Layout()
layout.read(given("design_def"), options)
design = layout.cell(top)
if design is None:
    fail(f"the DEF holds no cell {top}")

# The reader draws each library cell from its LEF. Those cells are emptied
# and take the kit's layouts instead. Vias stay as the reader made them.
library_cells = set()
for cell in layout.each_cell():
    if cell.cell_index() != design.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
        library_cells.add(cell.name)
for path in given("cell_gds").split():
    layout.read(path)
empty = sorted(name for name in library_cells if layout.cell(name).is_empty())
if empty:
    fail(f"no layout for {len(empty)} cells, such as {', '.join(empty[:5])}")

# Pin shapes are copied to the drawing datatype of their metal, which the
# design rule and extraction decks read.
for number in METALS.values():
    pins = layout.find_layer(number, PIN_DATATYPE)
    if pins is None:
        continue
    drawing = layout.layer(number, DRAWING_DATATYPE)
    design.shapes(drawing).insert(pya.Region(design.shapes(pins)))

# Only the design's top cell and what it places are written, without a
# time stamp, so that the same layout streams to the same file.
streamed = pya.Layout()
streamed.dbu = layout.dbu
streamed.create_cell(top).copy_tree(design)
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
streamed.write(given("out_gds"), save_options)
print(f"stream_gds: {given('out_gds')} with {len(library_cells)} library cells")
