# GDS of a stage: the DEF with the cells' own layouts in place of their LEF views.
# Run as: klayout -zz -r flow/stages/gds.py, with LYT, LEFS, CELL_GDS, DEF and GDS set.
import os
import sys

import pya

technology = pya.Technology()
technology.load(os.environ["LYT"])
options = technology.load_layout_options

# the technology file names its LEF files relative to the DEF; give them whole
config = options.lefdef_config
config.lef_files = os.environ["LEFS"].split()
config.read_lef_with_def = False

# a layer map file named by the technology lies beside it
if config.map_file and not os.path.isabs(config.map_file):
    config.map_file = os.path.join(os.path.dirname(os.environ["LYT"]), config.map_file)

# cell layouts stand in for the macros that the LEF files describe
cells = pya.Layout()
for path in os.environ["CELL_GDS"].split():
    cells.read(path)
config.macro_layouts = [cells]
config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(os.environ["DEF"], options)

top = layout.top_cells()
if len(top) != 1:
    sys.exit(f"gds: expected one top cell, found {len(top)}")

# a cell whose layout was not found would be written empty
empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and cell.name != top[0].name]
if empty:
    sys.exit(f"gds: {len(empty)} cells have no layout, such as {empty[0]}")

layout.write(os.environ["GDS"])
print(f"gds: wrote {os.environ['GDS']} with top cell {top[0].name}")
