#!/usr/bin/env python3
# ============================================================================
# channels.py
# Channels around the tiles of the top partition
# ============================================================================

import argparse
import sys

# The scripts run from the source tree, which keeps no compiled files.
sys.dont_write_bytecode = True
import layout

LIMIT = 12.0

parser = argparse.ArgumentParser(description="Width of the channels between tiles and their neighbours")
parser.add_argument("layout", help="the top's placed or routed DEF")
parser.add_argument("--lef", action="append", default=[], help="LEF of the tile and the SRAMs")
parser.add_argument("--tile", default="wlx_tile", help="master name of the tile")
arguments = parser.parse_args()

design = layout.read_def(arguments.layout)
sites, macros = layout.read_lefs(layout.CELL_LEFS + arguments.lef)
units = design.units

# Tiles, other macros and the top's own cells
tiles, blocks, cells = [], [], []
for component in design.components:
    macro = macros.get(component.master)
    if macro is None:
        layout.fail(f"{component.master} of {component.name} is in no LEF")
    if not component.placed:
        layout.fail(f"{component.name} is not placed")
    entry = (component.name, layout.box(component, macro, units), component.master)
    if component.master == arguments.tile:
        tiles.append(entry)
    elif macro.kind.startswith("BLOCK"):
        blocks.append(entry)
    else:
        cells.append(entry)
if not tiles:
    layout.fail(f"no {arguments.tile} in {arguments.layout}")

# Outline edges, each with the side of the die that it bounds
outline = []
points = design.die
for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
    if x0 == x1:
        low, high = sorted((y0, y1))
        die_west = layout.inside(points, x0 - 1, (low + high) / 2)
        outline.append(("outline", (x0, low, x0, high), "east" if die_west else "west"))
    else:
        low, high = sorted((x0, x1))
        die_south = layout.inside(points, (low + high) / 2, y0 - 1)
        outline.append(("outline", (low, y0, high, y0), "north" if die_south else "south"))


def facing(tile_box, side):
    """Nearest tile, macro or outline edge beyond one side, the gap, and the strip along the whole side"""
    x0, y0, x1, y1 = tile_box
    found = None
    objects = [(name, other, "tile") for name, other, _ in tiles] + \
              [(name, other, "macro") for name, other, _ in blocks] + \
              [(name, edge, "outline") for name, edge, bound in outline if bound == side]
    for name, (a0, b0, a1, b1), kind in objects:
        if (a0, b0, a1, b1) == tile_box:
            continue
        if side in ("east", "west"):
            span = (max(y0, b0), min(y1, b1))
            gap = a0 - x1 if side == "east" else x0 - a1
        else:
            span = (max(x0, a0), min(x1, a1))
            gap = b0 - y1 if side == "north" else y0 - b1
        if span[0] >= span[1] or gap < 0:
            continue
        if found is None or gap < found[1]:
            found = (name, gap, kind, span)
    if found is None:
        return None
    name, gap, kind, _ = found
    strip = {"east": (x1, y0, x1 + gap, y1), "west": (x0 - gap, y0, x0, y1),
             "north": (x0, y1, x1, y1 + gap), "south": (x0, y0 - gap, x1, y0)}[side]
    return name, gap / units, kind, strip


def logic_in(strip):
    """Cells other than repeaters, taps, fill and decap that reach into a strip"""
    a0, b0, a1, b1 = strip
    found = 0
    for _, (x0, y0, x1, y1), master in cells:
        if x0 < a1 and x1 > a0 and y0 < b1 and y1 > b0 and \
                not layout.REPEATER.match(master) and not layout.PHYSICAL_ONLY.match(master):
            found += 1
    return found


# The top is a grid of slots, each one tile and one grid unit of channel to
# its north and east, from the outline's southwest corner. A gap is a
# channel when it ends at another tile, or when it stays inside the tile's
# own slot. Gaps that run on into another slot open onto the hub or an
# unused slot.
GRID = 8.64
die_x = min(x for x, _ in design.die)
die_y = min(y for _, y in design.die)
tile_width = max(box[2] - box[0] for _, box, _ in tiles) / units
tile_height = max(box[3] - box[1] for _, box, _ in tiles) / units
slot_width = round((tile_width + GRID) * units)
slot_height = round((tile_height + GRID) * units)
channels = {"tile": [], "macro": [], "outline": []}
faults = []
for name, tile_box, _ in sorted(tiles):
    column = (tile_box[0] - die_x) // slot_width
    row = (tile_box[1] - die_y) // slot_height
    slot = (die_x + column * slot_width, die_y + row * slot_height,
            die_x + (column + 1) * slot_width, die_y + (row + 1) * slot_height)
    if tile_box[2] > slot[2] or tile_box[3] > slot[3]:
        faults.append(f"{name} crosses the edge of slot ({column},{row})")
    for side in ("north", "east", "south", "west"):
        result = facing(tile_box, side)
        if result is None:
            continue
        other, gap, kind, strip = result
        room = tile_width if side in ("east", "west") else tile_height
        in_slot = strip[0] >= slot[0] and strip[1] >= slot[1] and strip[2] <= slot[2] and strip[3] <= slot[3]
        logic = logic_in(strip)
        if gap == 0:
            use = "abutted"
        elif (kind == "tile" and gap < room) or in_slot:
            use = "channel" + (f", {logic} logic cells" if logic else "")
            channels[kind].append((gap, name, side, other))
        elif logic:
            use = f"beyond slot ({column},{row}), {logic} logic cells"
        else:
            use = f"beyond slot ({column},{row}), no logic"
        print(f"      {name:<22} {side:<5} {gap:8.2f} um to {other} ({use})")

# Narrowest and widest of each kind
failures = 0
for kind, label in (("tile", "between tiles"), ("macro", "tile to macro"), ("outline", "tile to outline")):
    found = channels[kind]
    if not found:
        print(f"      no channel {label}")
        continue
    narrowest, widest = min(found), max(found)
    passed = widest[0] <= LIMIT
    failures += not passed
    print(f"{'PASS' if passed else 'FAIL'}  channels {label}: {len(found)}, narrowest {narrowest[0]:.2f} um "
          f"({narrowest[1]} {narrowest[2]}), widest {widest[0]:.2f} um ({widest[1]} {widest[2]}), "
          f"at most {LIMIT:.0f} um")
if not channels["tile"]:
    faults.append("no channel between tiles was found")
for fault in faults:
    print(f"FAIL  {fault}")
failures += len(faults)
sys.exit(1 if failures else 0)
