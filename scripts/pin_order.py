#!/usr/bin/env python3
# ============================================================================
# pin_order.py
# Pin order of a hardened block from its LEF
# ============================================================================

"""Usage: pin_order.py LEF MACRO. Prints one CSV line a pin, edge by edge,
each edge in order along it."""

import re
import sys

if len(sys.argv) != 3:
    sys.exit(__doc__)
text = open(sys.argv[1]).read()
name = sys.argv[2]
macro = re.search(rf"^MACRO {re.escape(name)}\s*$(.*?)^END {re.escape(name)}\s*$", text, re.S | re.M)
if macro is None:
    sys.exit(f"pin_order: no macro {name} in {sys.argv[1]}")
body = macro.group(1)
width, height = (float(value) for value in re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body).groups())

rows = []
for pin, pin_text in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.S | re.M):
    use = re.search(r"USE\s+(\w+)", pin_text)
    if use and use.group(1) in ("POWER", "GROUND"):
        continue
    direction = re.search(r"DIRECTION\s+(\w+)", pin_text).group(1).lower()
    layer = None
    box = None
    for line in pin_text.splitlines():
        found = re.match(r"\s*LAYER\s+(\S+)", line)
        if found:
            layer = found.group(1)
        found = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", line)
        if found and box is None:
            box = [float(value) for value in found.groups()]
            pin_layer = layer
    if box is None:
        sys.exit(f"pin_order: pin {pin} has no shape")
    x = (box[0] + box[2]) / 2
    y = (box[1] + box[3]) / 2
    distances = {"west": box[0], "east": width - box[2], "south": box[1], "north": height - box[3]}
    edge = min(distances, key=distances.get)
    along = y if edge in ("west", "east") else x
    rows.append((("west", "south", "east", "north").index(edge), along, pin, direction, pin_layer, x, y, edge))

if not rows:
    sys.exit("pin_order: no signal pins")
print("pin,direction,edge,layer,x_um,y_um")
for _, _, pin, direction, layer, x, y, edge in sorted(rows):
    print(f"{pin},{direction},{edge},{layer},{x:.3f},{y:.3f}")
