#!/usr/bin/env python3
"""Derives the metal-only change file that builds a new logic cone from free spare cells of a released layout."""

import argparse
import bisect
import difflib
import gzip
import math
import multiprocessing
import os
import random
import re
import subprocess
import sys
from collections import Counter, defaultdict
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
import spare_report  # noqa: E402
import unit_size  # noqa: E402
from utilization import LayoutError, flow_settings, read_layout  # noqa: E402

SYNTHESIS = ROOT / "tools" / "eco_cone_synth.sh"
COPY = ROOT / "scripts" / "eco_copy.py"
TOP = "eco_cone"
LIB_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lib" / "NLDM"
VT_OF_SUFFIX = {"R": "RVT", "L": "LVT", "SL": "SLVT"}

# Reach commitment of the pool (Bamako-TSU plan, section Spare cells)
REACH_BAR = 34.0

# Wire model: the platform's signal wire, and routes 20% longer than the
# rectilinear spanning tree of their pins
WIRE_RESISTANCE = 0.0323
WIRE_CAPACITANCE = 0.173
ROUTE_FACTOR = 1.2
CLOCK_SLEW = 35.0
INPUT_SLEW = 20.0

# Placement cost, in ps: the latest arrival, the time by which paths through
# each gate pass the budget, the delay that the added load gives the source
# flops' other paths, a little for wire and much for every um over the bar
DEFICIT_WEIGHT = 0.1
SOURCE_WEIGHT = 0.2
WIRE_WEIGHT = 0.005
OVER_BAR_WEIGHT = 100.0
# Timing comes first: a placement later than the cone's target costs far more
# than any reach lost, so the reach bar is kept only where the path allows.
LATE_WEIGHT = 1000.0

# Search: eight annealing runs from their own seeds, then moves that gain
PLACEMENT_RUNS = 8
ANNEAL_MOVES = 25000
ANNEAL_HOT = 300.0
ANNEAL_COLD = 0.1
POLISH_ROUNDS = 6

CONSTANTS = ("1'b0", "1'b1")
REFUSED = 3
UNABLE = 2


class Refusal(Exception):
    pass


class DeriveError(Exception):
    pass


# Cone description

class Input:
    def __init__(self, name, msb, lsb, inverted, pins):
        self.name = name
        self.msb = msb
        self.lsb = lsb
        self.inverted = inverted
        self.pins = pins
        self.nets = []

    @property
    def width(self):
        return abs(self.msb - self.lsb) + 1

    def bits(self):
        step = -1 if self.msb >= self.lsb else 1
        return list(range(self.msb, self.lsb + step, step))


