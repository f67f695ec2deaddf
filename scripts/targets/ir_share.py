#!/usr/bin/env python3
# ============================================================================
# ir_share.py
# Tile and top static IR drop added per rail
# ============================================================================

import argparse
import json
import os
import re
import sys

LIMIT = 3.0

parser = argparse.ArgumentParser(description="Sum of the tile's and the top's static drop on each rail")
parser.add_argument("tile", help="the tile's sign-off report.json")
parser.add_argument("top", help="the top's sign-off report.json")
arguments = parser.parse_args()


def drops(path):
    """Drop on each supply net, as a share of the supply, and what kept any from being read"""
    if not os.path.exists(path):
        return {}, f"{path} is missing"
    with open(path) as stream:
        report = json.load(stream)
    check = report.get("checks", {}).get("ir")
    if check is None:
        skipped = "ir" in report.get("not_run", [])
        return {}, f"{path}: the IR check {'was not run' if skipped else 'is absent'}"
    found, errors = {}, []
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        value = re.match(r"\s*(-?[\d.]+(?:[eE][-+]?\d+)?)\s*%", item.get("text", ""))
        if value:
            found[name[len("drop/"):]] = float(value.group(1))
        else:
            errors.append(f"{name}: {item.get('text', '')}")
    if errors:
        return found, f"{path}: " + "; ".join(errors)
    if not found:
        return {}, f"{path}: the IR check gave no drop for any net"
    return found, ""


tile, tile_error = drops(arguments.tile)
top, top_error = drops(arguments.top)
failures = 0
for error in (tile_error, top_error):
    if error:
        print(f"FAIL  {error}")
        failures += 1

# A rail that either level lacks is a miss, never a zero.
for net in sorted(set(tile) | set(top)):
    if net not in tile or net not in top:
        level = "tile" if net not in tile else "top"
        print(f"FAIL  {net}: no drop from the {level}")
        failures += 1
        continue
    total = tile[net] + top[net]
    passed = total <= LIMIT
    failures += not passed
    print(f"{'PASS' if passed else 'FAIL'}  {net}: tile {tile[net]:.3f}% + top {top[net]:.3f}% = {total:.3f}%, "
          f"at most {LIMIT:.0f}%")
if not tile and not top:
    print("FAIL  no rail was measured")
    failures += 1
sys.exit(1 if failures else 0)
