#!/usr/bin/env python3
# ============================================================================
# widen_rows.py
# Widens every row of a DEF in place
# ============================================================================

"""Usage: widen_rows.py DEF SITES. Adds SITES sites to the east end of every
row, as a floorplan that lost its width would."""

import re
import sys

path, sites = sys.argv[1], int(sys.argv[2])
row = re.compile(r"^(ROW \S+ \S+ -?\d+ -?\d+ \S+ DO )(\d+)( .*)$")

with open(path) as stream:
    lines = stream.readlines()

widened = 0
for number, line in enumerate(lines):
    if line.startswith("COMPONENTS"):
        break
    found = row.match(line)
    if found:
        lines[number] = f"{found.group(1)}{int(found.group(2)) + sites}{found.group(3)}\n"
        widened += 1

with open(path, "w") as stream:
    stream.writelines(lines)
print(f"{path}: {widened} rows widened by {sites} sites")
