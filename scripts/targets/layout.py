# ============================================================================
# layout.py
# DEF, LEF and netlist reading for the target checks
# ============================================================================

import os
import re
import sys
from dataclasses import dataclass, field

KIT_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
CELL_LEFS = [os.path.join(KIT_LEF, "asap7_tech_1x_201209.lef")] + [
    os.path.join(KIT_LEF, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]

STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
REPEATER = re.compile(r"^(BUF|INV|HB|CKINV)")


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

@dataclass
class Macro:
    name: str
    kind: str = ""
    width: float = 0.0
    height: float = 0.0


def read_lefs(paths):
    """Sites and macros with their class and size in microns"""
    sites, macros = {}, {}
    for path in paths:
        if not os.path.exists(path):
            fail(f"{path} is missing")
        current = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("MACRO", "SITE") and len(words) == 2 and current is None:
                    current = Macro(words[1])
                    (macros if words[0] == "MACRO" else sites)[words[1]] = current
                elif current and words[0] == "CLASS":
                    current.kind = " ".join(word for word in words[1:] if word != ";")
                elif current and words[0] == "SIZE" and len(words) >= 4:
                    current.width, current.height = float(words[1]), float(words[3])
                elif current and words[0] == "END" and words[1:2] == [current.name]:
                    current = None
    return sites, macros


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

@dataclass
class Component:
    name: str
    master: str
    x: int = 0
    y: int = 0
    orient: str = "N"
    placed: bool = False


@dataclass
class Def:
    design: str = ""
    units: int = 1000
    die: list = field(default_factory=list)
    rows: list = field(default_factory=list)
    components: list = field(default_factory=list)


def read_def(path):
    """Design name, units, outline points, rows and components of a DEF"""
    if not os.path.exists(path):
        fail(f"{path} is missing")
    layout = Def()
    section = None
    statement = ""
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "DESIGN":
                    layout.design = words[1]
                elif words[0] == "UNITS":
                    layout.units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    layout.die = list(zip(numbers[0::2], numbers[1::2]))
                elif words[0] == "ROW":
                    # ROW name site x y orient DO columns BY rows STEP dx dy
                    layout.rows.append((words[2], int(words[3]), int(words[4]),
                                        int(words[7]), int(words[9])))
                elif words[0] == "COMPONENTS":
                    section = "COMPONENTS"
                continue
            if words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                break
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            parts = statement.split()
            statement = ""
            if parts[0] != "-":
                continue
            component = Component(parts[1], parts[2])
            match = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", " ".join(parts))
            if match:
                component.placed = True
                component.x, component.y = int(match.group(2)), int(match.group(3))
                component.orient = match.group(4)
            layout.components.append(component)
    if not layout.die:
        fail(f"{path} has no DIEAREA")
    if len(layout.die) == 2:
        (x0, y0), (x1, y1) = layout.die
        layout.die = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    return layout


def box(component, macro, units):
    """Placed box in DEF units; only N, S, FN and FS keep the master's shape."""
    if component.orient in ("E", "W", "FE", "FW"):
        width, height = macro.height, macro.width
    else:
        width, height = macro.width, macro.height
    return (component.x, component.y,
            component.x + round(width * units), component.y + round(height * units))


def inside(points, x, y):
    """Point in a polygon, by the crossings of a ray towards +x"""
    crossings = 0
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
            crossings += 1
    return crossings % 2 == 1


# ----------------------------------------------------------------------------
# Verilog netlist
# ----------------------------------------------------------------------------

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign",
            "supply0", "supply1", "tri", "parameter", "localparam", "defparam"}


def read_netlist(path):
    """Cells instantiated in each module, as {module: {cell: count}}"""
    if not os.path.exists(path):
        fail(f"{path} is missing")
    with open(path) as stream:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", stream.read(), flags=re.S)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+?)\s*[(;#](.*?)\bendmodule\b", text, flags=re.S):
        cells = modules.setdefault(match.group(1), {})
        for statement in match.group(2).split(";"):
            found = re.match(r"\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*(\[[^\]]*\]\s*)?\(",
                             statement, flags=re.S)
            if found and found.group(1) not in KEYWORDS:
                cells[found.group(1)] = cells.get(found.group(1), 0) + 1
    if not modules:
        fail(f"{path} holds no module")
    return modules


def flatten(modules, top):
    """Leaf cells under one module, each module expanded by its count"""
    totals = {}
    for cell, count in modules[top].items():
        if cell in modules:
            for leaf, leaf_count in flatten(modules, cell).items():
                totals[leaf] = totals.get(leaf, 0) + count * leaf_count
        else:
            totals[cell] = totals.get(cell, 0) + count
    return totals
