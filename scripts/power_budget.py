#!/usr/bin/env python3
"""SRAM power by macro and pin, SRAM access rates and the costliest register groups of a workload power run."""

import argparse
import collections
import os
import re
import sys

from power_groups import (ACTIVITY_LINE, Design, Fault, liberty_files, mw, plain, read_def, read_liberty, read_power,
                          read_records, read_report, table)

MACROS = ("copy_a_low", "copy_a_high", "copy_b_low", "copy_b_high")
MACRO_PATH = "vertex_buffer.{}.macro"
COPIES = (("A", ("copy_a_low", "copy_a_high"), 2), ("B", ("copy_b_low", "copy_b_high"), 1))
CLOCK_PINS = ("rclk", "wclk")
ENABLE_PINS = ("ren_in", "wen_in")
X_LINE = tuple(f"view_stage.x{stage}_q" for stage in range(1, 13))
# Release 2.1 keeps the x line in a store of twelve entries with a one-hot
# pointer in place of the twelve stages.
X_STORE = ("view_stage.x_entry", "view_stage.x_pointer")

# Pin sums of a macro must meet the table's internal power within this share.
SUM_TOLERANCE = 1e-3
# Activity- and count-derived access rates must agree within this share.
RATE_TOLERANCE = 1e-2


# Activity with duty

def read_activity(run):
    path = os.path.join(run, "activity", "activity.tcl")
    activity = {}
    try:
        handle = open(path)
    except OSError as error:
        raise Fault(str(error))
    with handle:
        trailer = False
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if trailer or not line.strip():
                continue
            if line.startswith("foreach ") and activity:
                trailer = True
                continue
            match = ACTIVITY_LINE.match(line)
            try:
                if not match:
                    raise ValueError("not an activity line")
                activity[plain(match.group(1))] = (float(match.group(2)), float(match.group(3)))
            except ValueError as error:
                raise Fault(f"{path} line {number}: {error}: {line[:120]}")
    if not trailer:
        raise Fault(f"{path}: no closing foreach, the file is cut short")
    if "clk" not in activity:
        raise Fault(f"{path}: no activity of the clk port")
    return activity


def activity_of(activity, name):
    if name not in activity:
        raise Fault(f"activity.tcl: no activity of pin {name}")
    return activity[name]


# Liberty groups of the macro view

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.+\-!\[\]]+|[(){}:;,]')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Fault(f"Liberty {path}: {error}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    stray = re.sub(TOKEN.pattern, "", text).strip()
    if stray:
        raise Fault(f"{path}: unparsed text {stray[:40]!r}")
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise Fault(f"{path}: ends inside a group")
        token = tokens[position]
        if expected and token != expected:
            raise Fault(f"{path}: '{expected}' expected at token {position} ({token!r})")
        position += 1
        return token

    def body(group):
        while True:
            if position >= len(tokens):
                if group.kind != "(file)":
                    raise Fault(f"{path}: group {group.kind}({', '.join(group.args)}) is not closed")
                return
            name = take()
            if name == "}":
                return
            following = take()
            if following == ":":
                value = []
                while tokens[position] != ";":
                    value.append(take())
                take(";")
                group.attributes[name] = " ".join(value).strip('"')
            elif following == "(":
                args = []
                while tokens[position] != ")":
                    token = take()
                    if token != ",":
                        args.append(token.strip('"'))
                take(")")
                if position < len(tokens) and tokens[position] == "{":
                    take("{")
                    child = Group(name, args)
                    group.groups.append(child)
                    body(child)
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        take(";")
                    group.attributes[name] = args
            else:
                raise Fault(f"{path}: unparsed statement at {name} {following}")

    top = Group("(file)", [])
    body(top)
    return top


def numbers(values, where):
    try:
        return [float(value) for item in values for value in item.split(",") if value.strip()]
    except ValueError:
        raise Fault(f"{where}: table values {values} are not numbers")


def energy_unit(library, path):
    """Energy of one Liberty table unit in J: capacitive load unit times voltage unit squared."""
    load = library.attributes.get("capacitive_load_unit")
    voltage = library.attributes.get("voltage_unit", "")
    scales = {"pf": 1e-12, "ff": 1e-15, "nf": 1e-9}
    match = re.fullmatch(r"([\d.]+)\s*([mu]?)V", voltage)
    if not load or len(load) != 2 or load[1].lower() not in scales or not match:
        raise Fault(f"{path}: no capacitive_load_unit or voltage_unit to scale its energy tables")
    volts = float(match.group(1)) * {"": 1.0, "m": 1e-3, "u": 1e-6}[match.group(2)]
    return float(load[0]) * scales[load[1].lower()] * volts * volts


