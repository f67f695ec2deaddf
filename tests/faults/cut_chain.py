#!/usr/bin/env python3
# ============================================================================
# cut_chain.py
# Ties one scan flop's SI low in a netlist
# ============================================================================

"""Usage: cut_chain.py NETLIST REGISTER. The chain through the scan flop of
REGISTER (its instance name, with or without the synthesis suffix) ends at
the flop before it, as after an ECO that dropped the stitch."""

import re
import sys

path, instance = sys.argv[1], sys.argv[2]
with open(path) as stream:
    text = stream.read()

start = re.search(rf"^\s*SDF\w+ \\?{re.escape(instance)}(\$_\w+)?\s+\(", text, re.M)
if start is None:
    sys.exit(f"cut_chain: no scan flop {instance} in {path}")
end = text.index(";", start.end())
cell = text[start.start():end]
cut, count = re.subn(r"\.SI\([^)]*\)", ".SI(1'b0)", cell)
if count != 1:
    sys.exit(f"cut_chain: {instance} has {count} SI pins")

with open(path, "w") as stream:
    stream.write(text[:start.start()] + cut + text[end:])
print(f"{path}: SI of {instance} tied low")