class Cone:
    def __init__(self, path):
        self.path = Path(path)
        self.name = self.path.stem
        self.source = None
        self.budget = None
        self.target = None
        self.inputs = []
        self.logic = []
        self.outputs = []
        self.attach = []
        self.stays = []
        try:
            lines = self.path.read_text().splitlines()
        except OSError as error:
            raise DeriveError(f"cannot read {path}: {error}")
        for number, line in enumerate(lines, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            try:
                self.statement(text)
            except (ValueError, IndexError):
                raise DeriveError(f"{path} line {number}: cannot read '{text}'")
            except DeriveError as error:
                raise DeriveError(f"{path} line {number}: {error}")
        if self.source is None or self.budget is None:
            raise DeriveError(f"{path}: needs a source and a budget line")
        if self.target is None:
            self.target = self.budget
        if not self.inputs or not self.outputs:
            raise DeriveError(f"{path}: needs at least one input and one output")
        outputs = {name for name, _ in self.outputs}
        attached = {output for output, _, _, _ in self.attach}
        if outputs != attached:
            raise DeriveError(f"{path}: every output needs exactly one attach line ({', '.join(sorted(outputs ^ attached))})")

    def statement(self, text):
        keyword, rest = (text.split(None, 1) + [""])[:2]
        if keyword == "source":
            self.source = rest.strip()
        elif keyword == "budget":
            self.budget = float(rest)
        elif keyword == "target":
            self.target = float(rest)
        elif keyword == "input":
            match = re.match(r"(\w+)(?:\[(\d+):(\d+)\])?\s+(~\s*)?(\S+)\s+(\w+)$", rest)
            if match is None:
                raise DeriveError("expected: input NAME[MSB:LSB] [~] INSTANCE PIN")
            name, msb, lsb, inverted, instance, pin = match.groups()
            msb, lsb = (int(msb), int(lsb)) if msb is not None else (0, 0)
            single = Input(name, msb, lsb, bool(inverted), [])
            span = re.match(r"(.*)\[(\d+):(\d+)\](.*)$", instance)
            if span:
                high, low = int(span.group(2)), int(span.group(3))
                step = -1 if high >= low else 1
                indices = list(range(high, low + step, step))
                if len(indices) != single.width:
                    raise DeriveError(f"{instance} spans {len(indices)} bits, {name} has {single.width}")
                single.pins = [(f"{span.group(1)}[{index}]{span.group(4)}", pin) for index in indices]
            elif single.width == 1:
                single.pins = [(instance, pin)]
            else:
                raise DeriveError(f"{name} has {single.width} bits and {instance} names one")
            self.inputs.append(single)
        elif keyword == "logic":
            match = re.match(r"(\w+)\s*=\s*(\w+)\s*\((.*)\)$", rest)
            if match is None:
                raise DeriveError("expected: logic NAME = MODULE(ARGUMENT, ..)")
            arguments = [argument.strip() for argument in match.group(3).split(",") if argument.strip()]
            self.logic.append((match.group(1), match.group(2), arguments))
        elif keyword == "output":
            match = re.match(r"(\w+)\s*=\s*(.+)$", rest)
            if match is None:
                raise DeriveError("expected: output NAME = EXPRESSION")
            self.outputs.append((match.group(1), match.group(2)))
        elif keyword == "attach":
            match = re.match(r"(\w+)\s+(\S+)\s+(\w+)\s+replacing\s+(\w+)$", rest)
            if match is None:
                raise DeriveError("expected: attach OUTPUT INSTANCE PIN replacing INPUT")
            self.attach.append(match.groups())
        elif keyword == "stays":
            match = re.match(r"(\w+)\s+(\S+)\s+(\w+)$", rest)
            if match is None:
                raise DeriveError("expected: stays INPUT INSTANCE PIN")
            self.stays.append(match.groups())
        else:
            raise DeriveError(f"unknown keyword '{keyword}'")

    def input(self, name):
        for single in self.inputs:
            if single.name == name:
                return single
        raise DeriveError(f"{self.path}: no input {name}")


# Base layout

class Base:
    def __init__(self, def_path, settings):
        self.def_path = def_path
        self.layout, self.lef = read_layout(def_path, settings)
        self.pool = spare_report.Pool(settings)
        self.checker = spare_report.Checker(self.layout, self.lef, self.pool)
        self.netlist = self.checker.netlist

    def instance(self, written):
        components = self.layout.components
        for name in (written, written.replace("[", "\\[").replace("]", "\\]")):
            if name in components:
                return name
        raise Refusal(f"no instance {written} in {self.def_path}")

    def position(self, name):
        return spare_report.centre(self.layout.components[name], self.lef)

    def net(self, name, pin):
        return self.netlist.net_of.get((name, pin))

    def master(self, name):
        return self.layout.components[name]["master"]

    def pin_direction(self, name, pin):
        pins = self.lef.master(self.master(name))["pins"]
        if pin not in pins:
            raise Refusal(f"{name} ({self.master(name)}) has no pin {pin}")
        return pins[pin][0]


def resolve(cone, base):
    """Finds every attach point of the description in the layout and checks it."""
    for single in cone.inputs:
        single.nets = []
        for written, pin in single.pins:
            name = base.instance(written)
            if base.pin_direction(name, pin) != "OUTPUT":
                raise Refusal(f"input {single.name}: {written} {pin} is not an output pin")
            net = base.net(name, pin)
            if net is None:
                raise Refusal(f"input {single.name}: {written} {pin} drives no net")
            single.nets.append((net, name, pin))

    attach = []
    for output, written, pin, replaced in cone.attach:
        name = base.instance(written)
        if base.pin_direction(name, pin) != "INPUT":
            raise Refusal(f"attach {output}: {written} {pin} is not an input pin")
        source = cone.input(replaced)
        if source.width != 1:
            raise Refusal(f"attach {output}: {replaced} is not a single bit")
        old_net = source.nets[0][0]
        if base.net(name, pin) != old_net:
            raise Refusal(f"attach {output}: {written} {pin} is on {base.net(name, pin)}, not on {old_net} "
                          f"({replaced}); the description no longer fits the layout")
        declared = {(base.instance(inst), stay_pin) for input_name, inst, stay_pin in cone.stays if input_name == replaced}
        loads = {where for kind, where in base.netlist.loads(old_net) if kind == "pin"} - {(name, pin)}
        if loads != declared:
            extra = sorted(" ".join(item) for item in loads - declared)
            missing = sorted(" ".join(item) for item in declared - loads)
            raise Refusal(f"attach {output}: the other loads of {old_net} differ from the stays lines "
                          f"(not declared: {', '.join(extra) or 'none'}; not found: {', '.join(missing) or 'none'})")
        attach.append((output, name, pin, old_net))
    return attach


# Spares

class Spare:
    def __init__(self, name, master, cluster, position, ties):
        self.name = name
        self.master = master
        self.cluster = cluster
        self.kind = name.split("_")[2]
        self.position = position
        self.ties = ties


def free_spares(base):
    """Spare gates still wired as the insertion left them, by master."""
    checker = base.checker
    low = checker.tie_nets()
    free = defaultdict(list)
    for name, (master, cluster, role) in base.pool.expected.items():
        if role != "gate" or name not in base.layout.components or base.master(name) != master:
            continue
        before = len(checker.problems)
        checker.gate(name, low[cluster])
        clean = len(checker.problems) == before
        del checker.problems[before:]
        if clean:
            ties = {pin: base.net(name, pin) for pin in checker.netlist.inputs(name)}
            free[master].append(Spare(name, master, cluster, base.position(name), ties))
    for spares in free.values():
        spares.sort(key=lambda spare: spare.name)
    return free


def high_tie_net(base, cluster):
    return base.net(f"spare_{cluster}_tie_high", "H")


# Copy, wrapper and synthesis

def make_copy(work, extra):
    out = work / "copy"
    try:
        out_text = str(out.relative_to(ROOT))
    except ValueError:
        raise DeriveError(f"the work folder {work} must lie inside {ROOT}")
    command = [sys.executable, str(COPY), "--out", out_text]
    for patch in extra:
        command += ["--extra", str(Path(patch).resolve())]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        raise DeriveError(f"the patched copy failed:\n{result.stdout}{result.stderr}".rstrip())
    return out / "src"


def port_name(single):
    return f"{single.name}_pin"


def write_wrapper(cone, path):
    ports = []
    for single in cone.inputs:
        width = f"[{single.msb}:{single.lsb}] " if single.width > 1 or single.msb else ""
        ports.append(f"  input  logic {width}{port_name(single)}")
    ports += [f"  output logic {name}" for name, _ in cone.outputs]
    lines = [f"// Generated by scripts/eco_derive.py from {cone.path.name}", f"module {TOP} (",
             ",\n".join(ports), ");", ""]
    for single in cone.inputs:
        width = f"[{single.msb}:{single.lsb}] " if single.width > 1 or single.msb else ""
        lines.append(f"  logic {width}{single.name};")
        lines.append(f"  assign {single.name} = {'~' if single.inverted else ''}{port_name(single)};")
    lines.append("")
    for index, (name, module, arguments) in enumerate(cone.logic):
        lines.append(f"  logic {name};")
        lines.append(f"  {module} logic_{index} ({', '.join(arguments + [name])});")
    lines.append("")
    lines += [f"  assign {name} = {expression};" for name, expression in cone.outputs]
    lines += ["", "endmodule", ""]
    path.write_text("\n".join(lines))


def synthesize(cone, source, wrapper, cells, out):
    command = [str(SYNTHESIS), "--top", TOP, "--cells", " ".join(cells), "--budget", f"{cone.budget:g}",
               "--out", str(out), str(source), str(wrapper)]
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=900)
    except subprocess.TimeoutExpired:
        raise DeriveError("cone synthesis timed out after 900 s")
    except OSError as error:
        raise DeriveError(f"cannot run {SYNTHESIS}: {error}")
    if result.returncode != 0:
        raise DeriveError(f"cone synthesis failed (exit {result.returncode}):\n{(result.stdout + result.stderr).strip()}")
    return result.stdout.strip()


# Synthesized netlist

class Gate:
    def __init__(self, name, master, pins):
        self.name = name
        self.master = master
        self.pins = pins
        self.inputs = {}
        self.output = None
        self.output_pin = None


