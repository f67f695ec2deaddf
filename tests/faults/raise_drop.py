#!/usr/bin/env python3
# ============================================================================
# raise_drop.py
# Sets one rail's drop in a sign-off report
# ============================================================================

"""Usage: raise_drop.py REPORT NET PERCENT. The IR item of NET in the
report.json takes the new drop, and keeps the rest of its text."""

import json
import re
import sys

path, net, percent = sys.argv[1], sys.argv[2], float(sys.argv[3])
with open(path) as stream:
    report = json.load(stream)

changed = 0
for item in report["checks"]["ir"]["items"]:
    if item["name"] == f"drop/{net}":
        item["text"] = re.sub(r"^\s*[\d.]+\s*%", f"{percent:.4f} %", item["text"])
        changed += 1
if changed != 1:
    sys.exit(f"raise_drop: no drop/{net} in {path}")

with open(path, "w") as stream:
    json.dump(report, stream, indent=1)
print(f"{path}: {net} drop set to {percent}%")
