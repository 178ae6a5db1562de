import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("design")
parser.add_argument("def_file")
parser.add_argument("gds_file")
parser.add_argument("--technology", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--allow_empty", default="", help="cells that have no layout, such as the fake macros")
args = parser.parse_args()

# DEF WITH THE PLATFORM'S LAYER MAP
# The technology file brings the layer map. The LEF files are given here by their full paths, so the vias
# do not depend on the folder that the DEF stands in. The reader takes a relative path from the DEF's
# folder, where a hardened block's LEF was not found: its cell then had no size, and every mirrored copy
# landed a block's height away from its place.
technology = db.Technology()
technology.load(args.technology)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.design)

# The cells read from LEF hold only their abstracts. They become ghost cells, which the GDS files then fill.
# Cells of a hardened block's GDS that are filled already are kept as they are.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
        cell.ghost_cell = True
gds_options = db.LoadLayoutOptions()
gds_options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
for path in args.gds:
    layout.read(path, gds_options)

# CHECKS
errors = 0
allowed = re.compile(args.allow_empty) if args.allow_empty else None
used = set(top.called_cells()) | {top.cell_index()}
for index in used:
    cell = layout.cell(index)
    if cell.is_empty() or cell.ghost_cell:
        if allowed and allowed.fullmatch(cell.name):
            print(f"stream: {cell.name} has no layout, left empty")
            cell.ghost_cell = False
        else:
            print(f"stream: ERROR {cell.name} has no layout")
            errors += 1
# Library cells that the design does not use go, with their children
for cell in [cell for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]:
    layout.prune_cell(cell.cell_index(), -1)

layout.write(args.gds_file)
print(f"stream: {args.gds_file} written, {len(used)} cells, {errors} errors")
sys.exit(1 if errors else 0)
