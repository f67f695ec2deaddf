#!/usr/bin/env python3
# ============================================================================
# drop_tree.py
# Removes the clock tree arcs of a Liberty view
# ============================================================================

"""Usage: drop_tree.py LIB. Every timing group of type min_clock_tree_path
or max_clock_tree_path is removed in place, as in a view written without
the block's own tree."""

import re
import sys

path = sys.argv[1]
with open(path) as stream:
    lines = stream.readlines()

kept = []
group = []
depth = 0
dropped = 0
for line in lines:
    if not group and re.match(r"^\s*timing\s*\(\s*\)\s*\{", line):
        group, depth = [line], 1
        continue
    if group:
        group.append(line)
        depth += line.count("{") - line.count("}")
        if depth == 0:
            if any(re.search(r"timing_type\s*:\s*(min|max)_clock_tree_path", entry) for entry in group):
                dropped += 1
            else:
                kept += group
            group = []
        continue
    kept.append(line)

if dropped == 0:
    sys.exit(f"drop_tree: no clock tree arcs in {path}")
with open(path, "w") as stream:
    stream.writelines(kept)
print(f"{path}: {dropped} clock tree arcs removed")
