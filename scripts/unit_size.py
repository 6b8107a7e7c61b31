#!/usr/bin/env python3
"""Cells, flops and area of each unit of a flat synthesized Bamako-TSU netlist.

Flops, clock gates and SRAMs keep their hierarchical names in the flat
netlist, but the logic cells do not. A logic cell is therefore given to the
unit whose flops, clock gates or SRAMs it feeds. Where it feeds several units,
it goes to the unit whose flops drive it, and where that is not one unit
either, to the unit that takes most of its loads. The same rule then picks
the part within that unit.
"""

import argparse
import glob
import gzip
import os
import re
import sys
from collections import Counter, defaultdict

# Units of tsu in pipeline order, each with its parts. A part is chosen by
# the first pattern that matches the instance name below the unit.
UNITS = [
    ("vertex_port", "vertex port", "four 128-bit vertex stages", [
        (r"", ""),
    ]),
    ("primitive_port", "primitive port", "pin register, read stage", [
        (r"", ""),
    ]),
    ("vertex_buffer", "vertex buffer", "SRAM clock gate and enables", [
        (r"", ""),
    ]),
    ("vertex_select", "vertex select", "slot compares, five 124-bit vertices", [
        (r"", ""),
    ]),
    ("shared_stage", "shared stage", "three FP32 adders, a multiplier, queue", [
        (r"(z_subtract\d|shared_dz\d)\b", "z deltas, two FP32 adders"),
        (r"(fy\d|shared_dy\d)\b", "y deltas and their FP32 conversion"),
        (r"(shared_multiply|product\d)\b", "nx products, one FP32 multiplier"),
        (r"(nx_subtract|shared_nx)\b", "nx difference, one FP32 adder"),
        (r"(queue|read_pointer|write_pointer|box_pointer)\b", "queue of seven 207-bit triangle entries"),
        (r"", "valids and clock gates"),
    ]),
    ("view_stage", "view pipe", "determinant, reciprocal, FP32 operators", [
        (r"(x\d+_q|right_x|dx\d_q|dx\d_2_q)\b", "x of both views, deltas, 60-bit x delay line"),
        (r"(determinant_multiply|sign3_q|magnitude3_q)\b", "determinant, two 21 x 21 products"),
        (r"(fx\d_q|area_q|area_convert)\b", "x deltas and determinant to FP32"),
        (r"(area_reciprocal|reciprocal_q)\b", "reciprocal, seed table and two products"),
        (r"(ny_multiply\d|ny_product\d_q|ny_subtract|ny\d+_q)\b", "ny, two FP32 multipliers and an adder"),
        (r"(dzdx_multiply|dzdy_multiply)\b", "depth gradients, two FP32 multipliers"),
        (r"(vertex_[xy]m(in|ax)_q|clip_[xy]m(in|ax)_q)\b", "vertex extents and clip rectangle"),
        (r"(rec_data|rec_valid|rec_culled)\b", "register P, gradient rounding, clipped box, empty test"),
        (r"", "valids, facing, culls, clock gates"),
    ]),
    ("output_stage", "emitter", "output queue, rasterizer register", [
        (r"g_entry\b", "output queue, one 384-bit entry a place"),
        (r"(g_output|rast_valid|read_index|read_wrap|output_gate)\b", "rasterizer register, nine leaf gates, read select"),
        (r"", "write pointer and freeze"),
    ]),
    ("freeze", "freeze copies", "one freeze flop per group of gates", [
        (r"", ""),
    ]),
    ("ring", "ring node", "shadow and committed sets", [
        (r"", ""),
    ]),
    ("configuration", "configuration crossing", "active set, handshake", [
        (r"", ""),
    ]),
    ("core_reset", "core reset synchronizer", "synchronizer", [
        (r"", ""),
    ]),
    ("ring_reset", "ring reset synchronizer", "synchronizer", [
        (r"", ""),
    ]),
]
TOP = ("", "top level", "scan-out buffers", [(r"", "")])

LIBERTY_PATTERN = "asap7sc7p5t_{kind}_{vt}_SS_nldm_*.lib*"
LIBERTY_KINDS = ["SEQ", "INVBUF", "SIMPLE", "AO", "OA"]
LIBERTY_VTS = ["RVT", "LVT", "SLVT"]
MACRO_LIBERTY = ["fakeregfile_128x64.lib"]


class SizeError(Exception):
    pass


# Liberty