def pin_energy(group, cell, where):
    """Mean of rise and fall energy of a pin's internal_power tables, and whether the transition moves it."""
    powers = group.find("internal_power")
    if not powers:
        raise Fault(f"{where}: pin {group.args[0]} of {cell} has no internal power")
    energies = []
    for power in powers:
        edges = []
        for edge in ("rise_power", "fall_power"):
            tables = power.find(edge)
            if len(tables) != 1:
                raise Fault(f"{where}: pin {group.args[0]} of {cell} has {len(tables)} {edge} tables")
            index = numbers(tables[0].attributes.get("index_1", []), where)
            values = numbers(tables[0].attributes.get("values", []), where)
            if not values or len(values) != len(index):
                raise Fault(f"{where}: {edge} table of pin {group.args[0]} is not one row over index_1")
            # The run folder holds no pin transitions, so the table is read at
            # both ends of its index and must not move between them.
            if max(values) - min(values) > 1e-6 * max(abs(value) for value in values):
                raise Fault(f"{where}: {edge} of pin {group.args[0]} moves with the transition "
                            f"({min(values)} to {max(values)}), so it needs the pin's transition")
            edges.append(values[0])
        energies.append(sum(edges) / 2)
    # A pin with 'when' groups is taken at their mean, which holds only where they agree.
    if max(energies) - min(energies) > 1e-6 * max(energies):
        raise Fault(f"{where}: the internal power groups of pin {group.args[0]} differ ({energies})")
    return energies[0], (numbers(powers[0].find("rise_power")[0].attributes["index_1"], where))


def read_macro_view(path, master):
    library = parse_liberty(path)
    libraries = library.find("library")
    if len(libraries) != 1:
        raise Fault(f"{path}: {len(libraries)} library groups")
    library = libraries[0]
    unit = energy_unit(library, path)
    cells = [cell for cell in library.find("cell") if cell.args == [master]]
    if len(cells) != 1:
        raise Fault(f"{path}: no cell {master}")
    cell = cells[0]
    pins = {}
    for group in cell.groups:
        if group.kind not in ("pin", "bus") or group.attributes.get("direction") != "input":
            continue
        name = group.args[0]
        energy, index = pin_energy(group, master, path)
        width = 1
        if group.kind == "bus":
            types = [kind for kind in library.find("type") if kind.args == [group.attributes.get("bus_type")]]
            if len(types) != 1:
                raise Fault(f"{path}: bus {name} has no bus_type")
            width = int(types[0].attributes["bit_width"])
        pins[name] = {"kind": group.kind, "energy": energy * unit, "width": width, "index": index}
    for name in CLOCK_PINS + ENABLE_PINS:
        if name not in pins:
            raise Fault(f"{path}: {master} has no input pin {name} with internal power")
    leakage = cell.attributes.get("cell_leakage_power")
    leakage_unit = library.attributes.get("leakage_power_unit", "")
    match = re.fullmatch(r"1([mun])W", leakage_unit)
    if leakage is None or not match:
        raise Fault(f"{path}: no cell_leakage_power or leakage_power_unit for {master}")
    return pins, float(leakage) * {"m": 1e-3, "u": 1e-6, "n": 1e-9}[match.group(1)]


# Workload counts

def workload_counts(path):
    """Vertex and primitive steps and expected records of a testbench script."""
    vertices = primitives = expects = 0
    try:
        handle = open(path)
    except OSError as error:
        raise Fault(str(error))
    with handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("//"):
                continue
            try:
                word = int(line, 16)
            except ValueError:
                raise Fault(f"{path} line {number}: not a hex word")
            code, flags = word >> 504, (word >> 496) & 0xFF
            if code == 0x01:
                vertices += flags & 1
                primitives += (flags >> 1) & 1
            elif code == 0x02:
                expects += 1
    if not primitives:
        raise Fault(f"{path}: no primitive step")
    return vertices, primitives, expects


# Register groups

