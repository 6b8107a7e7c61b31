#!/usr/bin/env python3
"""Spare cells of a Bamako-TSU layout: their structure, count, area, reach and place on the core."""

import argparse
import re
import sys
import textwrap
from collections import Counter, defaultdict
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
import unit_size  # noqa: E402
from check_floorplan import Netlist  # noqa: E402
from utilization import Def, LayoutError, flow_settings, read_layout  # noqa: E402

PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^INV")
SCAN_FLOP = re.compile(r"^SDF")
VT = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
CLOCK_PORT = "clk"
SCAN_ENABLE_PORT = "scan_en"
UNIT_NAMES = [unit for unit, _, _, _ in unit_size.UNITS] + ["top"]

# ECO classes of the plan and the spare kinds each one needs; a tuple is a
# choice. A constant change takes a tie cell, which has no reach figure, so
# that class is judged by the inverter of a polarity change.
ECO_CLASSES = [
    ("combinational change in one unit", [("inv",), ("nand2", "nor2"), ("xor2", "xnor2"), ("aoi21", "oai21")]),
    ("constant or polarity change", [("inv",)]),
    ("a few extra flops in one unit", [("sdfh",), ("aoi22", "oai22"), ("inv",)]),
    ("late setup or hold fix", [("buf", "inv")]),
]


class ReadError(Exception):
    pass


def vt_of(master):
    match = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
    return VT[match.group(1)] if match else "-"


def kind_of(master):
    match = re.match(r"([A-Z]+[0-9]*)x", master)
    if match is None:
        raise ReadError(f"cannot name the kind of {master}")
    return match.group(1).lower()


# A metal-only change file, with the net each pin it names ends on

