#!/usr/bin/env python3
# ============================================================================
# tile_pins.py
# A grade's tile abstract against the released tile's: size and pins
# ============================================================================

"""Usage: tile_pins.py RELEASED.lef GRADE.lef

Passes where both abstracts give the macro the same size and the same
pins: each pin's name, direction, use, layers and shapes. A grade's tile
then drops into the released floorplan unchanged."""

import re
import sys


def read(path):
    """Size and pins of the one macro in a LEF, and any line not understood
    inside a pin"""
    size, pins, errors = None, {}, []
    pin, layer = None, None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE" and pin is None:
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = {"DIRECTION": None, "USE": None, "shapes": []}
            elif pin is not None:
                if words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] in ("DIRECTION", "USE"):
                    pins[pin][words[0]] = words[1]
                elif words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT":
                    pins[pin]["shapes"].append((layer, tuple(round(float(word), 4) for word in words[1:5])))
                elif words[0] not in ("PORT", "END"):
                    errors.append(f"{path}:{number}: {line.strip()}")
    for entry in pins.values():
        entry["shapes"].sort()
    return size, pins, errors


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    released, grade = sys.argv[1], sys.argv[2]
    size_a, pins_a, errors_a = read(released)
    size_b, pins_b, errors_b = read(grade)
    failures = errors_a + errors_b
    if size_a is None or size_b is None:
        failures.append("a LEF gives no macro size")
    elif size_a != size_b:
        failures.append(f"size {size_b[0]} x {size_b[1]} um, released {size_a[0]} x {size_a[1]} um")
    if not pins_a:
        failures.append(f"{released} has no pin")
    for name in sorted(set(pins_a) | set(pins_b)):
        if name not in pins_b:
            failures.append(f"pin {name} is missing")
        elif name not in pins_a:
            failures.append(f"pin {name} is not in the released tile")
        elif pins_a[name] != pins_b[name]:
            failures.append(f"pin {name}: {pins_b[name]}, released {pins_a[name]}")
    for failure in failures[:20]:
        print(f"  {failure}")
    if failures:
        print(f"FAIL  tile pins: {len(failures)} differences from {released}")
        sys.exit(1)
    shapes = sum(len(entry["shapes"]) for entry in pins_a.values())
    print(f"PASS  tile pins: size {size_a[0]} x {size_a[1]} um and {len(pins_a)} pins "
          f"({shapes} shapes) equal to {released}")


if __name__ == "__main__":
    main()