LIBERTY_TOKEN = re.compile(
    rb'\b(cell|pin|bus|ff|latch|statetable|memory)\s*\(\s*"?([^")]*?)"?\s*\)'
    rb'|(\{)|(\})'
    rb'|\barea\s*:\s*"?([-+0-9.eE]+)'
    rb'|\bdirection\s*:\s*"?(\w+)'
    rb'|\b(clock_gating_integrated_cell)\s*:')


class LibertyCell:
    def __init__(self, name):
        self.name = name
        self.area = None
        self.pins = {}
        self.flop = False
        self.gate = False
        self.macro = False

    @property
    def boundary(self):
        return self.flop or self.gate or self.macro


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        try:
            with opener(path, "rb") as handle:
                data = handle.read()
        except OSError as error:
            raise SizeError(f"cannot read {path}: {error}")

        # Open groups as (kind, name, depth); the cell group and its pins matter.
        stack = []
        depth = 0
        cell = None
        pending = None
        for match in LIBERTY_TOKEN.finditer(data):
            group, name, opening, closing, area, direction, gating = match.groups()
            if group:
                pending = (group.decode(), name.decode())
            elif opening:
                depth += 1
                if pending:
                    kind, name = pending
                    stack.append((kind, name, depth))
                    if kind == "cell" and cell is None:
                        cell = LibertyCell(name)
                    elif cell is not None and kind in ("ff", "latch", "statetable"):
                        cell.flop = True
                    elif cell is not None and kind == "memory":
                        cell.macro = True
                else:
                    stack.append(("", "", depth))
                pending = None
            elif closing:
                if not stack:
                    raise SizeError(f"{path}: unbalanced braces")
                kind, name, _ = stack.pop()
                depth -= 1
                if kind == "cell" and cell is not None:
                    cells[cell.name] = cell
                    cell = None
            elif cell is None:
                continue
            elif area:
                if stack and stack[-1][0] == "cell":
                    cell.area = float(area)
            elif direction:
                if stack and stack[-1][0] in ("pin", "bus"):
                    cell.pins[stack[-1][1]] = direction.decode()
            elif gating:
                cell.gate = True
        if stack or depth:
            raise SizeError(f"{path}: unbalanced braces at the end")
    return cells


def default_liberty():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    lib_dir = os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM")
    paths = []
    for vt in LIBERTY_VTS:
        for kind in LIBERTY_KINDS:
            found = sorted(glob.glob(os.path.join(lib_dir, LIBERTY_PATTERN.format(kind=kind, vt=vt))))
            if not found:
                raise SizeError(f"no Liberty for {kind} {vt} in {lib_dir}")
            paths += found
    for name in MACRO_LIBERTY:
        path = os.path.join(lib_dir, name)
        if not os.path.exists(path):
            raise SizeError(f"missing {path}")
        paths.append(path)
    return paths


# Netlist

VERILOG_TOKEN = re.compile(
    r"\\(\S+)"
    r"|([A-Za-z_][A-Za-z0-9_$]*)"
    r"|(\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)"
    r"|([()\[\]{},.;:=#])"
    r"|(\S)")
COMMENTS = re.compile(r"/\*.*?\*/|//[^\n]*", re.S)


class Instance:
    __slots__ = ("kind", "name", "inputs", "outputs")

    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.inputs = []
        self.outputs = []


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.aliases = {}


def tokenize(text):
    tokens = []
    for match in VERILOG_TOKEN.finditer(COMMENTS.sub(" ", text)):
        escaped, word, number, mark, other = match.groups()
        if other:
            raise SizeError(f"unexpected character {other!r} in the netlist")
        if escaped is not None:
            tokens.append(("id", escaped))
        elif word is not None:
            tokens.append(("id", word))
        elif number is not None:
            tokens.append(("num", number))
        else:
            tokens.append(("mark", mark))
    return tokens


