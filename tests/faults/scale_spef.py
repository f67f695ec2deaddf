#!/usr/bin/env python3
# ============================================================================
# scale_spef.py
# Scales every capacitance and resistance of a SPEF
# ============================================================================

"""Usage: scale_spef.py SPEF FACTOR. Rewrites the file in place, as an
extraction with the wrong corner's rules would give it."""

import os
import sys

path, factor = sys.argv[1], float(sys.argv[2])
section = None
scaled = 0
with open(path) as source, open(path + ".new", "w") as target:
    for line in source:
        words = line.split()
        if words and words[0] == "*D_NET":
            words[2] = f"{float(words[2]) * factor:.6g}"
            line = " ".join(words) + "\n"
            section = None
        elif words and words[0] in ("*CAP", "*RES"):
            section = words[0]
        elif words and words[0] in ("*CONN", "*END"):
            section = None
        elif section and len(words) >= 3 and words[0].isdigit():
            words[-1] = f"{float(words[-1]) * factor:.6g}"
            line = " ".join(words) + "\n"
            scaled += 1
        target.write(line)
os.replace(path + ".new", path)
print(f"{path}: {scaled} values scaled by {factor:g}")