def x_line(groups):
    """Register groups of the x line, its row label and its kind of gates: the delay line or the store."""
    present = [name for name in X_LINE + X_STORE if name in groups]
    if set(present) == set(X_LINE):
        return X_LINE, "x delay line (x1_q to x12_q)", "stage gates"
    if set(present) == set(X_STORE):
        return X_STORE, "x line store (x_entry, x_pointer)", "gates"
    raise Fault(f"the x line is neither the delay line {X_LINE[0]} to {X_LINE[-1]} nor the store "
                f"{' and '.join(X_STORE)}: the netlist has {', '.join(present) or 'none of them'}")


def register_name(inst):
    return re.sub(r"\[\d+\]$", "", inst.split("$", 1)[0])


def gate_output(cells, master, gate):
    outputs = cells[master]["outputs"]
    if len(outputs) != 1:
        raise Fault(f"clock gate {gate} ({master}) has {len(outputs)} outputs")
    return next(iter(outputs))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="folder of a sign-off run with the power check")
    parser.add_argument("--layout", required=True, help="folder of the final layout that run judged (DESIGN.def)")
    parser.add_argument("--design", default="tsu")
    parser.add_argument("--workload", default="tests/cases/workload.hex", help="the testbench script of the workload")
    parser.add_argument("--label", default="", help="name of the run in the headings")
    parser.add_argument("--top", type=int, default=5, help="register groups to list")
    parser.add_argument("--out", help="also write the report here")
    args = parser.parse_args()
    if args.out and os.path.exists(args.out):
        os.remove(args.out)
    try:
        text = "\n".join(report(args)) + "\n"
    except Fault as error:
        print(f"power_budget: {error}", file=sys.stderr)
        return 1
    sys.stdout.write(text)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    return 0


