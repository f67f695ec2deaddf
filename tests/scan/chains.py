#!/usr/bin/env python3
# ============================================================================
# chains.py
# Traces scan chains through a gate-level netlist
# ============================================================================

import argparse
import re
import sys

# ----------------------------------------------------------------------------
# Cell classes
# ----------------------------------------------------------------------------

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_\w+$")
BUFFER    = re.compile(r"^(BUFx\w+|HB\dx\w+)_ASAP7_75t_\w+$")
INVERTER  = re.compile(r"^(INVx\w+|CKINVDCx\w+)_ASAP7_75t_\w+$")
CELL      = re.compile(r"^\w+_ASAP7_75t_\w+$")
CELL_OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}

# ----------------------------------------------------------------------------
# Netlist reader
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"""
    (?P<skip>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)) |
    (?P<escaped>\\\S+) |
    (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+) |
    (?P<name>[A-Za-z_][A-Za-z0-9_$]*) |
    (?P<number>\d+) |
    (?P<mark>[()\[\]{},;.:=#])
    """, re.VERBOSE | re.DOTALL)


def tokens(text):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise SyntaxError(f"unreadable text at offset {position}: {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind == "skip":
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        yield kind, value
    if position != len(text):
        raise SyntaxError(f"unreadable text at offset {position}")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [(name, index) for index in range(msb, lsb + step, step)]
        return [(name, None)]


class Parser:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.at = 0

    def peek(self):
        return self.items[self.at][1] if self.at < len(self.items) else None

    def take(self, expected=None):
        kind, value = self.items[self.at]
        if expected is not None and value != expected:
            raise SyntaxError(f"expected {expected!r}, found {value!r} near token {self.at}")
        self.at += 1
        return value

    def skip_to(self, mark):
        while self.take() != mark:
            pass

    def skip_group(self):
        depth = 0
        while True:
            value = self.take()
            if value == "(":
                depth += 1
            elif value == ")":
                depth -= 1
                if depth == 0:
                    return

    def modules(self):
        found = {}
        while self.at < len(self.items):
            if self.take() == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(self.take())
        if self.peek() == "#":
            self.take()
            self.skip_group()
        if self.peek() == "(":
            self.skip_group()
        self.take(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.declaration(module, word)
            elif word == "assign":
                self.assignment(module)
            elif word in (";",):
                continue
            else:
                self.instance(module, word)

    def declaration(self, module, word):
        span = None
        while self.peek() in ("wire", "logic", "reg", "signed"):
            self.take()
        if self.peek() == "[":
            self.take()
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
            span = (msb, lsb)
        while True:
            name = self.take()
            if span is not None:
                module.ranges[name] = span
            if word in ("input", "output", "inout"):
                module.ports[name] = word
            if self.take() == ";":
                return

    def assignment(self, module):
        left = self.expression(module)
        self.take("=")
        right = self.expression(module)
        self.take(";")
        module.assigns.append((left, right))

    def instance(self, module, master):
        if self.peek() == "#":
            self.take()
            self.skip_group()
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.peek() == ",":
                self.take()
                continue
            if self.take() != ".":
                raise SyntaxError(f"instance {name} of {master} connects by position")
            pin = self.take()
            self.take("(")
            pins[pin] = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append((master, name, pins))

    def expression(self, module):
        if self.peek() == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        kind, value = self.items[self.at]
        self.at += 1
        if kind == "constant":
            width = value.split("'")[0]
            return [("'const", None)] * (int(width) if width else 1)
        if self.peek() != "[":
            return module.bits(value)
        self.take("[")
        msb = int(self.take())
        if self.peek() == ":":
            self.take()
            lsb = int(self.take())
            self.take("]")
            step = -1 if msb >= lsb else 1
            return [(value, index) for index in range(msb, lsb + step, step)]
        self.take("]")
        return [(value, msb)]


# ----------------------------------------------------------------------------
# Chain tracing
# ----------------------------------------------------------------------------

def show(bit):
    name, index = bit
    return name if index is None else f"{name}[{index}]"


def port_bit(modules, master, pin, position):
    """Port bit of a sub-module pin, from its place in a connection list."""
    module = modules[master]
    if pin in module.ranges:
        msb, lsb = module.ranges[pin]
        step = -1 if msb >= lsb else 1
        return msb + step * position
    return None


class Level:
    def __init__(self, modules, name, summaries):
        self.modules = modules
        self.module = modules[name]
        self.summaries = summaries
        self.loads = {}
        self.outputs = {}
        self.flops = []
        for master, instance, pins in self.module.instances:
            sub = modules.get(master)
            for pin, bits in pins.items():
                for position, bit in enumerate(bits):
                    if sub is not None:
                        index = port_bit(modules, master, pin, position)
                        output = sub.ports.get(pin) == "output"
                    else:
                        index = None
                        output = CELL.match(master) is not None and pin in CELL_OUTPUTS
                    if output:
                        self.outputs[(instance, pin, index)] = bit
                    else:
                        self.loads.setdefault(bit, []).append((master, instance, pin, index))
            if SCAN_FLOP.match(master):
                self.flops.append(instance)
        for left, right in self.module.assigns:
            for target, source in zip(left, right):
                self.loads.setdefault(source, []).append(("'assign", None, None, target))

    def reach(self, start):
        """Scan inputs and scan ports reached from a net through buffers and inverters."""
        found = []
        queue = [(start, 0)]
        seen = {start}
        while queue:
            net, inversions = queue.pop()
            if net[0] == "scan_out" and self.module.ports.get("scan_out") == "output":
                found.append((("port", net[1]), inversions))
            for master, instance, pin, index in self.loads.get(net, []):
                following = None
                if master == "'assign":
                    following, flip = index, 0
                elif BUFFER.match(master) and pin == "A":
                    following, flip = self.outputs.get((instance, "Y", None)), 0
                elif INVERTER.match(master) and pin == "A":
                    following, flip = self.outputs.get((instance, "Y", None)), 1
                elif SCAN_FLOP.match(master) and pin == "SI":
                    found.append((("flop", instance), inversions))
                elif master in self.summaries and pin == "scan_in":
                    found.append((("block", instance, master, index), inversions))
                if following is not None and following not in seen:
                    seen.add(following)
                    queue.append((following, inversions + flip))
        return found

    def trace(self, chain):
        """Length, inversions, end and flops of the chain from scan_in[chain]."""
        net = ("scan_in", chain)
        length = 0
        inversions = 0
        members = []
        visited = set()
        while True:
            found = self.reach(net)
            if not found:
                where = f"after {self.describe(members[-1])}" if members else "at its input"
                return None, f"scan_in[{chain}] is broken {where}: net {show(net)} reaches no scan input"
            if len(found) > 1:
                names = ", ".join(self.describe(step) for step, _ in found[:4])
                return None, f"scan_in[{chain}] forks at net {show(net)} into {names}"
            (step, flips), = found
            inversions += flips
            if step[0] == "port":
                return (length, inversions, step[1], members), None
            if step[0] == "flop":
                instance = step[1]
                if instance in visited:
                    return None, f"scan_in[{chain}] loops back to {instance}"
                visited.add(instance)
                members.append(step)
                length += 1
                inversions += 1
                net = self.outputs.get((instance, "QN", None))
                if net is None:
                    return None, f"scan_in[{chain}] stops at {instance}, whose QN is open"
                continue
            _, instance, master, index = step
            summary = self.summaries[master].get(index)
            if summary is None:
                return None, f"scan_in[{chain}] enters {instance} at scan_in[{index}], a broken chain"
            block_length, block_inversions, end = summary
            if (instance, index) in visited:
                return None, f"scan_in[{chain}] loops back into {instance}"
            visited.add((instance, index))
            members.append(step)
            length += block_length
            inversions += block_inversions
            net = self.outputs.get((instance, "scan_out", end))
            if net is None:
                return None, f"scan_in[{chain}] leaves {instance} at scan_out[{end}], which is open"

    @staticmethod
    def describe(step):
        if step[0] == "port":
            return f"scan_out[{step[1]}]"
        if step[0] == "flop":
            return step[1]
        return f"{step[1]}/scan_in[{step[3]}]"


# ----------------------------------------------------------------------------
# Levels and results
# ----------------------------------------------------------------------------

def trace_level(modules, name, summaries, table, order=None):
    level = Level(modules, name, summaries)
    msb, lsb = level.module.ranges.get("scan_in", (0, 0))
    errors = []
    summary = {}
    on_chain = set()
    passed = set()
    groups = {}
    for chain in range(min(msb, lsb), max(msb, lsb) + 1):
        result, error = level.trace(chain)
        if error:
            errors.append(error)
            table.append((chain, -1, 0))
            print(f"{name}: chain {chain:2d}  broken")
            continue
        length, inversions, end, members = result
        own = [member[1] for member in members if member[0] == "flop"]
        on_chain.update(own)
        passed.update((member[1], member[3]) for member in members if member[0] == "block")
        summary[chain] = (length, inversions, end)
        if end != chain:
            errors.append(f"scan_in[{chain}] ends at scan_out[{end}]")
        if length == 0:
            errors.append(f"scan_in[{chain}] reaches scan_out[{end}] through no flop")
        group = "own" if len(own) == len(members) else "passed through"
        groups.setdefault(group, []).append(length)
        table.append((chain, length, inversions))
        if order is not None:
            order += [(chain, position, level.describe(member)) for position, member in enumerate(members)]
        print(f"{name}: chain {chain:2d}  {length:5d} flops  {inversions:5d} inversions  to scan_out[{end}]")
    orphans = [flop for flop in level.flops if flop not in on_chain]
    if orphans:
        errors.append(f"{len(orphans)} scan flops are on no chain, such as {', '.join(orphans[:3])}")
    for master, instance, _ in level.module.instances:
        if master not in summaries:
            continue
        msb, lsb = modules[master].ranges.get("scan_in", (0, 0))
        unused = [index for index in range(min(msb, lsb), max(msb, lsb) + 1)
                  if (instance, index) not in passed]
        if unused:
            errors.append(f"{instance} passes {len(unused)} of its chains to no chain of {name}, "
                          f"such as scan_in[{unused[0]}]")
    return summary, groups, errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", action="append", default=[])
    parser.add_argument("--limit", type=int, default=1000)
    parser.add_argument("--table", required=True)
    parser.add_argument("--order")
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    modules = {}
    for path in arguments.netlists:
        with open(path) as netlist:
            modules.update(Parser(netlist.read()).modules())

    # Blocks first, so that the top's chains can pass through them
    summaries = {}
    errors = []
    for block in arguments.block:
        summaries[block], _, block_errors = trace_level(modules, block, {}, [])
        errors += [f"{block}: {error}" for error in block_errors]

    table = []
    order = []
    _, groups, top_errors = trace_level(modules, arguments.top, summaries, table, order)
    errors += [f"{arguments.top}: {error}" for error in top_errors]

    with open(arguments.table, "w") as output:
        for chain, length, inversions in table:
            output.write(f"{chain} {length} {inversions}\n")
    if arguments.order:
        with open(arguments.order, "w") as output:
            for chain, position, member in order:
                output.write(f"{chain} {position} {member}\n")

    # Lengths by group, since the blocks set the chains passed through them
    everything = [length for lengths in groups.values() for length in lengths]
    if everything:
        print(f"{arguments.top}: {len(everything)} chains of {sum(everything)} flops, "
              f"longest {max(everything)}, shortest {min(everything)}")
    for group, lengths in sorted(groups.items()):
        longest, shortest = max(lengths), min(lengths)
        mean = sum(lengths) / len(lengths)
        print(f"{arguments.top}: {len(lengths)} chains {group}, longest {longest}, shortest {shortest}, "
              f"mean {mean:.1f}")
        if longest > arguments.limit:
            errors.append(f"{arguments.top}: chain of {longest} flops exceeds {arguments.limit}")

    for error in errors:
        print(f"ERROR {error}")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
