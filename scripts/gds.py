import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="GDS of a routed DEF with the cells' own layouts")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file with the LEF/DEF layer map")
parser.add_argument("--lef", action="append", required=True)
parser.add_argument("--gds", action="append", required=True, help="layouts of the cells")
parser.add_argument("--allow-empty", default="^$", help="cells that may have no layout of their own")
parser.add_argument("--top", required=True)
parser.add_argument("--output", required=True)
args = parser.parse_args()

# layouts of the cells
cell_layouts = []
for path in args.gds:
    layout = db.Layout()
    layout.read(path)
    cell_layouts.append(layout)

# The reader finds LEF files from the DEF's folder, so every LEF is given with its full path.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in args.lef]
config.read_lef_with_def = False
config.macro_layouts = cell_layouts
options.lefdef_config = config

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"no cell {args.top} in {args.def_file}")

# every cell but the allowed ones must have a layout
allowed = re.compile(args.allow_empty)
empty = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and not allowed.search(cell.name):
        empty.append(cell.name)
if empty:
    sys.exit(f"cells without a layout: {', '.join(sorted(empty)[:10])}")

layout.write(args.output)
print(f"wrote {args.output}: {len(list(top.called_cells()))} cells under {args.top}")