def read_netlist(path, lef):
    text = re.sub(r"/\*.*?\*/|//[^\n]*", "", Path(path).read_text(), flags=re.S)
    gates = []
    aliases = {}
    for statement in text.split(";"):
        words = statement.strip()
        if not words or re.match(r"(module|input|output|wire|endmodule)\b", words):
            if words.startswith("endmodule"):
                rest = words[len("endmodule"):].strip()
                if rest:
                    raise DeriveError(f"{path}: unread text after endmodule: {rest[:40]}")
            continue
        assign = re.match(r"assign\s+(\S+)\s*=\s*(\S+)$", words)
        if assign:
            aliases[assign.group(1)] = assign.group(2)
            continue
        instance = re.match(r"(\w+)\s+(\S+)\s*\((.*)\)$", words, re.S)
        if instance is None:
            raise DeriveError(f"{path}: cannot read '{words[:60]}'")
        master, name, body = instance.groups()
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*([^()\s]*)\s*\)", body))
        gates.append(Gate(name, master, pins))

    def follow(net):
        for _ in range(16):
            if net not in aliases:
                return net
            net = aliases[net]
        raise DeriveError(f"{path}: assign loop at {net}")

    for gate in gates:
        try:
            directions = lef.master(gate.master)["pins"]
        except LayoutError:
            directions = {}
        for pin, net in gate.pins.items():
            if directions.get(pin, ("INPUT",))[0] == "OUTPUT":
                gate.output, gate.output_pin = follow(net), pin
            else:
                gate.inputs[pin] = follow(net)
    outputs = {name: follow(name) for name in aliases}
    return gates, outputs


SEQUENTIAL = [
    (re.compile(r"^(DHL|DLL)"), "a latch"),
    (re.compile(r"^DFFASR"), "a register with asynchronous set and reset"),
    (re.compile(r"^(DFFL|SDFL)"), "a register on the falling edge"),
    (re.compile(r"^(DFFH|SDFH)"), "a register"),
]


def check_types(gates, free, pool_masters):
    for master, count in sorted(Counter(gate.master for gate in gates).items()):
        if master in pool_masters:
            continue
        what = next((text for pattern, text in SEQUENTIAL if pattern.match(master)), "a cell")
        if what == "a register":
            raise Refusal(f"the cone needs {count} {master} ({what}); the spare flops sit on the ungated clock "
                          "with their scan wiring, and this derivation wires combinational cones only")
        raise Refusal(f"the cone needs {count} {master} ({what}), a type the spare pool lacks")


def shortfall(gates, free):
    short = []
    for master, count in sorted(Counter(gate.master for gate in gates).items()):
        if count > len(free.get(master, [])):
            short.append((master, count, len(free.get(master, []))))
    return short


# Liberty timing at the slow corner

def liberty_groups(text, keyword):
    """Top-level groups of one keyword in a Liberty text, as (argument, body)."""
    pattern = re.compile(rf"\b{keyword}\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{{")
    position = 0
    while True:
        match = pattern.search(text, position)
        if match is None:
            return
        depth = 1
        index = match.end()
        while depth and index < len(text):
            character = text[index]
            if character == "{":
                depth += 1
            elif character == "}":
                depth -= 1
            index += 1
        if depth:
            raise DeriveError(f"unbalanced Liberty group {keyword} ({match.group(1)})")
        yield match.group(1), text[match.end():index - 1]
        position = index


def numbers(text):
    return [float(value) for value in re.findall(r"[-+]?\d*\.?\d+(?:[eE][-+]?\d+)?", text)]


class Table:
    def __init__(self, body):
        first = re.search(r"index_1\s*\(\s*\"([^\"]*)\"", body)
        second = re.search(r"index_2\s*\(\s*\"([^\"]*)\"", body)
        values = re.search(r"values\s*\((.*?)\)\s*;", body, re.S)
        if first is None or second is None or values is None:
            raise DeriveError("Liberty table without index_1, index_2 or values")
        self.slews = numbers(first.group(1))
        self.loads = numbers(second.group(1))
        flat = numbers(values.group(1).replace("\\", " "))
        if len(flat) != len(self.slews) * len(self.loads):
            raise DeriveError("Liberty table of the wrong size")
        width = len(self.loads)
        self.values = [flat[row * width:(row + 1) * width] for row in range(len(self.slews))]


def bracket(axis, value):
    index = min(max(bisect.bisect_left(axis, value) - 1, 0), len(axis) - 2)
    return index, (value - axis[index]) / (axis[index + 1] - axis[index])


def interpolate(values, row, across, column, down):
    low = values[row][column] + (values[row][column + 1] - values[row][column]) * down
    high = values[row + 1][column] + (values[row + 1][column + 1] - values[row + 1][column]) * down
    return low + (high - low) * across


class Arc:
    """One timing arc, worst of rise and fall, for the delay and the output slew."""

    KINDS = ("cell_rise", "cell_fall", "rise_transition", "fall_transition")

    def __init__(self, body):
        tables = {kind: Table(table) for kind in self.KINDS for _, table in liberty_groups(body, kind)}
        if len(tables) != 4:
            raise DeriveError("Liberty arc without its four tables")
        axes = {(tuple(table.slews), tuple(table.loads)) for table in tables.values()}
        if len(axes) != 1:
            raise DeriveError("Liberty arc whose tables differ in their indices")
        self.slews, self.loads = (list(axis) for axis in axes.pop())
        self.tables = [tables[kind].values for kind in self.KINDS]

    def __call__(self, slew, load):
        row, across = bracket(self.slews, slew)
        column, down = bracket(self.loads, load)
        rise, fall, rise_slew, fall_slew = (interpolate(values, row, across, column, down) for values in self.tables)
        return max(rise, fall), max(rise_slew, fall_slew)


class Library:
    """Pin capacitances and delay arcs of the named cells, from the kit's slow-corner Liberty."""

    def __init__(self, masters):
        self.capacitance = {}
        self.arcs = {}
        wanted = defaultdict(set)
        for master in masters:
            suffix = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
            if suffix is None:
                raise DeriveError(f"cannot tell the Vt of {master}")
            wanted[VT_OF_SUFFIX[suffix.group(1)]].add(master)
        for vt, names in wanted.items():
            paths = sorted(LIB_DIR.glob(f"asap7sc7p5t_*_{vt}_SS_nldm_2*.lib*"))
            if not paths:
                raise DeriveError(f"no {vt} slow-corner Liberty in {LIB_DIR}")
            for path in paths:
                opener = gzip.open if path.suffix == ".gz" else open
                with opener(path, "rt") as handle:
                    text = handle.read()
                for name, body in liberty_groups(text, "cell"):
                    if name in names:
                        self.read_cell(name, body)
            missing = names - {master for master, _ in self.capacitance}
            if missing:
                raise DeriveError(f"no slow-corner Liberty cell for {', '.join(sorted(missing))}")

    def read_cell(self, name, body):
        for pin, pin_body in liberty_groups(body, "pin"):
            capacitance = re.search(r"^\s*capacitance\s*:\s*([\d.eE+-]+)", pin_body, re.M)
            self.capacitance[(name, pin)] = float(capacitance.group(1)) if capacitance else 0.0
            for _, timing in liberty_groups(pin_body, "timing"):
                related = re.search(r"related_pin\s*:\s*\"?(\w+)", timing)
                if related and re.search(r"cell_rise", timing):
                    self.arcs[(name, related.group(1), pin)] = Arc(timing)

    def arc(self, master, source, target):
        if (master, source, target) not in self.arcs:
            raise DeriveError(f"no timing arc {source} to {target} in {master}")
        return self.arcs[(master, source, target)]

    def pin_capacitance(self, master, pin):
        return self.capacitance.get((master, pin), 0.0)