class Change:
    def __init__(self, path):
        self.path = path
        self.edits = 0
        self.new_nets = []
        self.final = {}
        try:
            text = Path(path).read_text()
        except (OSError, UnicodeDecodeError) as error:
            raise ReadError(f"change file: {error}")
        for number, line in enumerate(text.splitlines(), 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            self.edits += 1
            if words[0] == "net" and len(words) == 2:
                self.new_nets.append(words[1])
            elif words[0] == "disconnect" and len(words) == 3:
                self.final[(words[1], words[2])] = None
            elif words[0] == "connect" and len(words) == 4:
                self.final[(words[1], words[2])] = words[3]
            else:
                raise ReadError(f"{path}:{number}: unparsed change line: {line.strip()}")
        if not self.final:
            raise ReadError(f"{path}: no connect or disconnect line")

    def named(self, inst):
        return {pin for name, pin in self.final if name == inst}

    def puts_on(self, where, net):
        return net is not None and self.final.get(tuple(where)) == net


# The pool as the flow's settings define it
class Pool:
    def __init__(self, settings):
        try:
            recipe = [item.split(":") for item in settings["SPARE_CLUSTER"].split()]
            self.recipe = [(master, int(count)) for master, count in recipe]
            self.tie_low = settings["SPARE_TIE_LOW"]
            self.tie_high = settings["SPARE_TIE_HIGH"]
            self.columns = 1 + int(settings["SPARE_EAST_COLUMNS"])
            self.grid_rows = int(settings["SPARE_GRID_ROWS"])
            self.cluster_rows = int(settings["SPARE_CLUSTER_ROWS"])
        except (KeyError, ValueError) as error:
            raise ReadError(f"spare settings unreadable: {error}")
        self.kinds = [kind_of(master) for master, _ in self.recipe]
        self.clusters = [f"c{column}{row}" for column in range(self.columns) for row in range(self.grid_rows)]
        self.expected = {}
        for cluster in self.clusters:
            for master, count in self.recipe:
                for index in range(count):
                    self.expected[f"spare_{cluster}_{kind_of(master)}_{index}"] = (master, cluster, "gate")
            for row in range(self.cluster_rows):
                self.expected[f"spare_{cluster}_tie_low{row}"] = (self.tie_low, cluster, "tie_low")
            self.expected[f"spare_{cluster}_tie_high"] = (self.tie_high, cluster, "tie_high")
        for name, (master, cluster, role) in self.expected.items():
            if role == "gate" and SCAN_FLOP.match(master):
                self.expected[name] = (master, cluster, "flop")


def centre(component, lef):
    master = lef.master(component["master"])
    width, height = master["width"], master["height"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component["x"] + width / 2, component["y"] + height / 2


# Structure

class Checker:
    def __init__(self, layout, lef, pool, change=None):
        self.layout = layout
        self.lef = lef
        self.pool = pool
        self.change = change
        self.used = set()
        self.netlist = Netlist(layout, lef)
        self.problems = []

    def fail(self, text):
        self.problems.append(text)

    def net(self, inst, pin):
        return self.netlist.net_of.get((inst, pin))

    def loads(self, net):
        return self.netlist.loads(net) if net else []

    def drivers(self, net):
        found = []
        for inst, pin in self.layout.nets.get(net, []):
            if inst == "PIN":
                if self.layout.pins.get(pin, {}).get("direction") == "INPUT":
                    found.append(("port", pin))
            elif self.netlist.direction(inst, pin) == "OUTPUT":
                found.append(("pin", (inst, pin)))
        return found

    def source(self, net, allow):
        """Walks back from a net through cells that allow() passes; the driver reached and the cells passed."""
        passed = []
        for _ in range(64):
            drivers = self.drivers(net) if net else []
            if len(drivers) != 1:
                return None, passed
            kind, where = drivers[0]
            if kind == "port":
                return ("port", where), passed
            inst, pin = where
            master = self.netlist.master(inst)
            inputs = self.netlist.inputs(inst)
            if not allow(master) or len(inputs) != 1:
                return ("pin", inst, pin), passed
            passed.append(inst)
            net = self.net(inst, inputs[0])
        return None, passed

    def sinks(self, net):
        """Load pins and ports reached from a net through buffers and inverters."""
        found = []
        frontier = [net]
        for _ in range(64):
            following = []
            for current in frontier:
                for kind, where in self.loads(current):
                    master = self.netlist.master(where[0]) if kind == "pin" else ""
                    if BUFFER.match(master) or INVERTER.match(master):
                        output = self.net(where[0], self.netlist.output(where[0]))
                        if output:
                            following.append(output)
                        else:
                            found.append(("unloaded", where[0]))
                    else:
                        found.append((kind, where))
            if not following:
                return found
            frontier = following
        found.append(("loop", net))
        return found

    def tie_nets(self):
        """Nets driven by the low ties, by cluster."""
        low = defaultdict(set)
        for name, (_, cluster, role) in self.pool.expected.items():
            if role == "tie_low" and name in self.layout.components:
                net = self.net(name, "L")
                if net:
                    low[cluster].add(net)
        return low

    def run(self):
        components = self.layout.components
        spares = sorted(name for name in components if name.startswith("spare_"))
        for name in spares:
            if name not in self.pool.expected:
                self.fail(f"{name}: not a cell of the spare pool")
            elif components[name]["master"] != self.pool.expected[name][0]:
                self.fail(f"{name}: master {components[name]['master']}, expected {self.pool.expected[name][0]}")
        for name in self.pool.expected:
            if name not in components:
                self.fail(f"{name}: missing")

        low = self.tie_nets()
        if self.change:
            self.follow_change()
        for name in spares:
            if name not in self.pool.expected:
                continue
            _, cluster, role = self.pool.expected[name]
            named = self.change.named(name) if self.change else set()
            if components[name]["status"] != "FIXED":
                self.fail(f"{name}: {components[name]['status']}, not FIXED")
            if role == "gate":
                self.gate(name, low[cluster], named)
            elif role == "flop":
                self.flop(name, low[cluster], named)
            elif role == "tie_low":
                self.tie(name, cluster)
            else:
                net = self.net(name, "H")
                changed = [where for _, where in self.loads(net) if self.change and self.change.puts_on(where, net)]
                loads = [where for _, where in self.loads(net) if where not in changed]
                if changed:
                    self.used.add(name)
                if loads:
                    self.fail(f"{name}: drives {len(loads)} loads on {net}")
        return spares

    def follow_change(self):
        """Every pin that the change names must be on the net that it gives."""
        components = self.layout.components
        for (inst, pin), wanted in sorted(self.change.final.items()):
            if inst not in components:
                self.fail(f"{inst}: named by the change, not in the layout")
                continue
            if inst.startswith("spare_"):
                self.used.add(inst)
            net = self.net(inst, pin)
            if net is not None and wanted is None and len(self.layout.nets[net]) == 1:
                net = None
            if net != wanted:
                self.fail(f"{inst} {pin}: on {net or 'no net'}, the change puts it on {wanted or 'no net'}")
        for net in self.change.new_nets:
            if net not in self.layout.nets:
                self.fail(f"net {net} of the change is not in the layout")

    # A pin that the change names was checked against it; the others keep the
    # connections of an unused spare.
    def gate(self, name, low, named=frozenset()):
        for pin in self.netlist.inputs(name):
            net = self.net(name, pin)
            if pin not in named and net not in low:
                self.fail(f"{name}: input {pin} on {net or 'no net'}, not on a low tie net of its cluster")
        output = self.netlist.output(name)
        net = self.net(name, output)
        if output not in named and net and (len(self.layout.nets[net]) > 1):
            self.fail(f"{name}: output {output} connected ({net})")

    def flop(self, name, low, named=frozenset()):
        if "D" not in named and self.net(name, "D") not in low:
            self.fail(f"{name}: D on {self.net(name, 'D') or 'no net'}, not on a low tie net of its cluster")

        # ungated core clock, through the tree's buffers
        net = self.net(name, "CLK")
        root, passed = self.source(net, lambda master: BUFFER.match(master) or INVERTER.match(master))
        if "CLK" in named:
            pass
        elif root != ("port", CLOCK_PORT) or not passed:
            where = root[1] if root else "no single driver"
            self.fail(f"{name}: CLK on {net}, which is not a leaf of the ungated {CLOCK_PORT} tree (reaches {where})")
        elif sum(1 for inst in passed if INVERTER.match(self.netlist.master(inst))) % 2:
            self.fail(f"{name}: CLK on {net} is inverted")

        net = self.net(name, "SE")
        root, _ = self.source(net, lambda master: BUFFER.match(master))
        if "SE" not in named and root != ("port", SCAN_ENABLE_PORT):
            self.fail(f"{name}: SE on {net or 'no net'}, not on the {SCAN_ENABLE_PORT} tree")

        net = self.net(name, "SI")
        root, _ = self.source(net, lambda master: BUFFER.match(master) or INVERTER.match(master))
        chained = root is not None and (
            (root[0] == "port" and root[1].startswith("scan_in"))
            or (root[0] == "pin" and SCAN_FLOP.match(self.netlist.master(root[1])) and root[2] == "QN"))
        if "SI" not in named and not chained:
            self.fail(f"{name}: SI on {net or 'no net'}, not driven along a scan chain")

        if "QN" in named:
            return
        net = self.net(name, "QN")
        sinks = self.sinks(net) if net else []
        if not sinks:
            self.fail(f"{name}: QN drives nothing")
        for kind, where in sinks:
            if kind == "port" and where.startswith("scan_out"):
                continue
            if kind == "pin" and where[1] == "SI" and SCAN_FLOP.match(self.netlist.master(where[0])):
                continue
            if kind == "pin" and self.change and self.change.final.get(where):
                continue
            self.fail(f"{name}: QN reaches {where if kind != 'pin' else ' '.join(where)}, not a scan input or scan output")

    def tie(self, name, cluster):
        net = self.net(name, "L")
        if net is None:
            self.fail(f"{name}: output unconnected")
            return
        if len(self.drivers(net)) != 1:
            self.fail(f"{name}: {net} has {len(self.drivers(net))} drivers")
        prefix = f"spare_{cluster}_"
        for kind, where in self.loads(net):
            if kind == "pin" and self.change and self.change.puts_on(where, net):
                if not where[0].startswith(prefix):
                    self.used.add(name)
                continue
            if kind != "pin" or not where[0].startswith(prefix) or "_tie_" in where[0]:
                self.fail(f"{name}: drives {where if kind != 'pin' else ' '.join(where)}, not a spare input of {cluster}")


def compare_insertion(layout, inserted, problems):
    before = {name: part for name, part in inserted.components.items() if name.startswith("spare_")}
    after = {name: part for name, part in layout.components.items() if name.startswith("spare_")}
    if not before:
        problems.append("insertion DEF holds no spares")
    for name, part in sorted(before.items()):
        if name not in after:
            problems.append(f"{name}: removed since insertion")
            continue
        now = after[name]
        for key in ("master", "x", "y", "orient", "status"):
            if now[key] != part[key]:
                problems.append(f"{name}: {key} {now[key]} against {part[key]} at insertion")
    for name in sorted(set(after) - set(before)):
        problems.append(f"{name}: not in the insertion DEF")
    return len(before)


# Units, by the rule of scripts/unit_size.py: a logic cell goes to the unit
# whose flops, clock gates or SRAMs it feeds, else to the unit that drives it,
# else to the unit that takes most of its loads.

def attribute(layout, library):
    parts = unit_size.build_parts()
    units = defaultdict(list)
    for part in parts:
        if part.unit:
            units[part.unit].append(part)
    top_part = parts[-1]
    head = [min(other.index for other in parts if other.unit == part.unit) for part in parts]

    cells = []
    inputs = defaultdict(list)
    outputs = defaultdict(list)
    position = {}
    for name, component in layout.components.items():
        master = component["master"]
        if PHYSICAL.match(master) or name.startswith("spare_"):
            continue
        cell = library.get(master)
        if cell is None:
            raise ReadError(f"no Liberty cell {master} (instance {name})")
        plain = name.replace("\\", "")
        part = unit_size.named_part(plain, parts, units)
        if cell.boundary and part is None:
            raise ReadError(f"{name} ({master}) belongs to no unit")
        position[name] = len(cells)
        cells.append((name, cell, part))

    driver = {}
    loads = defaultdict(list)
    input_nets = set()
    output_nets = set()
    for net, connections in layout.nets.items():
        for inst, pin in connections:
            if inst == "PIN":
                direction = layout.pins.get(pin, {}).get("direction")
                (input_nets if direction == "INPUT" else output_nets).add(net)
                continue
            index = position.get(inst)
            if index is None:
                continue
            cell = cells[index][1]
            direction = cell.pins.get(pin) or cell.pins.get(re.sub(r"\\?\[\d+\\?\]$", "", pin))
            if direction is None:
                raise ReadError(f"{cell.name} has no pin {pin} (instance {inst})")
            if direction == "output":
                if net in driver:
                    raise ReadError(f"net {net} has two drivers")
                driver[net] = index
                outputs[index].append(net)
            elif direction == "input":
                loads[net].append(index)
                inputs[index].append(net)

    class Node:
        __slots__ = ("inputs", "outputs")

    nodes = []
    for index in range(len(cells)):
        node = Node()
        node.inputs = inputs[index]
        node.outputs = outputs[index]
        nodes.append((node, cells[index][1], cells[index][2]))

    logic = [index for index, (_, cell, _) in enumerate(cells) if not cell.boundary]
    order = unit_size.topological(nodes, logic, loads)

    forward = {}
    for index in reversed(order):
        result = 0
        for net in outputs[index]:
            for load in loads[net]:
                _, cell, part = cells[load]
                result |= (1 << part.index) if cell.boundary else forward[load]
        forward[index] = result
    backward = {}
    for index in order:
        result = 0
        for net in inputs[index]:
            source = driver.get(net)
            if source is None:
                if net in input_nets:
                    result |= 1 << top_part.index
                continue
            _, cell, part = cells[source]
            result |= (1 << part.index) if cell.boundary else backward[source]
        backward[index] = result

    unit_of = {}
    chosen = {}
    rules = Counter()
    unattributed = Counter()
    for index in reversed(order):
        votes = Counter()
        for net in outputs[index]:
            if net in output_nets:
                votes[top_part.index] += 1
            for load in loads[net]:
                _, load_cell, load_part = cells[load]
                votes[(load_part if load_cell.boundary else chosen[load]).index] += 1
        unit, rule = unit_size.pick(forward[index], backward[index], votes, lambda i: head[i], None, top_part.index)
        chosen[index] = parts[unit]
        rules[rule] += 1
        name, cell, _ = cells[index]
        if rule == "no loads":
            unattributed[name] += 1
        else:
            unit_of[name] = parts[unit].unit or "top"
    for name, cell, part in cells:
        if cell.boundary:
            unit_of[name] = part.unit or "top"
    return unit_of, rules, unattributed


ORIGINS = [
    (re.compile(r"^(input|output)\d+$"), "port buffers"),
    (re.compile(r"^hold\d+$"), "hold buffers"),
    (re.compile(r"^(clkbuf|clkload|sram_clock_buffer|sram_clock_branch)"), "clock buffers"),
    (re.compile(r"^(rebuffer|load_slew|split|max_length|wire)\d+$"), "repair buffers"),
    (re.compile(r"^scan_(en|out)_buffer"), "scan buffers"),
]


def origin(name):
    for pattern, kind in ORIGINS:
        if pattern.match(name):
            return kind
    return "other cells"


def distances(layout, lef, unit_of, spares, pool):
    points = defaultdict(list)
    for name, unit in unit_of.items():
        points[unit].append(centre(layout.components[name], lef))
    targets = defaultdict(list)
    for name in spares:
        if pool.expected.get(name, (None, None, ""))[2] in ("gate", "flop"):
            targets[name.split("_")[2]].append(centre(layout.components[name], lef))
    table = {}
    for unit in UNIT_NAMES:
        cells = np.array(points.get(unit, []), dtype=float).reshape(-1, 2)
        for kind in pool.kinds:
            spots = np.array(targets.get(kind, []), dtype=float).reshape(-1, 2)
            if not len(cells) or not len(spots):
                table[(unit, kind)] = None
                continue
            worst = 0.0
            for start in range(0, len(cells), 4096):
                block = cells[start:start + 4096]
                span = np.abs(block[:, None, 0] - spots[None, :, 0]) + np.abs(block[:, None, 1] - spots[None, :, 1])
                worst = max(worst, float(span.min(axis=1).max()))
            table[(unit, kind)] = worst
    return table, {unit: len(points.get(unit, [])) for unit in UNIT_NAMES}


# Report

def table(header, rows, left=1):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)

    def line(row):
        return " ".join(str(value).ljust(widths[column]) if column < left else str(value).rjust(widths[column])
                        for column, value in enumerate(row)).rstrip()

    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def core_map(layout, lef, pool, spares, step):
    left, bottom, right, top = layout.core()
    columns = int(np.ceil((right - left) / step))
    rows = int(np.ceil((top - bottom) / step))
    grid = [[" ." for _ in range(columns)] for _ in range(rows)]

    def square(x, y):
        return min(rows - 1, max(0, int((y - bottom) // step))), min(columns - 1, max(0, int((x - left) // step)))

    for component in layout.components.values():
        master = lef.master(component["master"])
        if master["class"] != "BLOCK":
            continue
        x0, y0 = component["x"], component["y"]
        x1, y1 = x0 + master["width"], y0 + master["height"]
        for row in range(rows):
            for column in range(columns):
                overlap_x = min(x1, left + (column + 1) * step) - max(x0, left + column * step)
                overlap_y = min(y1, bottom + (row + 1) * step) - max(y0, bottom + row * step)
                if overlap_x >= 0.5 * step and overlap_y >= 0.5 * step:
                    grid[row][column] = "[]"
    members = defaultdict(list)
    for name in spares:
        if name in pool.expected:
            members[pool.expected[name][1]].append(centre(layout.components[name], lef))
    for cluster, spots in members.items():
        x = sum(spot[0] for spot in spots) / len(spots)
        y = sum(spot[1] for spot in spots) / len(spots)
        row, column = square(x, y)
        grid[row][column] = cluster[1:]
    lines = [f"{'':>6}+{'--' * columns}+"]
    for row in range(rows - 1, -1, -1):
        label = f"{bottom + row * step:6.0f}" if row % 4 == 0 else " " * 6
        lines.append(f"{label}|{''.join(grid[row])}|")
    lines.append(f"{'':>6}+{'--' * columns}+")
    ticks = "".join(f"{left + column * step:<8.0f}" for column in range(0, columns, 4))
    lines.append(f"{'':>7}{ticks}")
    return lines


def scan_hops(checker, spares):
    """Each spare flop's hop from the cell or port that drives its SI, longest first."""
    layout, lef = checker.layout, checker.lef
    passing = lambda master: BUFFER.match(master) or INVERTER.match(master)  # noqa: E731
    hops = []
    for name in spares:
        if checker.pool.expected.get(name, (None, None, ""))[2] != "flop":
            continue
        root, _ = checker.source(checker.net(name, "SI"), passing)
        if root is None:
            continue
        if root[0] == "port":
            pin = layout.pins[root[1]]
            if pin["x"] is None:
                continue
            start = (pin["x"], pin["y"])
        else:
            start = centre(layout.components[root[1]], lef)
        end = centre(layout.components[name], lef)
        hops.append((abs(start[0] - end[0]) + abs(start[1] - end[1]), root[1].replace("\\", ""), name))
    return sorted(hops, reverse=True)


def between_spares(checker, name):
    passing = lambda master: BUFFER.match(master) or INVERTER.match(master)  # noqa: E731
    inputs = checker.netlist.inputs(name)
    if len(inputs) != 1:
        return False
    root, _ = checker.source(checker.net(name, inputs[0]), passing)
    sinks = checker.sinks(checker.net(name, checker.netlist.output(name)))
    return (root is not None and root[0] == "pin" and root[1].startswith("spare_")
            and bool(sinks) and all(kind == "pin" and where[0].startswith("spare_") for kind, where in sinks))


def change_section(args, checker, spares, reach, free_reach):
    layout, pool, change = checker.layout, checker.pool, checker.change
    components = layout.components
    used = sorted(checker.used)
    lines = ["Change", "------", ""]
    lines += textwrap.wrap(f"The layout carries the change ``{change.path}`` ({change.edits} edits). Each of the "
                           f"{len(change.final)} pins that it names must be on the net it gives. The {len(used)} "
                           "spares that it uses keep every other pin as an unused spare has it, and every other "
                           "spare must still be unused. Any difference is listed under Checks.", 80) + [""]
    rows = []
    for name in used:
        pins = [f"{pin} {change.final[(name, pin)] or 'open'}" for pin in sorted(change.named(name))]
        master = components[name]["master"] if name in components else "-"
        cluster = pool.expected.get(name, (None, "-"))[1]
        rows.append([name, master, cluster, ", ".join(pins) or "loads on its output"])
    if rows:
        lines += table(["spare", "master", "cluster", "pins as the change gives them"], rows, left=4) + [""]

    distance, _ = reach
    free_distance, _ = free_reach
    bar = args.max_distance
    kinds = Counter(name.split("_")[2] for name in spares if name in pool.expected)
    used_kinds = Counter(name.split("_")[2] for name in used if name in pool.expected)
    rows = []
    for kind in pool.kinds:
        before = [value for (_, other), value in distance.items() if other == kind and value is not None]
        after = {unit: value for (unit, other), value in free_distance.items() if other == kind}
        worst_unit = None
        if after and None not in after.values():
            worst_unit = max(after, key=after.get)
        now = after[worst_unit] if worst_unit else None
        margin = "-" if bar is None or now is None else f"{bar - now:.2f}"
        rows.append([kind, worst_unit or "-", kinds[kind], used_kinds[kind], kinds[kind] - used_kinds[kind],
                     f"{max(before):.1f}" if before else "-", "none" if now is None else f"{now:.1f}", margin])
    for role, kind in (("tie_low", "tie low"), ("tie_high", "tie high")):
        count = sum(1 for name in spares if pool.expected.get(name, (None, None, ""))[2] == role)
        taken = sum(1 for name in used if pool.expected.get(name, (None, None, ""))[2] == role)
        rows.append([kind, "-", count, taken, count - taken, "-", "-", "-"])
    lines += textwrap.wrap("Free spares of each kind and their reach in um, the largest over the units (from the "
                           "farthest unit's cells), for the whole pool and for the free spares alone" +
                           (f". The margin is what is left of the {bar:g} um bar." if bar is not None else "."), 80)
    lines += [""] + table(["kind", "farthest unit", "pool", "used", "free", "pool reach", "free reach", "margin"],
                          rows, left=2)
    lines.append("")

    if bar is None:
        return lines + ["No bar was given (--max-distance), so the free reach is not judged.", ""]
    over = [(unit, kind, value) for (unit, kind), value in sorted(free_distance.items())
            if distance[(unit, kind)] is not None and (value is None or value > bar)]
    if not over:
        spread = [(bar - value, unit, kind) for (unit, kind), value in free_distance.items() if value is not None]
        margin, unit, kind = min(spread)
        return lines + [f"The free spares of every kind stay within the {bar:g} um bar from every unit.",
                        f"The smallest margin is {margin:.1f} um ({kind}, {unit} unit).", ""]

    def fits(unit, group):
        return any(free_distance.get((unit, kind)) is not None and free_distance[(unit, kind)] <= bar for kind in group)

    lines += [f"Where the free spares of a kind lie beyond the {bar:g} um bar, the ECO classes",
              "that need that kind no longer fit within the bar in that unit:", ""]
    for unit, kind, value in over:
        lost = [name for name, groups in ECO_CLASSES
                if any(kind in group and not fits(unit, group) for group in groups)]
        where = f"{value:.2f} um, {value - bar:.2f} um over" if value is not None else "none left"
        if lost:
            names = lost[0] if len(lost) == 1 else ", ".join(lost[:-1]) + " and " + lost[-1]
            verdict = f"the {names} no longer fit{'s' if len(lost) == 1 else ''} there"
        else:
            verdict = "another kind serves every class that takes it"
        lines += textwrap.wrap(f"- {unit}, {kind}: {where}; {verdict}", 80, subsequent_indent="  ")
    return lines + [""]


def report(args, checker, spares, inserted_count, attribution, reach, free_reach=None):
    layout, lef, pool = checker.layout, checker.lef, checker.pool
    components = layout.components
    left, bottom, right, top = layout.core()
    core_area = (right - left) * (top - bottom)
    lines = ["Spare cells", "===========", "",
             f"Layout ``{args.def_path}``, core {right - left:.2f} x {top - bottom:.2f} um",
             f"({core_area:.1f} um2). Areas are the LEF sizes.", "",
             "A cell counts as a spare only when its name is on the pool's list that the",
             "flow settings give (cluster, kind and serial), its master is the listed one",
             "and its connections are those of a spare: every gate input on a low tie net",
             "of its own cluster and the output unconnected, each flop with D tied low,",
             "CLK on a leaf of the ungated clock tree, SE on the scan enable tree and SI",
             "and QN on a scan chain only, each low tie driving spare inputs of its own",
             "cluster only and the high tie driving nothing. A functional cell drives or",
             "takes a functional net, so it cannot pass, and any cell with the prefix",
             "``spare_`` that does not is listed under Checks.", ""]

    # count and area
    by_master = Counter(components[name]["master"] for name in spares)
    masters = [master for master, _ in pool.recipe] + [pool.tie_low, pool.tie_high]
    masters += sorted(set(by_master) - set(masters))
    rows = []
    total_area = 0.0
    for master in masters:
        count = by_master.get(master, 0)
        area = lef.master(master)["width"] * lef.master(master)["height"]
        total_area += count * area
        rows.append([kind_of(master), master, vt_of(master), count, f"{count / len(pool.clusters):g}",
                     f"{area:.4f}", f"{count * area:.2f}"])
    rows.append(["all", "", "", len(spares), f"{len(spares) / len(pool.clusters):g}", "", f"{total_area:.2f}"])
    vt_count = Counter(vt_of(components[name]["master"]) for name in spares)
    lines += ["Count", "-----", ""]
    lines += table(["kind", "master", "Vt", "cells", "a cluster", "area (um2)", "total (um2)"], rows, left=3)
    lines += ["", f"By Vt the spares are RVT {vt_count['RVT']}, LVT {vt_count['LVT']} and SLVT {vt_count['SLVT']}. "
              f"They take {total_area:.2f} um2,", f"{100 * total_area / core_area:.2f}% of the core area.", ""]

    # clusters
    members = defaultdict(list)
    for name in spares:
        if name in pool.expected:
            members[pool.expected[name][1]].append(name)
    rows = []
    for cluster in pool.clusters:
        names = members.get(cluster, [])
        if not names:
            rows.append([cluster, "", "", "", 0, "0.00"])
            continue
        boxes = []
        for name in names:
            master = lef.master(components[name]["master"])
            x, y = components[name]["x"], components[name]["y"]
            boxes.append((x, y, x + master["width"], y + master["height"]))
        x0, y0 = min(box[0] for box in boxes), min(box[1] for box in boxes)
        x1, y1 = max(box[2] for box in boxes), max(box[3] for box in boxes)
        area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in boxes)
        rows.append([cluster, f"{(x0 + x1) / 2:.2f}", f"{(y0 + y1) / 2:.2f}", f"{x1 - x0:.2f} x {y1 - y0:.2f}",
                     len(names), f"{area:.2f}"])
    lines += ["Clusters", "--------", "",
              "A cluster is named by its grid column (0 on the axis of the channel between",
              "the SRAM copies, then eastward) and its grid row (0 at the south). The",
              "position is the centre of the box around its cells.", ""]
    lines += table(["cluster", "x (um)", "y (um)", "box (um)", "cells", "area (um2)"], rows)
    lines.append("")

    if inserted_count is not None:
        lines += [f"The {inserted_count} spares of ``{args.insertion}`` were compared with the",
                  "layout by master, location, orientation and placement status. Any difference",
                  "is listed under Checks.", ""]

    hops = scan_hops(checker, spares)
    if hops:
        length, source, name = hops[0]
        lines += [f"The {len(hops)} spare flops sit on the scan chains. The longest hop into one of them is",
                  f"{length:.1f} um (from {source} to {name}).", ""]

    # reach
    unit_of, rules, unattributed, origins = attribution
    distance, unit_counts = reach
    lines += ["Reach", "-----", "",
              "Largest Manhattan distance (um) from a cell of each unit (placement centre)",
              "to the nearest spare of each kind (cell centre). Flops, clock gates and",
              "SRAMs are given to their unit by name and every other cell as",
              "``scripts/unit_size.py`` does (the unit whose flops, clock gates or SRAMs it",
              "feeds, else the one that drives it, else the one that takes most of its",
              "loads). Fill, decap and taps are no unit's cells.", ""]
    rows = []
    for unit in UNIT_NAMES:
        values = [distance[(unit, kind)] for kind in pool.kinds]
        rows.append([unit, f"{unit_counts[unit]:,}"] + ["-" if value is None else f"{value:.1f}" for value in values])
    lines += table(["unit", "cells"] + pool.kinds, rows)
    figures = [(value, unit, kind) for (unit, kind), value in distance.items() if value is not None]
    worst = max(figures) if figures else None
    if worst is not None:
        lines += ["", f"The largest distance is {worst[0]:.1f} um, from the {worst[1]} unit to its nearest {worst[2]}."]
    by_origin = Counter(origins[name] for name in unit_of)
    lines += ["", "Cells by origin: " + ", ".join(f"{count:,} {kind}" for kind, count in sorted(by_origin.items())) + ".",
              "The logic cells went by the rule as follows: " +
              ", ".join(f"{rules[rule]:,} {rule}" for rule in ("feeds one", "driven from one", "most loads")) + "."]
    hop_cells = [name for name in unattributed if between_spares(checker, name)]
    others = sorted(set(unattributed) - set(hop_cells))
    text = f"{len(unattributed)} cells feed no flop, clock gate, SRAM or output and are driven by none, so they have no unit"
    if unattributed:
        text += f": {len(hop_cells)} stand on scan hops from one spare flop to another"
        if others:
            text += f", and {len(others)} do not ({', '.join(others)})"
    lines += [text + ".", ""]

    if checker.change:
        lines += change_section(args, checker, spares, reach, free_reach)

    lines += ["Map", "---", "",
              f"The core in {args.map_step:g} um squares, north up, with [] for the SRAMs and the column and",
              "row digits of each cluster at its centre. The coordinates are in um.", "", "::", ""]
    lines += ["  " + line for line in core_map(layout, lef, pool, spares, args.map_step)]
    lines.append("")
    return lines, worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF")
    parser.add_argument("--insertion", help="DEF written right after the spares were inserted")
    parser.add_argument("--max-distance", type=float, help="largest allowed distance to a spare of each kind (um)")
    parser.add_argument("--config", default=str(ROOT / "flow" / "config.mk"))
    parser.add_argument("--liberty", action="append", help="Liberty file (repeat); the kit's slow corner by default")
    parser.add_argument("--map-step", type=float, default=5.0, help="side of a map square (um)")
    parser.add_argument("--change", help="metal-only change file that the layout carries")
    parser.add_argument("--out")
    args = parser.parse_args()

    try:
        settings = flow_settings(args.config)
        pool = Pool(settings)
        layout, lef = read_layout(args.def_path, settings)
        inserted = Def(args.insertion) if args.insertion else None
        library = unit_size.read_liberty(args.liberty or unit_size.default_liberty())
        change = Change(args.change) if args.change else None
        checker = Checker(layout, lef, pool, change)
        spares = checker.run()
        problems = checker.problems
        inserted_count = compare_insertion(layout, inserted, problems) if inserted else None
        unit_of, rules, unattributed = attribute(layout, library)
        origins = {name: origin(name) for name in unit_of}
        reach = distances(layout, lef, unit_of, spares, pool)
        free_reach = None
        if change:
            free_reach = distances(layout, lef, unit_of, [name for name in spares if name not in checker.used], pool)
        lines, worst = report(args, checker, spares, inserted_count, (unit_of, rules, unattributed, origins), reach,
                              free_reach)
    except (LayoutError, ReadError, unit_size.SizeError, OSError, KeyError, UnicodeDecodeError) as error:
        print(f"spare_report: cannot read the layout: {error}")
        return 2

    if args.max_distance is not None:
        for (unit, kind), value in sorted(reach[0].items()):
            if value is not None and value > args.max_distance:
                problems.append(f"{unit}: nearest {kind} {value:.1f} um away, over {args.max_distance:g} um")
    if not spares:
        problems.insert(0, "no spare cells in the layout")

    lines += ["Checks", "------", ""]
    if problems:
        lines += [f"{len(problems)} problem{'s' if len(problems) > 1 else ''}:", ""] + [f"- {problem}" for problem in problems[:40]]
        if len(problems) > 40:
            lines.append(f"- and {len(problems) - 40} more")
    else:
        held = [f"the structure of all {len(spares)} spares"]
        if change:
            held[0] += f" ({len(checker.used)} used as the change gives)"
        if inserted_count is not None:
            held.append("no change since insertion")
        if args.max_distance is not None:
            held.append(f"every distance within {args.max_distance:g} um")
        lines.append("All checks hold: " + ", ".join(held) + ".")
    lines += ["", f"spare_report {'FAIL' if problems else 'PASS'}: {len(spares)} spares"
              + (f" ({len(checker.used)} used by the change)" if change else "")
              + f", {len(problems)} problem{'' if len(problems) == 1 else 's'}"
              + (f", largest distance {worst[0]:.1f} um" if worst else "")]
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.out:
        try:
            Path(args.out).write_text(text)
        except OSError as error:
            print(f"spare_report: cannot write {args.out}: {error}")
            return 2
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