def report(args):
    label = args.label or os.path.basename(os.path.normpath(args.run))
    sign, figures = read_report(args.run)
    power = read_power(args.run)
    activity = read_activity(args.run)
    records, cycles, period = read_records(args.run)
    if abs(figures["period_clk_ns"] - period) > 1e-6:
        raise Fault(f"the workload ran clk at {period} ns, the run signs it off at {figures['period_clk_ns']} ns")
    window = figures["workload_ns"]
    if abs(window - cycles * period) > period:
        raise Fault(f"the power window of {window} ns is not the workload's {cycles} cycles of {period} ns")

    # macros in the table
    masters = set()
    for name in MACROS:
        inst = MACRO_PATH.format(name)
        if inst not in power:
            raise Fault(f"power/instances.tsv: no power of macro {inst}")
        masters.add(power[inst][0])
    if len(masters) != 1:
        raise Fault(f"the four macros have different masters: {sorted(masters)}")
    master = masters.pop()
    extra = sorted(inst for inst, values in power.items() if values[0] == master
                   and inst not in {MACRO_PATH.format(name) for name in MACROS})
    if extra:
        raise Fault(f"power/instances.tsv has more {master} instances than the four copies: {extra[:3]}")

    # table against the run's figures
    table_total = sum(values[4] for values in power.values())
    macro_table = sum(power[MACRO_PATH.format(name)][4] for name in MACROS)
    added = figures["macro_power_mw"] * 1e-3 - macro_table
    if added < -1e-9:
        raise Fault(f"the run's SRAM figure is {added * 1e3:.3f} mW below the table's SRAMs")
    if abs((table_total + added) * 1e3 - figures["power_mw"]) > 1e-3 * figures["power_mw"]:
        raise Fault(f"power/instances.tsv sums to {table_total * 1e3:.3f} mW and {added * 1e3:.3f} mW of added "
                    f"SRAM power, the run reports {figures['power_mw']:.3f} mW")

    # layout against the run
    components, ports, nets, digest = read_def(os.path.join(args.layout, f"{args.design}.def"))
    judged = [value for key, value in sign.get("inputs", {}).items() if key.endswith(".def")]
    if digest not in judged:
        raise Fault(f"the run judged another DEF than {args.layout}/{args.design}.def")
    if set(power) != set(components):
        raise Fault(f"instances of power/instances.tsv and the DEF differ "
                    f"({len(set(components) - set(power))} not in the table, {len(set(power) - set(components))} "
                    f"not in the DEF)")

    # SRAM view
    view_path = os.path.join(args.run, "power", "macro0.lib")
    view, leakage_view = read_macro_view(view_path, master)
    counted = [name for name, pin in view.items() if pin["kind"] == "pin"]
    left_out = [name for name, pin in view.items() if pin["kind"] == "bus"]

    def pin_power(inst, name):
        pin = view[name]
        bits = [name] if pin["width"] == 1 and pin["kind"] == "pin" else [f"{name}[{bit}]" for bit in range(pin["width"])]
        density = sum(activity_of(activity, f"{inst}.{bit}")[0] for bit in bits)
        return pin["energy"] * density

    sram_rows, bus_rows = [], []
    split = {}
    for name in MACROS:
        inst = MACRO_PATH.format(name)
        _, internal, switching, leakage, total = power[inst]
        parts = {pin: pin_power(inst, pin) for pin in view}
        pins_sum = sum(parts[pin] for pin in counted)
        if abs(pins_sum - internal) > SUM_TOLERANCE * internal:
            raise Fault(f"{inst}: its pins give {pins_sum * 1e3:.4f} mW of internal power, the table "
                        f"{internal * 1e3:.4f} mW (tolerance {SUM_TOLERANCE:.1%})")
        if abs(leakage - leakage_view) > 1e-3 * leakage_view:
            raise Fault(f"{inst}: leakage {leakage * 1e6:.2f} uW in the table, {leakage_view * 1e6:.2f} uW in the view")
        split[name] = parts
        sram_rows.append([name, mw(parts["rclk"]), mw(parts["wclk"]), f"{parts['ren_in'] * 1e6:.2f}",
                          f"{parts['wen_in'] * 1e6:.2f}", f"{pins_sum * 1e3:.4f}", f"{internal * 1e3:.4f}",
                          mw(switching), mw(leakage), mw(total), mw(added / len(MACROS)),
                          mw(total + added / len(MACROS))])
        bus_sum = sum(parts[pin] for pin in left_out)
        bus_rows.append([name] + [mw(parts[pin]) for pin in left_out] + [mw(bus_sum), f"{100 * bus_sum / internal:.1f}"])
    sums = [sum(float(row[index]) for row in sram_rows) for index in range(1, 12)]
    if abs(sums[-1] - figures["macro_power_mw"]) > 2e-3:
        raise Fault(f"the SRAM rows sum to {sums[-1]:.3f} mW, the run reports {figures['macro_power_mw']:.3f} mW")
    sram_rows.append(["all four"] + [f"{value:.{places}f}" for value, places in zip(sums, (3, 3, 2, 2, 4, 4, 3, 3, 3, 3, 3))])
    bus_rows.append(["all four"] + [f"{sum(float(row[index]) for row in bus_rows):.3f}"
                                    for index in range(1, len(left_out) + 2)] + ["-"])

    title = f"SRAM power budget of run {label}"
    lines = [title, "=" * len(title), "",
             f"Run folder {os.path.abspath(args.run)}, layout {os.path.abspath(args.layout)} (DEF digest "
             f"{digest[:12]}, the one the run judged), workload script {args.workload}. Power at TT on the workload "
             f"of {records} view records in {cycles} cycles at {period:g} ns ({window:.1f} ns). The SRAMs rest on "
             f"the abstract, typical-only view of {master}, so every SRAM figure is an estimate.", ""]

    # SRAM power
    lines += ["SRAM power by macro and pin", "---------------------------", "",
              f"Run {label}, in mW unless stated (estimate). Each pin's internal power is its view energy per "
              f"transition, the mean of rise_power and fall_power, times its toggle rate from the run's activity. "
              f"The view's tables are flat over their transition index ({view['rclk']['index'][0]:g} to "
              f"{view['rclk']['index'][-1]:g} ns), so they are read at the index's ends and the pin's own "
              f"transition does not change them. The pins must sum to the table's internal power within "
              f"{SUM_TOLERANCE:.1%}. The run adds a fixed {added * 1e3 / len(MACROS):.3f} mW to each macro in its "
              f"figures (macro_power_mw less the table's SRAMs), shown as added.", "",
              table(sram_rows, ["macro", "rclk", "wclk", "ren_in uW", "wen_in uW", "pins sum", "internal",
                                "switching", "leakage", "table total", "added", "total"]), "",
              f"The power analysis counts the internal power of the view's single pins ({', '.join(counted)}) and "
              f"leaves out the tables of its buses ({', '.join(left_out)}). The buses' energy times their toggle "
              f"rates would add the following (mW, estimate, run {label}), which no figure of the run holds:", "",
              table(bus_rows, ["macro"] + left_out + ["sum", "% of internal"]), ""]

    # access rates
    def pair(names, pin):
        values = {activity_of(activity, f"{MACRO_PATH.format(name)}.{pin}") for name in names}
        if len(values) != 1:
            raise Fault(f"the halves {', '.join(names)} differ in the activity of {pin}: {sorted(values)}")
        return values.pop()

    vertices, primitives, expects = workload_counts(args.workload)
    if expects != records or 2 * primitives != records:
        raise Fault(f"{args.workload} sends {primitives} primitives with {expects} expected records, the run "
                    f"checked {records} records")
    rate_rows = []
    for copy, names, per_triangle in COPIES:
        density, duty = pair(names, "ren_in")
        rate_rows.append([f"copy {copy} reads", "ren_in", f"{duty:.6f}", f"{density * period * 1e-9:.4f}",
                          f"{duty:.4f}", f"{duty * window / period:.0f}",
                          f"{per_triangle * primitives / cycles:.4f}", f"{per_triangle * primitives}"])
    density, duty = pair(MACROS, "wen_in")
    rate_rows.append(["writes, each copy", "wen_in", f"{duty:.6f}", f"{density * period * 1e-9:.4f}",
                      f"{duty:.4f}", f"{duty * window / period:.0f}", f"{vertices / cycles:.4f}", f"{vertices}"])
    for row in rate_rows:
        if abs(float(row[4]) - float(row[6])) > RATE_TOLERANCE * float(row[6]):
            raise Fault(f"{row[0]}: {row[4]} a cycle from the activity, {row[6]} from the workload's counts")
    edges = 0.0
    for name in MACROS:
        for pin in CLOCK_PINS:
            edges += activity_of(activity, f"{MACRO_PATH.format(name)}.{pin}")[0] * period * 1e-9 / 2
    clock_edges = activity["clk"][0] * period * 1e-9 / 2

    # clock pins at the access rates
    accessed = 2 * sum(float(row[4]) for row in rate_rows[:2]) + 4 * float(rate_rows[2][4])
    clock_pins_power = sum(split[name][pin] for name in MACROS for pin in CLOCK_PINS)
    lines += ["SRAM access rates", "-----------------", "",
              f"Run {label}. An enable is asserted high. The activity comes from a simulation without cell "
              f"delays, in which an enable changes only on the rising clock edge, so the share of the time it "
              f"is high (duty) is the share of cycles whose edge sees it asserted, and that is the access rate. "
              f"Accesses = duty x {window:.1f} ns / {period:g} ns. The counts come from the workload script: "
              f"{primitives} primitives in {(vertices - primitives) // 2} strips and {vertices} vertices, against "
              f"{records} records and {cycles} cycles in the run's log. Copy A reads twice a triangle and copy B "
              f"once, and every vertex is written into both copies. Each rate covers both halves of a copy, "
              f"whose enables are the same net.", "",
              table(rate_rows, ["access", "pin", "duty", "toggles a cycle", "a cycle (activity)", "accesses",
                                "a cycle (counts)", "count"]), "",
              f"Rising edges at the eight SRAM clock pins: {edges:.3f} a cycle (clk itself {clock_edges:.5f}), "
              + ("so every pin sees every edge of the run. " if edges > 8 * clock_edges - 0.01 else
                 f"against {accessed:.3f} a cycle of accesses at the activity's rates, so the ports' clocks pass "
                 f"{edges - accessed:.3f} edges a cycle without an access (reads dropped for a write to their "
                 f"address, and the edges in reset). ")
              + f"The rates must agree within {RATE_TOLERANCE:.0%}.", "",
              f"If each port's clock passed only the edges of its own accesses, the eight pins would see "
              f"{accessed:.3f} rising edges a cycle at the activity's rates, and their internal power would go "
              f"from {clock_pins_power * 1e3:.3f} to {clock_pins_power * accessed / edges * 1e3:.3f} mW "
              f"(estimate, same energy per edge), {clock_pins_power * (1 - accessed / edges) * 1e3:.3f} mW less.",
              ""]

    # register groups
    cells = read_liberty(liberty_files(args.run))
    design = Design(components, ports, nets, cells)
    sinks = {}
    for port in ("clk", "ring_clk"):
        for (inst, pin), gate in design.trace_clock(port)[1].items():
            sinks[(inst, pin)] = (port, gate)
    register_sinks = {inst: value for (inst, _), value in sinks.items() if design.kind(inst) == "register"}
    groups = collections.defaultdict(list)
    for inst in power:
        if design.kind(inst) == "register":
            groups[register_name(inst)].append(inst)
    if not groups:
        raise Fault("no register in the power table")
    below = collections.defaultdict(collections.Counter)
    for (inst, _), (port, gate) in sinks.items():
        below[gate][register_name(inst) if design.kind(inst) == "register" else "(macro)"] += 1
    gate_share = collections.defaultdict(float)
    for gate, counter in below.items():
        if gate is None:
            continue
        if design.kind(gate) != "gate":
            raise Fault(f"{gate} passes a clock but is no clock gate")
        whole = sum(counter.values())
        for name, count in counter.items():
            gate_share[name] += power[gate][4] * count / whole
    gates_power = sum(values[4] for inst, values in power.items() if design.kind(inst) == "gate")
    attributed = sum(gate_share.values())
    if abs(attributed - gates_power) > 1e-9 + 1e-6 * gates_power:
        raise Fault(f"{attributed * 1e3:.3f} mW of gate power shared out, the gates take {gates_power * 1e3:.3f} mW")

    def describe(names):
        bits = flops = 0
        loads = []
        gates = set()
        for name in names:
            for inst in groups[name]:
                if inst not in register_sinks:
                    raise Fault(f"register {inst} is reached by no clock port")
                port, gate = register_sinks[inst]
                bits += 1
                flops += power[inst][4]
                if gate is None:
                    density = activity_of(activity, port)[0]
                else:
                    gates.add(gate)
                    pin = gate_output(cells, design.master[gate], gate)
                    density = activity_of(activity, f"{gate}.{pin}")[0]
                loads.append(density * period * 1e-9 / 2)
        share = sum(gate_share[name] for name in names)
        return bits, flops, share, gates, sum(loads) / len(loads), min(loads), max(loads)

    ranked = sorted(groups, key=lambda name: -(sum(power[inst][4] for inst in groups[name]) + gate_share[name]))
    rows = []
    for name in ranked[:args.top]:
        bits, flops, share, gates, mean, low, high = describe([name])
        gate_names = ", ".join(sorted(gates)) if gates else "none (every edge)"
        loads = f"{mean:.3f}" if high - low < 5e-4 else f"{mean:.3f} ({low:.3f} to {high:.3f})"
        rows.append([name, bits, mw(flops), mw(share), mw(flops + share), loads, gate_names])
    x_names, x_label, gate_kind = x_line(groups)
    bits, flops, share, gates, mean, low, high = describe(x_names)
    x_row = [x_label, bits, mw(flops), mw(share), mw(flops + share),
             f"{mean:.3f}" + ("" if high - low < 5e-4 else f" ({low:.3f} to {high:.3f})"), f"{len(gates)} {gate_kind}"]
    registers_power = sum(power[inst][4] for members in groups.values() for inst in members)
    lines += ["Register groups", "---------------", "",
              f"Run {label}, the {args.top} register groups that take most power on the workload, and the x "
              f"line (its delay line or its store) as one group. A group is one RTL register: the flop's name without its bit index "
              f"and generated suffix (view_stage.x3_q[12]$_DFF_P_ is view_stage.x3_q), so each generate copy "
              f"is a group of its own. Its power is the internal, switching and leakage power of its flops, plus "
              f"a share of each clock gate it hangs on, by the gate's count of register and SRAM clock pins. The "
              f"clock tree buffers between the gates and the flops are not included. Loads a cycle is the rate "
              f"of rising edges at the gate's output (GCLK) per clk cycle from the run's activity, or of the "
              f"clock port for a flop without a gate; a group on several gates gives the mean over its bits and "
              f"the range.", "",
              table(rows + [x_row], ["register", "bits", "flops mW", "gate mW", "total mW", "loads a cycle",
                                     "clock gate"]), "",
              f"All {sum(len(members) for members in groups.values())} register bits in {len(groups)} groups take "
              f"{registers_power * 1e3:.3f} mW, and the {len(below) - (None in below)} clock gates "
              f"{gates_power * 1e3:.3f} mW, of which {gate_share['(macro)'] * 1e3:.3f} mW is the SRAMs' share.", ""]
    return lines


if __name__ == "__main__":
    sys.exit(main())