def spanning_length(points):
    """Rectilinear minimum spanning tree over the points (um)."""
    if len(points) < 2:
        return 0.0
    remaining = list(points[1:])
    reached = [points[0]]
    best = [abs(point[0] - points[0][0]) + abs(point[1] - points[0][1]) for point in remaining]
    total = 0.0
    while remaining:
        index = min(range(len(remaining)), key=best.__getitem__)
        total += best[index]
        point = remaining.pop(index)
        best.pop(index)
        reached.append(point)
        for other, candidate in enumerate(remaining):
            span = abs(candidate[0] - point[0]) + abs(candidate[1] - point[1])
            if span < best[other]:
                best[other] = span
    return total


# Timing and wire of one placement

class Design:
    """The cone as gates between fixed base pins, with its nets in the order that timing needs."""

    def __init__(self, cone, base, attach, gates, outputs, library):
        self.gates = gates
        self.library = library
        self.index = {gate.name: number for number, gate in enumerate(gates)}
        port_nets = {}
        for single in cone.inputs:
            for bit, (net, name, pin) in zip(single.bits(), single.nets):
                key = f"{port_name(single)}[{bit}]" if single.width > 1 or single.msb else port_name(single)
                port_nets[key] = (net, name, pin)
        self.port_nets = port_nets

        drivers = {}
        for number, gate in enumerate(gates):
            if gate.output is None:
                raise DeriveError(f"cone gate {gate.name} ({gate.master}) has no output")
            drivers[gate.output] = number
        sinks = defaultdict(list)
        for number, gate in enumerate(gates):
            for pin, net in gate.inputs.items():
                if net in CONSTANTS:
                    continue
                if net not in drivers and net not in port_nets:
                    raise DeriveError(f"cone gate {gate.name} pin {pin} is on {net}, which nothing drives")
                sinks[net].append((number, pin))

        # attach points of the outputs
        self.attach = []
        attach_sinks = defaultdict(list)
        for output, name, pin, old_net in attach:
            net = outputs.get(output, output)
            if net not in drivers:
                raise Refusal(f"output {output} is not driven by a cone gate (synthesized as {net})")
            attach_sinks[net].append((name, pin, base.position(name), library.pin_capacitance(base.master(name), pin)))
            self.attach.append((output, net, name, pin, old_net))

        # base input nets: their driver and the loads they keep
        self.inputs = []
        for key, (net, name, pin) in sorted(port_nets.items()):
            if not sinks.get(key):
                continue
            kept = [(inst, load_pin) for kind, (inst, load_pin) in
                    [(kind, where) for kind, where in base.netlist.loads(net) if kind == "pin"]]
            for output, attach_net, attach_name, attach_pin, old_net in self.attach:
                if old_net == net:
                    kept = [item for item in kept if item != (attach_name, attach_pin)]
            kept_points = [base.position(inst) for inst, _ in kept]
            kept_load = sum(library.pin_capacitance(base.master(inst), load_pin) for inst, load_pin in kept)
            origin = base.position(name)
            self.inputs.append({
                "key": key, "net": net, "driver": (name, pin, base.master(name)), "origin": origin,
                "kept_points": kept_points, "kept_load": kept_load, "sinks": sinks[key],
                "before": spanning_length([origin] + kept_points),
            })
        self.internal = []
        for net, number in sorted(drivers.items(), key=lambda item: item[1]):
            self.internal.append({"net": net, "driver": number, "sinks": sinks.get(net, []),
                                  "attach": attach_sinks.get(net, [])})
        self.order = self.topological()
        self.depth = self.levels()
        self.prepare()

    def topological(self):
        driver_of = {entry["net"]: entry["driver"] for entry in self.internal}
        pending = {number: {driver_of[net] for net in gate.inputs.values() if net in driver_of}
                   for number, gate in enumerate(self.gates)}
        order = []
        ready = sorted(number for number, needs in pending.items() if not needs)
        done = set()
        while ready:
            number = ready.pop(0)
            order.append(number)
            done.add(number)
            for other, needs in pending.items():
                if other not in done and other not in ready and number in needs and needs <= done:
                    ready.append(other)
            ready.sort()
        if len(order) != len(self.gates):
            raise DeriveError("the synthesized cone has a loop")
        return order

    def levels(self):
        driver_of = {entry["net"]: entry["driver"] for entry in self.internal}
        level = {}
        for number in self.order:
            before = [level[driver_of[net]] for net in self.gates[number].inputs.values() if net in driver_of]
            level[number] = 1 + max(before, default=0)
        self.level = level
        return max(level.values(), default=0)

    def prepare(self):
        library = self.library
        gates = self.gates
        self.arcs = [[(pin, library.arc(gate.master, pin, gate.output_pin)) for pin in sorted(gate.inputs)
                      if gate.inputs[pin] not in CONSTANTS] for gate in gates]
        for entry in self.inputs:
            name, pin, master = entry["driver"]
            entry["arc"] = library.arc(master, "CLK", pin)
            entry["caps"] = [library.pin_capacitance(gates[number].master, sink_pin) for number, sink_pin in entry["sinks"]]
            entry["old_load"] = entry["kept_load"] + WIRE_CAPACITANCE * entry["before"] * ROUTE_FACTOR
            entry["old_delay"] = entry["arc"](CLOCK_SLEW, entry["old_load"])[0]
        for entry in self.internal:
            entry["caps"] = [library.pin_capacitance(gates[other].master, pin) for other, pin in entry["sinks"]]
            entry["pin_load"] = sum(entry["caps"]) + sum(capacitance for _, _, _, capacitance in entry["attach"])
        self.entry_of = {entry["driver"]: entry for entry in self.internal}

    def evaluate(self, places, trace=None):
        """Latest arrival at an attach pin after the source flops' base QN time, and the wire added (um)."""
        wire = 0.0
        pin_arrival = {}
        came_from = {}
        self.source_lag = 0.0
        for entry in self.inputs:
            origin = entry["origin"]
            tree = [origin] + entry["kept_points"]
            added = 0.0
            for number, _ in entry["sinks"]:
                point = places[number]
                added += min(abs(point[0] - spot[0]) + abs(point[1] - spot[1]) for spot in tree)
                tree.append(point)
            wire += added
            load = entry["old_load"] + sum(entry["caps"]) + WIRE_CAPACITANCE * added * ROUTE_FACTOR
            delay, out_slew = entry["arc"](CLOCK_SLEW, load)
            start = delay - entry["old_delay"]
            self.source_lag += start
            for (number, sink_pin), capacitance in zip(entry["sinks"], entry["caps"]):
                point = places[number]
                span = (abs(point[0] - origin[0]) + abs(point[1] - origin[1])) * ROUTE_FACTOR
                lag = WIRE_RESISTANCE * span * (WIRE_CAPACITANCE * span / 2 + capacitance)
                pin_arrival[(number, sink_pin)] = (start + lag, math.hypot(out_slew, 2.2 * lag))

        worst = 0.0
        arrival = {}
        stage = {}
        lags = {}
        for number in self.order:
            entry = self.entry_of[number]
            origin = places[number]
            sinks = [places[other] for other, _ in entry["sinks"]] + [point for _, _, point, _ in entry["attach"]]
            length = spanning_length([origin] + sinks)
            wire += length
            load = WIRE_CAPACITANCE * length * ROUTE_FACTOR + entry["pin_load"]
            latest = 0.0
            latest_slew = INPUT_SLEW
            for pin, arc in self.arcs[number]:
                time, in_slew = pin_arrival[(number, pin)]
                delay, out_slew = arc(in_slew, load)
                stage[(number, pin)] = delay
                if time + delay > latest:
                    latest = time + delay
                    came_from[number] = pin
                if out_slew > latest_slew:
                    latest_slew = out_slew
            arrival[number] = latest
            capacitances = entry["caps"] + [capacitance for _, _, _, capacitance in entry["attach"]]
            lags[number] = []
            for index, point in enumerate(sinks):
                span = (abs(point[0] - origin[0]) + abs(point[1] - origin[1])) * ROUTE_FACTOR
                lag = WIRE_RESISTANCE * span * (WIRE_CAPACITANCE * span / 2 + capacitances[index])
                lags[number].append(lag)
                if index < len(entry["sinks"]):
                    pin_arrival[entry["sinks"][index]] = (latest + lag, math.hypot(latest_slew, 2.2 * lag))
                elif latest + lag > worst:
                    worst = latest + lag
                    came_from[None] = number
        if trace is not None:
            driver_of = {entry["net"]: entry["driver"] for entry in self.internal}
            number = came_from.get(None)
            while number is not None:
                pin = came_from[number]
                trace.insert(0, (number, pin, pin_arrival[(number, pin)][0]))
                number = driver_of.get(self.gates[number].inputs[pin])

        # longest time from each gate's output to an attach pin
        tail = {}
        for number in reversed(self.order):
            entry = self.entry_of[number]
            longest = 0.0
            for index, lag in enumerate(lags[number]):
                if index < len(entry["sinks"]):
                    other, pin = entry["sinks"][index]
                    longest = max(longest, lag + stage[(other, pin)] + tail[other])
                else:
                    longest = max(longest, lag)
            tail[number] = longest
        self.through = {number: arrival[number] + tail[number] for number in self.order}
        return worst, wire


