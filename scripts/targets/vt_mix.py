#!/usr/bin/env python3
# ============================================================================
# vt_mix.py
# Vt mix of one partition's standard cells
# ============================================================================

import argparse
import sys

# The scripts run from the source tree, which keeps no compiled files.
sys.dont_write_bytecode = True
import layout

SLVT_LIMIT = 35.0
RVT_FLOOR = 30.0

parser = argparse.ArgumentParser(description="Share of each Vt among a partition's standard cells")
parser.add_argument("layout", help="placed or routed DEF, or a Verilog netlist")
parser.add_argument("--top", help="module to count in a netlist; default: the one that no other instantiates")
parser.add_argument("--level", help="name printed for the level; default: the design's")
arguments = parser.parse_args()

# Cells by master
if arguments.layout.endswith(".def"):
    design = layout.read_def(arguments.layout)
    name = design.design
    masters = {}
    for component in design.components:
        masters[component.master] = masters.get(component.master, 0) + 1
else:
    modules = layout.read_netlist(arguments.layout)
    used = {cell for cells in modules.values() for cell in cells}
    roots = [module for module in modules if module not in used]
    name = arguments.top or (roots[0] if len(roots) == 1 else "")
    if name not in modules:
        layout.fail(f"name the module to count with --top, one of {', '.join(sorted(modules))}")
    masters = layout.flatten(modules, name)

# Several levels share a design name, wlx_top among them
if arguments.level:
    name = arguments.level

# Count by Vt
counts = {"R": 0, "L": 0, "SL": 0}
physical = 0
others = {}
for master, count in masters.items():
    match = layout.STANDARD_CELL.search(master)
    if not match:
        others[master] = others.get(master, 0) + count
    elif layout.PHYSICAL_ONLY.match(master):
        physical += count
    else:
        counts[match.group(1)] += count
total = sum(counts.values())
if total == 0:
    layout.fail(f"{arguments.layout}: no standard cells to count")

# Report
print(f"{name}: {total} standard cells counted, {physical} tap, filler and decap cells left out")
if others:
    print("left out as macros or blocks: " + ", ".join(f"{count} {master}" for master, count in sorted(others.items())))
for vt, label in (("R", "RVT"), ("L", "LVT"), ("SL", "SLVT")):
    print(f"      {label:<5} {counts[vt]:>7}  {100.0 * counts[vt] / total:5.1f}%")

slvt = 100.0 * counts["SL"] / total
rvt = 100.0 * counts["R"] / total
failures = 0
for passed, text in ((slvt <= SLVT_LIMIT, f"SLVT {slvt:.1f}% of cells, at most {SLVT_LIMIT:.0f}%"),
                     (rvt >= RVT_FLOOR, f"RVT  {rvt:.1f}% of cells, at least {RVT_FLOOR:.0f}%")):
    print(f"{'PASS' if passed else 'FAIL'}  {name} {text}")
    failures += not passed
sys.exit(1 if failures else 0)
