#!/usr/bin/env python3
# ============================================================================
# slvt_swap.py
# Moves a DEF's logic cells to SLVT in place
# ============================================================================

"""Usage: slvt_swap.py DEF. Every placed cell but the flops, clock gates,
taps, fill and decap takes its SLVT twin, as a recovery run that swapped the
wrong way would leave it."""

import re
import sys

path = sys.argv[1]
keep = re.compile(r"^(SDF|DFF|ASYNC|ICG|TAPCELL|FILLER|DECAP)")
cell = re.compile(r"^(\s+- \S+ )(\S+)_ASAP7_75t_(R|L)( .*)$")

with open(path) as stream:
    lines = stream.readlines()

swapped = 0
inside = False
for number, line in enumerate(lines):
    if line.startswith("COMPONENTS"):
        inside = True
    elif line.startswith("END COMPONENTS"):
        break
    elif inside:
        found = cell.match(line)
        if found and not keep.match(found.group(2)):
            lines[number] = f"{found.group(1)}{found.group(2)}_ASAP7_75t_SL{found.group(4)}\n"
            swapped += 1

with open(path, "w") as stream:
    stream.writelines(lines)
print(f"{path}: {swapped} cells moved to SLVT")