# Reach of the pool that remains

class Reach:
    def __init__(self, base, free):
        library = unit_size.read_liberty(unit_size.default_liberty())
        self.unit_of = spare_report.attribute(base.layout, library)[0]
        self.points = np.array([base.position(name) for name in self.unit_of], dtype=np.float64)
        self.base = base
        self.free = free
        self.spares_of_kind = defaultdict(list)
        for master, spares in free.items():
            for spare in spares:
                self.spares_of_kind[spare.kind].append(spare)
        self.distance = {}
        self.slot = {}
        for kind, spares in self.spares_of_kind.items():
            spots = np.array([spare.position for spare in spares])
            self.distance[kind] = (np.abs(spots[:, None, 0] - self.points[None, :, 0])
                                   + np.abs(spots[:, None, 1] - self.points[None, :, 1]))
            self.slot[kind] = {spare.name: number for number, spare in enumerate(spares)}
        self.cache = {}
        self.start = {kind: self.of(kind, frozenset()) for kind in self.spares_of_kind}

    def of(self, kind, used):
        key = (kind, used)
        if key not in self.cache:
            keep = np.ones(len(self.spares_of_kind[kind]), dtype=bool)
            for name in used:
                keep[self.slot[kind][name]] = False
            self.cache[key] = float(self.distance[kind][keep].min(axis=0).max()) if keep.any() else math.inf
        return self.cache[key]

    def remaining(self, used):
        """Exact reach per kind of the free spares less the used ones, as the spare report measures it."""
        names = [spare.name for spares in self.free.values() for spare in spares if spare.name not in used]
        names += [name for name, (_, _, role) in self.base.pool.expected.items()
                  if role == "flop" and name in self.base.layout.components]
        table, _ = spare_report.distances(self.base.layout, self.base.lef, self.unit_of, names, self.base.pool)
        reach = {}
        for (unit, kind), value in table.items():
            if value is not None:
                reach[kind] = max(reach.get(kind, 0.0), value)
        return reach


# Placement on spares

