#!/usr/bin/env python3
# ============================================================================
# move_pin.py
# Moves one pin's shapes in a LEF abstract
# ============================================================================

"""Usage: move_pin.py LEF PIN DX DY, with DX and DY in nm."""

import re
import sys

path, pin, dx, dy = sys.argv[1], sys.argv[2], int(sys.argv[3]), int(sys.argv[4])
rect = re.compile(r"^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(\s*;.*)$")

with open(path) as stream:
    lines = stream.readlines()

inside = False
moved = 0
for number, line in enumerate(lines):
    words = line.split()
    if words[:1] == ["PIN"] and len(words) > 1:
        inside = words[1] == pin
    elif words[:1] == ["END"] and len(words) > 1 and words[1] == pin:
        inside = False
    elif inside:
        found = rect.match(line.rstrip("\n"))
        if found:
            x1, y1, x2, y2 = (float(found.group(index)) for index in range(2, 6))
            shift_x, shift_y = dx / 1000.0, dy / 1000.0
            lines[number] = (f"{found.group(1)}{x1 + shift_x:.3f} {y1 + shift_y:.3f} "
                             f"{x2 + shift_x:.3f} {y2 + shift_y:.3f}{found.group(6)}\n")
            moved += 1

if moved == 0:
    sys.exit(f"move_pin: pin {pin} has no shape in {path}")
with open(path, "w") as stream:
    stream.writelines(lines)
print(f"{path}: {moved} shapes of {pin} moved by ({dx}, {dy}) nm")
