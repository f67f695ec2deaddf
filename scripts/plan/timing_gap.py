#!/usr/bin/env python3
# ============================================================================
# timing_gap.py
# Flow slack against sign-off slack, endpoint by endpoint
# ============================================================================
"""Compare the endpoint table of timing_gap.tcl with the facts of a sign-off
slack run (timing/MODE/CORNER/sta.tsv of its folder).

Each endpoint is put in the class of the path that sign-off reports for it.
The gap of an endpoint is the flow's slack less sign-off's, so a positive gap
means the flow reads the path better than sign-off does.
"""

import argparse
import re
import statistics
import sys

CLASSES = ["ports in", "ports out", "into tiles", "out of tiles", "into SRAMs", "out of SRAMs",
           "inside the hub"]


def masters(def_path):
    """Instance name, without escapes, to master name, from a DEF's components."""
    found = {}
    inside = False
    with open(def_path) as text:
        for line in text:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    found[match[1].replace("\\", "")] = match[2]
    return found


def kind(pin, cells, tile, srams):
    if "/" not in pin:
        return "port"
    master = cells.get(pin.rsplit("/", 1)[0], "")
    if master == tile:
        return "tile"
    if master in srams:
        return "sram"
    return "cell"


def class_of(start, end, cells, tile, srams):
    source, sink = kind(start, cells, tile, srams), kind(end, cells, tile, srams)
    if source == "port":
        return "ports in"
    if sink == "port":
        return "ports out"
    if sink == "tile":
        return "into tiles"
    if source == "tile":
        return "out of tiles"
    if sink == "sram":
        return "into SRAMs"
    if source == "sram":
        return "out of SRAMs"
    return "inside the hub"


def signoff_slacks(path, side):
    """Endpoint to (slack in ps, startpoint) for max (setup) or min (hold), at its worst path group."""
    found = {}
    with open(path) as text:
        for line in text:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack" and fields[1] == side and len(fields) >= 7:
                slack = float(fields[4]) * 1000
                if fields[5] not in found or slack < found[fields[5]][0]:
                    found[fields[5]] = (slack, fields[6])
    return found


def flow_slacks(path, check, corner):
    found = {}
    with open(path) as text:
        for line in text:
            fields = line.rstrip("\n").split("\t")
            if len(fields) >= 6 and fields[0] == check and fields[1] == corner:
                found[fields[4]] = min(float(fields[2]), found.get(fields[4], float("inf")))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("flow", help="endpoint table of timing_gap.tcl")
    parser.add_argument("signoff", help="sign-off facts, timing/MODE/CORNER/sta.tsv")
    parser.add_argument("--def", dest="def_path", required=True, help="the level's final DEF")
    parser.add_argument("--check", choices=["setup", "hold"], default="setup")
    parser.add_argument("--corner", default="slow", help="the flow's corner, slow or fast")
    parser.add_argument("--tile", default="wlx_tile")
    parser.add_argument("--sram", action="append", default=["fakeram_256x128", "fakeregfile_128x64"])
    parser.add_argument("--show", type=int, default=3, help="endpoints listed per class, largest gap first")
    options = parser.parse_args()

    cells = masters(options.def_path)
    flow = flow_slacks(options.flow, options.check, options.corner)
    signoff = signoff_slacks(options.signoff, "max" if options.check == "setup" else "min")
    if not flow or not signoff:
        print(f"FAIL  no {options.check} endpoints in {options.flow if not flow else options.signoff}")
        return 1

    gaps = {name: [] for name in CLASSES}
    worst = {}
    for end, (slack, start) in signoff.items():
        name = class_of(start, end, cells, options.tile, options.sram)
        if end in flow:
            gaps[name].append((flow[end] - slack, end, flow[end], slack))
        if name not in worst or slack < worst[name][0]:
            worst[name] = (slack, end)
    missing = len([end for end in signoff if end not in flow])

    print(f"{options.check}, flow at {options.corner} against {options.signoff}")
    print(f"{'class':16} {'ends':>6} {'flow worst':>11} {'sign-off worst':>15} "
          f"{'gap at worst':>13} {'median gap':>11} {'largest gap':>12}")
    for name in CLASSES:
        rows = gaps[name]
        if not rows:
            continue
        flow_worst = min(row[2] for row in rows)
        slack, end = worst[name]
        at_worst = f"{flow[end] - slack:13.1f}" if end in flow else f"{'-':>13}"
        print(f"{name:16} {len(rows):6d} {flow_worst:11.1f} {slack:15.1f} {at_worst} "
              f"{statistics.median(row[0] for row in rows):11.1f} {max(rows)[0]:12.1f}")
    for name in CLASSES:
        for gap, end, flow_slack, slack in sorted(gaps[name], reverse=True)[:options.show]:
            print(f"  {name:16} gap {gap:6.1f}  flow {flow_slack:7.1f}  sign-off {slack:7.1f}  {end}")
    if missing:
        print(f"{missing} sign-off endpoints have no flow slack")
    return 0


if __name__ == "__main__":
    sys.exit(main())