class Placer:
    def __init__(self, design, free, reach, target, seed, late_after=math.inf):
        self.design = design
        self.reach = reach
        self.target = target
        self.late_after = late_after
        self.reach_weight = OVER_BAR_WEIGHT
        self.report_reach = True
        self.random = random.Random(seed)
        self.candidates = [free[gate.master] for gate in design.gates]
        self.fixed = defaultdict(list)
        for entry in design.inputs:
            for number, _ in entry["sinks"]:
                self.fixed[number].append(entry["origin"])
        for entry in design.internal:
            for _, _, point, _ in entry["attach"]:
                self.fixed[entry["driver"]].append(point)
        driver_of = {entry["net"]: entry["driver"] for entry in design.internal}
        self.neighbours = defaultdict(list)
        for number, gate in enumerate(design.gates):
            for net in gate.inputs.values():
                if net in driver_of:
                    self.neighbours[number].append(driver_of[net])
                    self.neighbours[driver_of[net]].append(number)

    def cost(self, choice, spots=None):
        places = [spare.position if spare else spots[number] for number, spare in enumerate(choice)]
        delay, wire = self.design.evaluate(places)
        deficit = sum(max(0.0, value - self.target) for value in self.design.through.values())
        used = defaultdict(set)
        for spare in choice:
            if spare:
                used[spare.kind].add(spare.name)
        over = 0.0
        if self.reach_weight or self.report_reach:
            over = sum(max(0.0, self.reach.of(kind, frozenset(names)) - REACH_BAR) for kind, names in used.items())
        score = (delay + DEFICIT_WEIGHT * deficit + SOURCE_WEIGHT * self.design.source_lag + WIRE_WEIGHT * wire
                 + self.reach_weight * over + LATE_WEIGHT * max(0.0, delay - self.late_after))
        return score, delay, wire, over

    def wanted(self, places, number):
        """A gate's wanted spot: the median of the pins it connects to."""
        points = self.fixed[number] + [places[other] for other in self.neighbours[number]]
        if not points:
            return places[number]
        xs = sorted(point[0] for point in points)
        ys = sorted(point[1] for point in points)
        middle = len(points) // 2
        if len(points) % 2:
            return xs[middle], ys[middle]
        return (xs[middle - 1] + xs[middle]) / 2, (ys[middle - 1] + ys[middle]) / 2

    def per_cluster(self, number, choice):
        """The first free spare of the gate's master in every cluster but its own."""
        taken = {spare.name for spare in choice if spare}
        own = choice[number].cluster if choice[number] else None
        firsts = {}
        for spare in self.candidates[number]:
            if spare.name not in taken and spare.cluster != own and spare.cluster not in firsts:
                firsts[spare.cluster] = spare
        return [firsts[cluster] for cluster in sorted(firsts)]

    def initial(self):
        design = self.design
        count = len(design.gates)
        sources = [entry["origin"] for entry in design.inputs]
        sinks = [point for entry in design.internal for _, _, point, _ in entry["attach"]]
        start = (sum(point[0] for point in sources) / len(sources), sum(point[1] for point in sources) / len(sources))
        end = (sum(point[0] for point in sinks) / len(sinks), sum(point[1] for point in sinks) / len(sinks))
        share = {number: design.level[number] / (design.depth + 1) for number in range(count)}
        spots = [(start[0] + (end[0] - start[0]) * share[number], start[1] + (end[1] - start[1]) * share[number])
                 for number in range(count)]
        for _ in range(30):
            spots = [self.wanted(spots, number) for number in range(count)]

        # gates in the order of their inputs, each on the cluster that costs least so far, with the
        # gates not yet placed on their unconstrained spots
        choice = [None] * count
        for number in design.order:
            options = self.per_cluster(number, choice)
            scored = []
            for spare in options:
                choice[number] = spare
                scored.append((round(self.cost(choice, spots)[0], 6), spare.name, spare))
            choice[number] = min(scored)[2]
        return choice

    def anneal(self, choice, hot=ANNEAL_HOT):
        current = list(choice)
        score = self.cost(current)[0]
        best, best_score = list(current), score
        cold = ANNEAL_COLD
        by_master = defaultdict(list)
        for number, gate in enumerate(self.design.gates):
            by_master[gate.master].append(number)
        for step in range(ANNEAL_MOVES):
            temperature = hot * (cold / hot) ** (step / ANNEAL_MOVES)
            number = self.random.randrange(len(current))
            trial = list(current)
            taken = {spare.name for spare in current}
            options = [spare for spare in self.candidates[number] if spare.name not in taken]
            peers = [other for other in by_master[self.design.gates[number].master] if other != number]
            if options and (not peers or self.random.random() < 0.6):
                # a move goes to another cluster, to its first free spare of the master
                spot = self.wanted([spare.position for spare in current], number)
                firsts = {}
                for spare in options:
                    if spare.cluster != current[number].cluster and spare.cluster not in firsts:
                        firsts[spare.cluster] = spare
                if not firsts:
                    continue
                ranked = sorted(firsts.values(), key=lambda spare: (
                    abs(spare.position[0] - spot[0]) + abs(spare.position[1] - spot[1]), spare.name))
                trial[number] = ranked[min(int(self.random.expovariate(0.5)), len(ranked) - 1)]
            elif peers:
                other = self.random.choice(peers)
                if current[other].cluster == current[number].cluster:
                    continue
                trial[number], trial[other] = current[other], current[number]
            else:
                continue
            trial_score = self.cost(trial)[0]
            if trial_score <= score or self.random.random() < math.exp((score - trial_score) / temperature):
                current, score = trial, trial_score
                if score < best_score - 1e-9:
                    best, best_score = list(current), score
        return best

    def polish(self, choice):
        """Moves each gate to another cluster or swaps it with a gate of its master while that gains."""
        current = list(choice)
        score = self.cost(current)[0]
        for _ in range(POLISH_ROUNDS):
            improved = False
            for number in range(len(current)):
                trials = []
                for spare in self.per_cluster(number, current):
                    trial = list(current)
                    trial[number] = spare
                    trials.append(trial)
                for other in range(len(current)):
                    if (other != number and self.design.gates[other].master == self.design.gates[number].master
                            and current[other].cluster != current[number].cluster):
                        trial = list(current)
                        trial[number], trial[other] = current[other], current[number]
                        trials.append(trial)
                for trial in trials:
                    trial_score = self.cost(trial)[0]
                    if trial_score < score - 1e-6:
                        current, score = trial, trial_score
                        improved = True
            if not improved:
                break
        return current

    def run(self):
        if math.isinf(self.late_after):
            return self.polish(self.anneal(self.initial()))
        # With a delay target, the placement is first made for timing alone,
        # then gives back what it can to the reach bar while the target holds.
        self.reach_weight = 0.0
        self.report_reach = False
        fastest = self.polish(self.anneal(self.initial()))
        self.reach_weight = OVER_BAR_WEIGHT
        self.report_reach = True
        return self.polish(self.anneal(fastest, hot=ANNEAL_COLD * 10))


# Variants: cell types offered to synthesis

class Variant:
    def __init__(self, cells):
        self.cells = list(cells)
        self.gates = None
        self.design = None
        self.choice = None
        self.short = []
        self.delay = None
        self.wire = None
        self.over = None
        self.note = ""

    def key(self, target):
        return (self.delay > target, round(self.over, 3), self.design.depth, len(self.gates), round(self.delay, 3))


def safe_capacity(reach, free, master):
    """Free spares of a master that can be used while the reach bar holds, taking each cluster alone:
    a cluster keeps its last one where using all of them would break the bar."""
    clusters = defaultdict(list)
    for spare in free.get(master, []):
        clusters[spare.cluster].append(spare.name)
    total = 0
    for cluster, names in clusters.items():
        kind = free[master][0].kind
        emptied = reach.of(kind, frozenset(names)) <= REACH_BAR
        total += len(names) if emptied else len(names) - 1
    return total


_PLACEMENT = None


def place_one(seed):
    design, free, reach, budget, late_after = _PLACEMENT
    placer = Placer(design, free, reach, budget, seed, late_after)
    choice = placer.run()
    score, delay, wire, over = placer.cost(choice)
    return (delay > late_after, over > 0, round(score, 6), seed), [spare.name for spare in choice]


