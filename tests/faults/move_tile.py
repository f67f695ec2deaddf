#!/usr/bin/env python3
# ============================================================================
# move_tile.py
# Moves one fixed instance of a DEF in place
# ============================================================================

"""Usage: move_tile.py DEF INSTANCE DX DY, with DX and DY in DEF units."""

import re
import sys

path, instance, dx, dy = sys.argv[1], sys.argv[2], int(sys.argv[3]), int(sys.argv[4])
place = re.compile(r"^(\s+- (\S+) \S+ \+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \).*)$")

with open(path) as stream:
    lines = stream.readlines()

moved = 0
for number, line in enumerate(lines):
    found = place.match(line)
    if found and found.group(2).replace("\\", "") == instance.replace("\\", ""):
        x, y = int(found.group(3)) + dx, int(found.group(4)) + dy
        lines[number] = f"{found.group(1)}{x} {y}{found.group(5)}\n"
        moved += 1

if moved != 1:
    sys.exit(f"move_tile: {instance} found {moved} times in {path}")
with open(path, "w") as stream:
    stream.writelines(lines)
print(f"{path}: {instance} moved by ({dx}, {dy})")
