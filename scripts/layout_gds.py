# Layout stream-out
#
# Usage: python3 scripts/layout_gds.py OUT.gds DEF MAP LEF... -- GDS...
# The DEF's wires and vias are drawn through the layer map; every cell and macro takes its drawn
# layout from the GDS files, and the step fails where one is left as an empty abstract.

import os
import re
import sys

import klayout.db as db


def fail(message):
    print(f"Error: {message}")
    sys.exit(1)


# Read arguments
if "--" not in sys.argv or len(sys.argv) < 6:
    fail("usage: layout_gds.py OUT.gds DEF MAP LEF... -- GDS...")
split = sys.argv.index("--")
out_gds, def_file, map_file = sys.argv[1:4]
lef_files = sys.argv[4:split]
gds_files = sys.argv[split + 1:]
if not lef_files or not gds_files:
    fail("no LEF or no GDS files given")
for path in [def_file, map_file] + lef_files + gds_files:
    if not os.path.isfile(path):
        fail(f"{path} does not exist")

# The reader takes LEF paths from the DEF's folder, so they are made absolute
lef_files = [os.path.abspath(path) for path in lef_files]

# Read the die from the DEF
with open(def_file) as handle:
    header = handle.read(200000)
units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", header, re.M)
die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", header, re.M)
if not units or not die:
    fail(f"{def_file} has no UNITS or DIEAREA line")

# Load the drawn cells
# A hardened block's stream holds the same cells again, so a cell read once is kept as it is.
library = db.Layout()
library_options = db.LoadLayoutOptions()
library_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
for gds in gds_files:
    print(f"Reading {gds}")
    library.read(gds, library_options)
drawn = {cell.name for cell in library.each_cell()}

# Read the routed design
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = map_file
config.lef_files = lef_files
config.read_lef_with_def = False
config.produce_cell_outlines = False
config.macro_resolution_mode = 2
config.macro_layouts = [library]
layout = db.Layout()
print(f"Reading {def_file}")
layout.read(def_file, options)

# Check every placed cell has its drawn layout
top_cells = list(layout.top_cells())
if len(top_cells) != 1:
    fail(f"expected one top cell, found {len(top_cells)}")
top = top_cells[0]
used = {layout.cell(index).name for index in top.called_cells()}
missing = sorted(name for name in used if layout.cell(name).is_empty() and name not in drawn)
if missing:
    fail(f"{len(missing)} cells have no drawn layout, such as {', '.join(missing[:5])}")

# Check the layout stays on the die
# A block placed from a LEF that was not read comes out mirrored about the wrong corner.
scale = layout.dbu * int(units.group(1))
die_box = db.Box(*[round(int(value) * scale) for value in die.groups()])
if not die_box.contains(top.bbox().p1) or not die_box.contains(top.bbox().p2):
    fail(f"the layout {top.bbox()} reaches outside the die {die_box}")

# Write the stream
layout.write(out_gds)
print(f"Wrote {out_gds}: top cell {top.name}, {len(used)} cells used, {layout.layers()} layers")