class Parser:
    def __init__(self, tokens, netlist):
        self.tokens = tokens
        self.position = 0
        self.netlist = netlist

    def peek(self):
        if self.position >= len(self.tokens):
            raise SizeError("netlist ends inside a statement")
        return self.tokens[self.position]

    def take(self, value=None):
        token = self.peek()
        if value is not None and token[1] != value:
            raise SizeError(f"expected {value!r}, found {token[1]!r} (token {self.position})")
        self.position += 1
        return token[1]

    def number(self):
        kind, value = self.peek()
        if kind != "num":
            raise SizeError(f"expected a number, found {value!r}")
        self.position += 1
        return int(value)

    def range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        high = self.number()
        self.take(":")
        low = self.number()
        self.take("]")
        return high, low

    def bits(self, name):
        width = self.netlist.widths.get(name)
        if width is None:
            return [name]
        high, low = width
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    # Net expression to a list of bit names (None for a constant bit)
    def expression(self):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            result = self.expression()
            while self.peek()[1] == ",":
                self.take(",")
                result += self.expression()
            self.take("}")
            return result
        if kind == "num":
            self.position += 1
            match = re.match(r"(\d+)'", value)
            return [None] * (int(match.group(1)) if match else 32)
        if kind != "id":
            raise SizeError(f"unexpected {value!r} in a connection")
        name = self.take()
        if self.peek()[1] == "[":
            self.take("[")
            high = self.number()
            if self.peek()[1] == ":":
                self.take(":")
                low = self.number()
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        return self.bits(name)

    def module(self, top):
        while self.position < len(self.tokens):
            if self.take() != "module":
                continue
            name = self.take()
            if top and name != top:
                self.skip_module()
                continue
            if self.netlist.module is not None:
                raise SizeError(f"more than one module in the netlist ({self.netlist.module}, {name})")
            self.netlist.module = name
            self.take("(")
            while self.peek()[1] != ")":
                self.take()
            self.take(")")
            self.take(";")
            self.body()
        if self.netlist.module is None:
            raise SizeError(f"no module {top}" if top else "no module in the netlist")

    def skip_module(self):
        while self.take() != "endmodule":
            pass

    def body(self):
        while True:
            word = self.take()
            if word == "endmodule":
                return
            if word in ("input", "output", "inout", "wire"):
                self.declaration(word)
            elif word == "assign":
                self.assignment()
            else:
                self.instance(word)

    def declaration(self, kind):
        width = self.range()
        while True:
            name = self.take()
            if width:
                self.netlist.widths[name] = width
            if kind != "wire":
                self.netlist.ports[name] = kind
            if self.take() == ";":
                return

    def assignment(self):
        left = self.expression()
        self.take("=")
        right = self.expression()
        self.take(";")
        if len(left) != len(right):
            raise SizeError("assign of unequal widths")
        for target, source in zip(left, right):
            if target is not None and source is not None:
                self.netlist.aliases[target] = source

    def instance(self, kind):
        if self.peek()[1] == "#":
            raise SizeError(f"parameters on an instance of {kind}")
        instance = Instance(kind, self.take())
        self.take("(")
        connections = []
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            nets = [] if self.peek()[1] == ")" else self.expression()
            self.take(")")
            connections.append((pin, nets))
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        self.netlist.instances.append((instance, connections))


def read_netlist(path, top):
    try:
        with open(path) as handle:
            text = handle.read()
    except (OSError, UnicodeDecodeError) as error:
        raise SizeError(f"cannot read {path}: {error}")
    netlist = Netlist()
    Parser(tokenize(text), netlist).module(top)
    if not netlist.instances:
        raise SizeError(f"{path}: module {netlist.module} holds no cells")
    return netlist


# Parts

class Part:
    def __init__(self, index, unit, pattern, title):
        self.index = index
        self.unit = unit
        self.pattern = re.compile(pattern)
        self.title = title
        self.cells = 0
        self.flops = 0
        self.area = 0.0
        self.flop_area = 0.0
        self.macros = 0
        self.macro_area = 0.0


def build_parts():
    parts = []
    for unit, _, _, groups in UNITS + [TOP]:
        for pattern, title in groups:
            parts.append(Part(len(parts), unit, pattern, title))
    return parts


def named_part(name, parts, units):
    # The freeze copies stand at the top level beside the units they serve.
    if re.match(r"freeze_\w+_q\b", name):
        return units["freeze"][0]
    unit, _, rest = name.partition(".")
    if not rest or unit not in units:
        return None
    for part in units[unit]:
        if part.pattern.match(rest):
            return part
    raise SizeError(f"no part of {unit} matches {name}")