def place(design, free, reach, budget, seed, jobs, late_after):
    """Best of several annealing runs, one seed each, run side by side on the jobs given."""
    global _PLACEMENT
    _PLACEMENT = (design, free, reach, budget, late_after)
    seeds = list(range(seed, seed + PLACEMENT_RUNS))
    if jobs > 1:
        with multiprocessing.get_context("fork").Pool(jobs) as workers:
            results = workers.map(place_one, seeds)
    else:
        results = [place_one(each) for each in seeds]
    _, names = min(results)
    spares = {spare.name: spare for group in free.values() for spare in group}
    return [spares[name] for name in names]


def derive(args, cone, base, attach, free, work, log):
    copy_source = make_copy(work, args.extra)
    source = copy_source / cone.source
    if not source.is_file():
        raise DeriveError(f"no {cone.source} in the patched copy")
    wrapper = work / "eco_cone.sv"
    write_wrapper(cone, wrapper)

    pool_masters = [master for master, _ in base.pool.recipe if not spare_report.SCAN_FLOP.match(master)]
    # synthesis needs an inverter, a buffer and a two-input NAND or NOR
    kept = {master for master in pool_masters if re.match(r"(INV|BUF|NAND2)", master)}
    reach = None
    variants = []
    cells = list(pool_masters)
    while True:
        variant = Variant(cells)
        out = work / f"variant{len(variants) + 1}" / "cone.v"
        try:
            figure = synthesize(cone, source, wrapper, cells, out)
        except DeriveError:
            if not variants:
                raise
            log(f"eco_derive: variant {len(variants) + 1} ({' '.join(short_name(cell) for cell in cells)}): "
                "synthesis failed, no further variant")
            break
        variants.append(variant)
        log(f"eco_derive: variant {len(variants)} ({' '.join(short_name(cell) for cell in cells)}): {figure}")
        gates, outputs = read_netlist(out, base.lef)
        check_types(gates, free, set(pool_masters))
        variant.gates = gates
        variant.short = shortfall(gates, free)
        dropped = None
        if variant.short:
            log("eco_derive:   needs more than remain: " + ", ".join(
                f"{count} {short_name(master)} ({left} free)" for master, count, left in variant.short))
            dropped = next((master for master, _, _ in variant.short if master in cells), None)
        else:
            if reach is None:
                reach = Reach(base, free)
            demand = Counter(gate.master for gate in gates)
            excess = sorted(((count / max(safe_capacity(reach, free, master), 0.5), master)
                             for master, count in demand.items()
                             if count > safe_capacity(reach, free, master)), reverse=True)
            if excess and any(master not in kept for _, master in excess):
                variant.note = "over the reach-safe capacity: " + ", ".join(
                    f"{demand[master]} {short_name(master)} of {safe_capacity(reach, free, master)}"
                    for _, master in excess)
                log(f"eco_derive:   {variant.note}")
                dropped = next(master for _, master in excess if master not in kept)
            else:
                library = Library({gate.master for gate in gates} | loads_masters(cone, base))
                variant.design = Design(cone, base, attach, gates, outputs, library)
                variant.choice = place(variant.design, free, reach, cone.budget, args.seed, args.jobs, cone.target)
                _, variant.delay, variant.wire, variant.over = Placer(
                    variant.design, free, reach, cone.budget, args.seed, cone.target).cost(variant.choice)
                log(f"eco_derive:   {len(gates)} gates, {variant.design.depth} levels, estimate {variant.delay:.1f} ps, "
                    f"{variant.wire:.0f} um of new wire, reach over the bar by {variant.over:.1f} um")
                if variant.over > 0:
                    used = defaultdict(set)
                    for spare in variant.choice:
                        used[spare.kind].add(spare.name)
                    worst = max(used, key=lambda kind: (reach.of(kind, frozenset(used[kind])), kind))
                    dropped = next((master for master in cells if spare_report.kind_of(master) == worst), None)
        if dropped is None or dropped in kept:
            break
        cells = [cell for cell in cells if cell != dropped]

    placed = [variant for variant in variants if variant.choice is not None]
    if not placed:
        spare_short = next((variant.short for variant in variants if variant.short), None)
        if spare_short:
            master, count, left = spare_short[0]
            raise Refusal(f"the cone needs {count} {master} and only {left} remain free "
                          f"({', '.join(f'{c} {short_name(m)} of {f}' for m, c, f in spare_short)})")
        raise Refusal("no variant of the cone fits the free spares within the reach bar: "
                      + "; ".join(variant.note for variant in variants if variant.note))
    chosen = min(placed, key=lambda variant: variant.key(cone.target))
    return chosen, variants, reach


def loads_masters(cone, base):
    masters = set()
    for single in cone.inputs:
        for net, name, _ in single.nets:
            masters.add(base.master(name))
            for kind, where in base.netlist.loads(net):
                if kind == "pin":
                    masters.add(base.master(where[0]))
    for _, written, _, _ in cone.attach:
        masters.add(base.master(base.instance(written)))
    return {master for master in masters if re.search(r"_ASAP7_75t_(R|L|SL)$", master)}


def short_name(master):
    return re.sub(r"_ASAP7_75t_\w+$", "", master)


# Change file

def change_lines(cone, base, variant, attach):
    design = variant.design
    gates = design.gates
    net_name = {}
    for key, (net, _, _) in design.port_nets.items():
        net_name[key] = net
    for output, net, _, _, _ in design.attach:
        net_name[net] = f"{cone.name}_{output}"
    counter = 0
    for number in design.order:
        net = gates[number].output
        if net not in net_name:
            counter += 1
            net_name[net] = f"{cone.name}_n{counter}"
    existing = set(base.layout.nets)
    for name in net_name.values():
        if name.startswith(f"{cone.name}_") and name in existing:
            raise Refusal(f"net {name} exists in the layout already")

    new_nets = [net_name[gates[number].output] for number in design.order]
    lines = [f"net {name}" for name in new_nets]
    high_ties = set()
    for number in design.order:
        gate = gates[number]
        spare = variant.choice[number]
        lines.append("")
        for pin in sorted(gate.inputs):
            net = gate.inputs[pin]
            if net == "1'b0":
                continue
            if net == "1'b1":
                target = high_tie_net(base, spare.cluster)
                if target is None:
                    raise Refusal(f"{spare.name} needs a 1 on {pin} and spare_{spare.cluster}_tie_high drives no net")
                high_ties.add(target)
            else:
                target = net_name[net]
            lines.append(f"disconnect {spare.name} {pin}")
            lines.append(f"connect {spare.name} {pin} {target}")
        if base.net(spare.name, gate.output_pin):
            lines.append(f"disconnect {spare.name} {gate.output_pin}")
        lines.append(f"connect {spare.name} {gate.output_pin} {net_name[gate.output]}")
    lines.append("")
    for output, net, name, pin, old_net in design.attach:
        lines.append(f"disconnect {name} {pin}")
        lines.append(f"connect {name} {pin} {net_name[net]}")
    return lines, new_nets


