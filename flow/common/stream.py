# ============================================================================
# stream.py
# Routed DEF to GDS, merged with the cells' layouts
# ============================================================================

# Usage: python3 stream.py OUT.gds DEF LYT --lef F... --gds F... [--empty REGEX]
# Every cell the DEF places must come with a layout from one of the GDS
# files, except those whose names match --empty.

import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("out")
parser.add_argument("def_file")
parser.add_argument("lyt")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--empty", default="")
parser.add_argument("--top", default="")
args = parser.parse_args()

# Layer map and units of the kit
technology = db.Technology()
technology.load(os.path.abspath(args.lyt))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.abspath(path) for path in args.lef]
lefdef.read_lef_with_def = False

# Cell layouts
cell_layouts = []
for path in args.gds:
    layout = db.Layout()
    layout.read(path)
    cell_layouts.append(layout)
lefdef.macro_layouts = cell_layouts
lefdef.macro_resolution_mode = 2

# Placed and routed design
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()

# Cells left without a layout
known = set()
for cell_layout in cell_layouts:
    known.update(cell.name for cell in cell_layout.each_cell())
empty = re.compile(args.empty) if args.empty else None
missing = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.name in known or cell.is_proxy() and cell.name.split("$")[0] in known:
        continue
    if cell.bbox().empty() or cell.is_ghost_cell():
        if empty and empty.fullmatch(cell.name):
            print(f"stream: {cell.name} has no layout, as allowed")
            continue
        missing.append(cell.name)
if missing:
    print(f"stream: no layout for {len(missing)} cells: {' '.join(sorted(missing)[:20])}")
    sys.exit(1)

if args.top:
    top.name = args.top
layout.write(args.out)
print(f"stream: wrote {args.out}, top cell {top.name}, {len(list(top.each_child_cell()))} child cells")
