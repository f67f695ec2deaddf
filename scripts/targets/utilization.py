#!/usr/bin/env python3
# ============================================================================
# utilization.py
# Lane tile utilization against its sizing target
# ============================================================================

import argparse
import sys

# The scripts run from the source tree, which keeps no compiled files.
sys.dont_write_bytecode = True
import layout

TARGET = 60.0
GRID_UNIT = 8.64

parser = argparse.ArgumentParser(description="Standard-cell area of the tile against its core")
parser.add_argument("layout", help="the tile's placed or routed DEF")
parser.add_argument("--lef", action="append", default=[], help="further LEF files for the cells' sizes")
parser.add_argument("--level", help="name printed for the level; default: the design's")
arguments = parser.parse_args()

design = layout.read_def(arguments.layout)
sites, macros = layout.read_lefs(layout.CELL_LEFS + arguments.lef)
if not design.rows:
    layout.fail(f"{arguments.layout} has no rows")

# Core from the rows
core_area = 0.0
row_xs, row_ys = [], []
for site_name, x, y, columns, count in design.rows:
    site = sites.get(site_name)
    if site is None:
        layout.fail(f"site {site_name} is in no LEF")
    core_area += columns * site.width * count * site.height
    row_xs += [x, x + round(columns * site.width * design.units)]
    row_ys += [y, y + round(count * site.height * design.units)]
core_width = (max(row_xs) - min(row_xs)) / design.units
core_height = core_area / core_width

# Cell area, fill left out
cell_area = 0.0
fill = 0
for component in design.components:
    macro = macros.get(component.master)
    if macro is None:
        layout.fail(f"{component.master} of {component.name} is in no LEF")
    if macro.kind.startswith("CORE SPACER"):
        fill += 1
        continue
    cell_area += macro.width * macro.height
percent = 100.0 * cell_area / core_area
name = arguments.level or design.design

# The tile's height is fixed by the SRAM slot and its width is a whole number
# of grid units, so 60% is met when the core width that would hold these
# cells at exactly 60% lies less than one grid unit from the tile's own.
exact_width = cell_area / (TARGET / 100.0 * core_height)
off_grid = (exact_width - core_width) / GRID_UNIT
low = TARGET * (core_width - GRID_UNIT) / core_width
high = TARGET * (core_width + GRID_UNIT) / core_width
passed = abs(off_grid) < 1.0

print(f"{name}: {len(design.components) - fill} cells of {cell_area:.1f} um2 "
      f"in a core of {core_width:.2f} x {core_height:.2f} um ({core_area:.1f} um2), {fill} filler and decap cells left out")
print(f"      60% needs a core {exact_width:.2f} um wide, {off_grid:+.2f} grid units from this one")
print(f"{'PASS' if passed else 'FAIL'}  {name} utilization {percent:.1f}%, "
      f"target {TARGET:.0f}% within one grid unit of width ({low:.1f}% to {high:.1f}%)")
sys.exit(0 if passed else 1)