def assign(netlist, library, parts):
    units = defaultdict(list)
    for part in parts:
        if part.unit:
            units[part.unit].append(part)
    top_part = parts[-1]

    def root(net):
        seen = set()
        while net in netlist.aliases and net not in seen:
            seen.add(net)
            net = netlist.aliases[net]
        return net

    # Cells, their parts where the name gives one, and the nets
    cells = []
    driver = {}
    loads = defaultdict(list)
    for instance, connections in netlist.instances:
        cell = library.get(instance.kind)
        if cell is None:
            raise SizeError(f"no Liberty cell {instance.kind} (instance {instance.name})")
        if cell.area is None:
            raise SizeError(f"no area for {instance.kind}")
        index = len(cells)
        for pin, nets in connections:
            direction = cell.pins.get(pin)
            if direction is None:
                raise SizeError(f"{instance.kind} has no pin {pin} (instance {instance.name})")
            for net in nets:
                if net is None:
                    continue
                net = root(net)
                if direction == "output":
                    if net in driver:
                        raise SizeError(f"net {net} has two drivers")
                    driver[net] = index
                    instance.outputs.append(net)
                else:
                    loads[net].append(index)
                    instance.inputs.append(net)
        part = named_part(instance.name, parts, units)
        if cell.boundary and part is None:
            raise SizeError(f"{instance.name} ({instance.kind}) belongs to no listed unit")
        cells.append((instance, cell, part))

    # Top-level ports belong to the top level
    input_nets = set()
    output_nets = set()
    for name, kind in netlist.ports.items():
        for bit in Parser([], netlist).bits(name):
            (output_nets if kind == "output" else input_nets).add(root(bit))

    logic = [index for index, (_, cell, _) in enumerate(cells) if not cell.boundary]

    def mask(part):
        return 1 << part.index

    # Parts fed by each logic cell, found from the endpoints back
    order = topological(cells, logic, loads)
    forward = {}
    for index in reversed(order):
        result = 0
        for net in cells[index][0].outputs:
            for load in loads[net]:
                _, cell, part = cells[load]
                result |= mask(part) if cell.boundary else forward[load]
        forward[index] = result

    # Parts that drive each logic cell
    backward = {}
    for index in order:
        result = 0
        for net in cells[index][0].inputs:
            source = driver.get(net)
            if source is None:
                if net in input_nets:
                    result |= mask(top_part)
                continue
            _, cell, part = cells[source]
            result |= mask(part) if cell.boundary else backward[source]
        backward[index] = result

    # Unit first, then the part within it, from the endpoints back so that
    # the loads are decided. Ties go to the unit or part listed first.
    head = [min(other.index for other in parts if other.unit == part.unit) for part in parts]
    chosen = {}
    rules = {"unit": Counter(), "part": Counter()}
    rule_area = {"unit": Counter(), "part": Counter()}
    for index in reversed(order):
        instance, cell, _ = cells[index]
        votes = Counter()
        for net in instance.outputs:
            if net in output_nets:
                votes[top_part.index] += 1
            for load in loads[net]:
                _, load_cell, load_part = cells[load]
                votes[(load_part if load_cell.boundary else chosen[load]).index] += 1

        unit, rule = pick(forward[index], backward[index], votes, lambda i: head[i], None, top_part.index)
        rules["unit"][rule] += 1
        rule_area["unit"][rule] += cell.area
        members = {part.index for part in parts if head[part.index] == unit}
        choice, rule = pick(forward[index], backward[index], votes, lambda i: i, members, unit)
        rules["part"][rule] += 1
        rule_area["part"][rule] += cell.area
        chosen[index] = parts[choice]

    for index, (instance, cell, part) in enumerate(cells):
        if not cell.boundary:
            part = chosen[index]
        if cell.macro:
            part.macros += 1
            part.macro_area += cell.area
            continue
        part.cells += 1
        part.area += cell.area
        if cell.flop:
            part.flops += 1
            part.flop_area += cell.area
    return rules, rule_area


def bits(value):
    while value:
        low = value & -value
        yield low.bit_length() - 1
        value ^= low


def pick(forward, backward, votes, key, members, default):
    for value, rule in ((forward, "feeds one"), (backward, "driven from one")):
        keys = {key(index) for index in bits(value) if members is None or index in members}
        if len(keys) == 1:
            return keys.pop(), rule
    counts = Counter()
    for index, count in votes.items():
        if members is None or index in members:
            counts[key(index)] += count
    if not counts:
        return default, "no loads"
    best = max(counts.values())
    return min(key for key, count in counts.items() if count == best), "most loads"


def topological(cells, logic, loads):
    logic_set = set(logic)
    pending = dict.fromkeys(logic, 0)
    successors = defaultdict(list)
    for index in logic:
        for net in cells[index][0].outputs:
            for load in loads[net]:
                if load in logic_set:
                    successors[index].append(load)
                    pending[load] += 1
    ready = [index for index in logic if pending[index] == 0]
    order = []
    while ready:
        index = ready.pop()
        order.append(index)
        for load in successors[index]:
            pending[load] -= 1
            if pending[load] == 0:
                ready.append(load)
    if len(order) != len(logic):
        raise SizeError(f"combinational loop through {len(logic) - len(order)} cells")
    return order