def summary_lines(cone, base, variant, variants, free, reach, command):
    design = variant.design
    used = {spare.name for spare in variant.choice}
    clusters = base.pool.clusters
    lines = [f"# Generated by scripts/eco_derive.py from {cone.path.as_posix()} and {base.def_path}; not edited by hand.",
             "# Written and compared again with:",
             f"#   {command}",
             f"#   {command} --check",
             "#"]
    offered = ", ".join(short_name(cell) for cell in variant.cells)
    lines += [f"# Cone: {len(design.gates)} gates in {design.depth} levels, synthesized onto {offered}.",
              f"# Estimated delay from the source flops' QN to the attach pin at SS: {variant.delay:.0f} ps "
              f"(budget {cone.budget:g} ps),",
              f"# with {variant.wire:.0f} um of new wire. The estimate takes the kit's slow-corner tables, cell",
              "# centres and the platform's wire RC on routes 1.2 times the spanning tree; it is no sign-off figure."]
    if len(variants) > 1:
        for number, other in enumerate(variants, 1):
            if other is variant:
                text = "chosen"
            elif other.short:
                text = "needs more than remain: " + ", ".join(
                    f"{count} {short_name(master)} of {left}" for master, count, left in other.short)
            elif other.choice is None:
                text = other.note
            else:
                text = (f"{len(other.gates)} gates, {other.design.depth} levels, {other.delay:.0f} ps, "
                        f"reach over the bar by {other.over:.1f} um")
            lines.append(f"# Variant {number} ({', '.join(short_name(cell) for cell in other.cells)}): {text}")
    for output, net, name, pin, old_net in design.attach:
        lines.append(f"# Output {output} replaces {old_net} at {name} {pin}.")
    trace = []
    design.evaluate([spare.position for spare in variant.choice], trace)
    steps = [f"{short_name(design.gates[number].master)} {variant.choice[number].cluster}" for number, _, _ in trace]
    lines.append(f"# Latest path by the estimate: {', '.join(steps)}.")

    header = ["type"] + clusters + ["used", "left"]
    rows = []
    for master, _ in base.pool.recipe:
        if spare_report.SCAN_FLOP.match(master):
            continue
        counts = Counter(spare.cluster for spare in variant.choice if spare.master == master)
        left = sum(1 for spare in free.get(master, []) if spare.name not in used)
        rows.append([short_name(master)] + [str(counts[cluster]) if counts.get(cluster) else "." for cluster in clusters]
                    + [str(sum(counts.values())), str(left)])
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    lines += ["#", "# Spares used, by type and cluster, and the free spares that remain:"]
    for row in [header] + rows:
        lines.append("#   " + " ".join(value.rjust(width) if column else value.ljust(width)
                                      for column, (value, width) in enumerate(zip(row, widths))))

    remaining = reach.remaining(used)
    kinds = base.pool.kinds
    lines += ["#", f"# Reach of the remaining pool per kind (um, largest distance from a unit's cell, bar {REACH_BAR:g}):"]
    lines.append("#   " + " ".join(f"{kind} {remaining[kind]:.1f}" for kind in kinds[:6]))
    lines.append("#   " + " ".join(f"{kind} {remaining[kind]:.1f}" for kind in kinds[6:]))
    over = [kind for kind in kinds if remaining[kind] > REACH_BAR]
    lines.append("# Every kind stays within the bar." if not over else
                 f"# Over the bar: {', '.join(over)}.")
    return lines, remaining


def main():
    parser = argparse.ArgumentParser(description=__doc__, epilog="Exit status: 0 written or equal, 1 the --check "
                                     "file differs, 2 cannot derive, 3 refused.")
    parser.add_argument("cone", help="cone description")
    parser.add_argument("--layout", default="build/tsu/final/tsu.def", help="released DEF")
    parser.add_argument("--config", default=str(ROOT / "flow" / "config.mk"))
    parser.add_argument("--out", help="change file to write")
    parser.add_argument("--work", default="build/eco-derive", help="scratch folder inside the project")
    parser.add_argument("--extra", action="append", default=[], help="a patch applied to the copy after the series")
    parser.add_argument("--seed", type=int, default=1, help="first seed of the placement runs")
    parser.add_argument("--jobs", type=int, default=4, help="placement runs side by side")
    parser.add_argument("--check", nargs="?", const=True, default=False, metavar="FILE",
                        help="derive again and compare with FILE, by default the --out file")
    args = parser.parse_args()

    command = f"python3 scripts/eco_derive.py {args.cone}"
    if args.layout != "build/tsu/final/tsu.def":
        command += f" --layout {args.layout}"
    for patch in args.extra:
        command += f" --extra {patch}"
    if args.seed != 1:
        command += f" --seed {args.seed}"
    if args.out:
        command += f" --out {args.out}"

    def log(text):
        print(text, flush=True)

    work = Path(args.work)
    work = work if work.is_absolute() else ROOT / work
    try:
        if args.check and not args.out:
            raise DeriveError("--check needs --out, the committed change file")
        cone = Cone(args.cone)
        settings = flow_settings(args.config)
        base = Base(args.layout, settings)
        attach = resolve(cone, base)
        free = free_spares(base)
        work.mkdir(parents=True, exist_ok=True)
        chosen, variants, reach = derive(args, cone, base, attach, free, work, log)
        body, new_nets = change_lines(cone, base, chosen, attach)
        head, remaining = summary_lines(cone, base, chosen, variants, free, reach, command)
    except Refusal as error:
        print(f"eco_derive: REFUSED: {error}")
        return REFUSED
    except (DeriveError, LayoutError, spare_report.ReadError, unit_size.SizeError, OSError) as error:
        print(f"eco_derive: cannot derive: {error}")
        return UNABLE

    text = "\n".join(head + [""] + body) + "\n"
    edits = sum(1 for line in body if line.startswith(("connect", "disconnect")))
    log(f"eco_derive: {len(chosen.gates)} gates, {chosen.design.depth} levels, estimate {chosen.delay:.0f} ps, "
        f"{len(new_nets)} new nets, {edits} pin edits, {len(text.splitlines())} lines")
    if args.check:
        compared = args.out if args.check is True else args.check
        try:
            committed = Path(compared).read_text()
        except OSError as error:
            print(f"eco_derive: cannot read {compared}: {error}")
            return UNABLE
        if committed != text:
            sys.stdout.writelines(difflib.unified_diff(committed.splitlines(True), text.splitlines(True),
                                                       compared, "derived", n=1))
            print(f"eco_derive: FAIL, {compared} differs from what the generator derives")
            return 1
        print(f"eco_derive: PASS, {compared} is what the generator derives")
        return 0
    if args.out:
        Path(args.out).write_text(text)
        print(f"eco_derive: wrote {args.out}")
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