# Synthesis report

def read_report(path):
    totals = {}
    try:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"(cells|registers|area)\s+([0-9.]+)\s*$", line)
                if match:
                    totals[match.group(1)] = float(match.group(2))
    except OSError as error:
        raise SizeError(f"cannot read {path}: {error}")
    for key in ("cells", "registers", "area"):
        if key not in totals:
            raise SizeError(f"{path} has no '{key}' line")
    return totals


# Tables

def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)

    def line(row):
        cells = []
        for column, value in enumerate(row):
            text = str(value)
            if column in (0, len(row) - 1):
                cells.append(text.ljust(widths[column]))
            else:
                cells.append(text.rjust(widths[column]))
        return " ".join(cells).rstrip()

    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def number(value):
    return f"{value:,}"


def decimal(value):
    return f"{value:,.1f}"


def row(name, cells, flops, area, flop_area, text):
    share = f"{100 * flop_area / area:.0f}%" if area else ""
    return [name, number(cells), number(flops), decimal(area), share, text]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", help="flat synthesized netlist")
    parser.add_argument("--top", default="tsu")
    parser.add_argument("--liberty", action="append", help="Liberty file (repeat); the ASAP7 slow corner by default")
    parser.add_argument("--report", help="synthesis results whose cells, registers and area must match")
    args = parser.parse_args()

    try:
        library = read_liberty(args.liberty or default_liberty())
        netlist = read_netlist(args.netlist, args.top)
        parts = build_parts()
        rules, rule_area = assign(netlist, library, parts)
    except SizeError as error:
        print(f"unit_size: {error}", file=sys.stderr)
        return 1

    units = [(unit, title, description, [part for part in parts if part.unit == unit])
             for unit, title, description, _ in UNITS + [TOP]]
    cells = sum(part.cells for part in parts)
    flops = sum(part.flops for part in parts)
    area = sum(part.area for part in parts)
    macros = sum(part.macros for part in parts)
    macro_area = sum(part.macro_area for part in parts)

    if args.report:
        try:
            totals = read_report(args.report)
        except SizeError as error:
            print(f"unit_size: {error}", file=sys.stderr)
            return 1
        mismatches = []
        if totals["cells"] != cells + macros:
            mismatches.append(f"cells {cells + macros} against {totals['cells']:.0f}")
        if totals["registers"] != flops:
            mismatches.append(f"registers {flops} against {totals['registers']:.0f}")
        if abs(totals["area"] - area - macro_area) > 0.01:
            mismatches.append(f"area {area + macro_area:.3f} against {totals['area']:.3f}")
        if mismatches:
            print(f"unit_size: totals differ from {args.report}: " + ", ".join(mismatches), file=sys.stderr)
            return 1
        print(f"unit_size: totals equal {args.report} ({cells + macros} cells, {flops} registers, "
              f"{area + macro_area:.3f} um2)", file=sys.stderr)

    # Units
    rows = []
    for unit, title, description, members in units:
        unit_cells = sum(part.cells for part in members)
        if not unit_cells and unit == "":
            continue
        name = f"{title} (``{unit}``)" if unit else title
        rows.append(row(name, unit_cells, sum(part.flops for part in members),
                        sum(part.area for part in members), sum(part.flop_area for part in members),
                        description))
    rows.append(row("standard cells", cells, flops, area, sum(part.flop_area for part in parts), ""))
    rows.append([f"SRAMs ({macros} macros)", number(macros), "", decimal(macro_area), "",
                 "abstract view (estimate)"])
    rows.append(["netlist", number(cells + macros), number(flops), decimal(area + macro_area), "", ""])
    print(table(["unit", "cells", "flops", "area (um2)", "in flops", "content"], rows))
    print()

    # Parts of the units that have several
    rows = []
    for unit, title, description, members in units:
        if len(members) < 2:
            continue
        for part in members:
            rows.append(row(title, part.cells, part.flops, part.area, part.flop_area, part.title))
    if rows:
        print(table(["unit", "cells", "flops", "area (um2)", "in flops", "part"], rows))

    for level in ("unit", "part"):
        counts = ", ".join(f"{rules[level][rule]} {rule} ({rule_area[level][rule]:.1f} um2)"
                           for rule in ("feeds one", "driven from one", "most loads", "no loads")
                           if rules[level][rule])
        print(f"unit_size: logic cells by {level}: {counts}", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
