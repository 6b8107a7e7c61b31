#!/usr/bin/env python3
"""Workload power of a sign-off run by group and by unit, energy per view record and clock gate hold share."""

import argparse
import collections
import gzip
import hashlib
import json
import os
import re
import sys

FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns",
           "workload_energy_nj")

# Name prefixes of the buffers that the layout flow inserts (repair, hold, ports, scan)
FLOW_BUFFERS = ("rebuffer", "hold", "input", "output", "remap", "load_slew", "split",
                "scan_en_buffer_", "scan_in_buffer_", "scan_out_buffer_")

GROUPS = (
    ("clock tree, clk", "tree"),
    ("clock tree, ring_clk", "tree"),
    ("clock gates", "gate"),
    ("registers", "register"),
    ("spare flops", "register"),
    ("logic from synthesis", "logic"),
    ("buffers of the layout flow", "logic"),
    ("spare gates", "logic"),
    ("tie cells", "logic"),
    ("fill, decap and tap cells", "logic"),
    ("SRAMs (estimate)", "macro"),
    ("SRAMs, added by the run (estimate)", "macro"),
)
GROUP_KIND = dict(GROUPS)


class Fault(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def unit_of(name):
    return name.split(".", 1)[0] if "." in name else "(top)"


def read_report(run):
    path = os.path.join(run, "report.json")
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        raise Fault(f"{path}: {error}")
    figures = report.get("figures", {})
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise Fault(f"{path}: no figure {', '.join(missing)}")
    return report, figures


def read_power(run):
    path = os.path.join(run, "power", "instances.tsv")
    power = {}
    try:
        handle = open(path)
    except OSError as error:
        raise Fault(str(error))
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise Fault(f"{path}: not an instance power table (header {header})")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError(f"{len(fields)} fields")
                values = tuple(float(field) for field in fields[2:])
            except ValueError as error:
                raise Fault(f"{path} line {number}: {error}")
            power[fields[0]] = (fields[1],) + values
    if not power:
        raise Fault(f"{path}: no instance")
    return power


def liberty_files(run):
    path = os.path.join(run, "power", "power.tcl")
    try:
        text = open(path).read()
    except OSError as error:
        raise Fault(str(error))
    match = re.search(r"^set ::so::libs \[list (.*)\]$", text, re.M)
    if not match:
        raise Fault(f"{path}: no Liberty list")
    return re.findall(r'"([^"]+)"', match.group(1))


LIBERTY_LINE = re.compile(
    r'^\s*(cell|pin|bus|memory|ff|latch|statetable|ff_bank|latch_bank)\s*\(\s*"?([^")]*)"?\s*\)'
    r'|^\s*(direction|clock|clock_gating_integrated_cell)\s*:\s*"?([^";]*?)"?\s*;', re.M)


def read_liberty(paths):
    """Kind of each cell (macro, gate, register, logic), with its output and clock pins."""
    cells = {}
    for path in paths:
        try:
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as handle:
                text = handle.read()
        except OSError as error:
            raise Fault(f"Liberty {path}: {error}")
        cell = pin = None
        for match in LIBERTY_LINE.finditer(text):
            group, name, key, value = match.groups()
            if group == "cell":
                cell = {"kind": "logic", "outputs": set(), "clocks": set(), "inputs": set()}
                cells[name.strip()] = cell
                pin = None
            elif cell is None:
                continue
            elif group in ("pin", "bus"):
                pin = name.strip()
            elif group == "memory":
                cell["kind"] = "macro"
            elif group in ("ff", "latch", "statetable", "ff_bank", "latch_bank"):
                if cell["kind"] == "logic":
                    cell["kind"] = "register"
            elif key == "clock_gating_integrated_cell":
                cell["kind"] = "gate"
            elif key == "direction" and pin:
                cell["outputs" if value.strip() == "output" else "inputs"].add(pin)
            elif key == "clock" and pin and value.strip() == "true":
                cell["clocks"].add(pin)
    if not cells:
        raise Fault("no cell in the Liberty files")
    return cells


def read_def(path):
    """Components, port directions and nets (pins, clock use) of a DEF."""
    components, ports, nets = {}, {}, {}
    section = None
    statement = []
    digest = hashlib.sha256()
    try:
        handle = open(path, "rb")
    except OSError as error:
        raise Fault(str(error))
    with handle:
        for raw in handle:
            digest.update(raw)
            line = raw.decode()
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "PINS", "NETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            if words[0] == "-":
                statement = words
            else:
                statement.extend(words)
            if not statement or statement[-1] != ";":
                continue
            if section == "COMPONENTS":
                components[plain(statement[1])] = statement[2]
            elif section == "PINS":
                if "DIRECTION" in statement:
                    ports[plain(statement[1])] = statement[statement.index("DIRECTION") + 1]
            else:
                head = statement[:statement.index("+")] if "+" in statement else statement
                pins = []
                for index, word in enumerate(head):
                    if word == "(":
                        pins.append((plain(head[index + 1]), head[index + 2]))
                clock = any(statement[index:index + 3] == ["+", "USE", "CLOCK"] for index in range(len(statement)))
                nets[plain(statement[1])] = (pins, clock)
            statement = []
    for name, count in (("COMPONENTS", len(components)), ("NETS", len(nets)), ("PINS", len(ports))):
        if not count:
            raise Fault(f"{path}: no {name} section")
    return components, ports, nets, digest.hexdigest()


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Fault(str(error))
    instances = {}
    for master, name in re.findall(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M):
        if master not in ("module", "input", "output", "inout", "wire", "assign"):
            instances[plain(name)] = master
    if not instances:
        raise Fault(f"{path}: no instance")
    return instances


ACTIVITY_LINE = re.compile(r'^set "::so::activity\(((?:[^"\\]|\\.)+)\)" \{(\S+) (\S+)\}$')


def read_activity(run):
    path = os.path.join(run, "activity", "activity.tcl")
    rates = {}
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
            if line.startswith("foreach ") and rates:
                trailer = True
                continue
            match = ACTIVITY_LINE.match(line)
            try:
                if not match:
                    raise ValueError("not an activity line")
                rates[plain(match.group(1))] = float(match.group(2))
                float(match.group(3))
            except ValueError as error:
                raise Fault(f"{path} line {number}: {error}: {line[:120]}")
    if "clk" not in rates:
        raise Fault(f"{path}: no activity of the clk port")
    return rates


def read_records(run):
    """Records and cycles of the workload, and the clk period it ran at."""
    pattern = re.compile(r"^workload: (\d+) records checked, (\d+) cycles$", re.M)
    found = {}
    for name in ("activity/run.log", "bench/run.test=workload.log"):
        path = os.path.join(run, name)
        if not os.path.exists(path):
            continue
        matches = pattern.findall(open(path).read())
        if len(matches) != 1:
            raise Fault(f"{path}: {len(matches)} lines 'workload: N records checked, M cycles'")
        found[name] = tuple(int(value) for value in matches[0])
    if "activity/run.log" not in found:
        raise Fault(f"{run}/activity/run.log: no workload run")
    if len(set(found.values())) != 1:
        raise Fault(f"the workload's record counts differ: {found}")
    path = os.path.join(run, "activity/run.log")
    periods = re.findall(r"^SIGNOFF clock clk (\S+) \d+$", open(path).read(), re.M)
    if len(periods) != 1:
        raise Fault(f"{path}: {len(periods)} lines 'SIGNOFF clock clk PERIOD EDGES'")
    return found["activity/run.log"] + (float(periods[0]),)


def read_signoff_groups(run):
    path = os.path.join(run, "power", "clocks.log")
    listed = collections.defaultdict(set)
    try:
        text = open(path).read()
    except OSError as error:
        raise Fault(str(error))
    for kind, name in re.findall(r"^GROUP (\w+) (\S+)$", text, re.M):
        listed[name].add(kind)
    if not listed:
        raise Fault(f"{path}: no GROUP line")
    return listed


class Design:
    def __init__(self, components, ports, nets, cells):
        self.master = components
        self.cells = cells
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        self.inputs = collections.defaultdict(list)
        self.outputs = collections.defaultdict(list)
        self.clock_nets = {name for name, (_, clock) in nets.items() if clock}
        self.port_nets = collections.defaultdict(list)
        for net, (pins, _) in nets.items():
            for inst, pin in pins:
                if inst == "PIN":
                    if ports.get(pin) == "INPUT":
                        self.drivers[net] = ("PIN", pin)
                    else:
                        self.port_nets[net].append(pin)
                    continue
                if inst not in components:
                    raise Fault(f"net {net} names instance {inst}, which is not a component")
                cell = cells.get(components[inst])
                if cell is None:
                    continue
                base = pin.split("[", 1)[0]
                if base in cell["outputs"]:
                    self.drivers[net] = (inst, pin)
                    self.outputs[inst].append(net)
                else:
                    self.loads[net].append((inst, pin))
                    self.inputs[inst].append((pin, net))

    def kind(self, inst):
        cell = self.cells.get(self.master[inst])
        return cell["kind"] if cell else None

    def trace_clock(self, port):
        """Clock nets from a port down to register and macro clock pins, with the last gate passed."""
        start = [net for net, driver in self.drivers.items() if driver == ("PIN", port)]
        if len(start) != 1:
            raise Fault(f"clock port {port} drives {len(start)} nets")
        nets = {start[0]: None}
        sinks = {}
        stack = [start[0]]
        while stack:
            net = stack.pop()
            gate = nets[net]
            for inst, pin in self.loads[net]:
                kind = self.kind(inst)
                if kind in ("register", "macro"):
                    if pin.split("[", 1)[0] in self.cells[self.master[inst]]["clocks"]:
                        sinks[(inst, pin)] = gate
                    continue
                for out in self.outputs[inst]:
                    if out not in nets:
                        nets[out] = inst if kind == "gate" else gate
                        stack.append(out)
        return nets, sinks


def assign(power, design, traced):
    """Group of each instance, or a fault for one that fits none."""
    domain_of_net = {}
    for port, (nets, _) in traced.items():
        for net in nets:
            domain_of_net[net] = port
    groups = {}
    for inst, (master, *_, total) in power.items():
        kind = design.kind(inst)
        outputs = design.outputs.get(inst, [])
        if kind == "macro":
            group = "SRAMs (estimate)"
        elif kind == "gate":
            group = "clock gates"
        elif kind == "register":
            group = "spare flops" if inst.startswith("spare_") else "registers"
        elif kind is None or not design.cells[master]["outputs"]:
            if total != 0.0:
                raise Fault(f"instance {inst} ({master}) has {total} W but no Liberty cell with outputs")
            group = "fill, decap and tap cells"
        elif any(net in design.clock_nets or net in domain_of_net for net in outputs):
            domains = {domain_of_net.get(net) for net in outputs}
            if len(domains) != 1 or None in domains:
                raise Fault(f"clock cell {inst} drives nets that no single clock port reaches ({domains})")
            group = f"clock tree, {domains.pop()}"
        elif inst.startswith("spare_"):
            group = "spare gates"
        elif master.startswith("TIE"):
            group = "tie cells"
        elif inst.startswith(FLOW_BUFFERS):
            group = "buffers of the layout flow"
        elif re.fullmatch(r"_\d+_", inst) or "." in inst:
            group = "logic from synthesis"
        else:
            raise Fault(f"instance {inst} ({master}) fits no group")
        groups[inst] = group
    return groups


def cone_units(design, groups):
    """Unit of each logic cell: the unit of the registers, gates, SRAMs or ports that its outputs reach first."""
    labels = {}
    frontier = []
    for inst, group in groups.items():
        if group in ("registers", "clock gates", "SRAMs (estimate)"):
            labels[inst] = unit_of(inst)
            frontier.append(inst)
    candidates = {inst for inst, group in groups.items() if GROUP_KIND[group] == "logic"
                  and group not in ("spare gates", "fill, decap and tap cells")}
    votes = collections.defaultdict(collections.Counter)
    for net, pins in design.port_nets.items():
        driver = design.drivers.get(net)
        if driver and driver[0] in candidates:
            votes[driver[0]]["(output ports)"] += len(pins)
    while frontier or votes:
        for inst in frontier:
            for _, net in design.inputs.get(inst, []):
                if net in design.clock_nets:
                    continue
                driver = design.drivers.get(net)
                if driver and driver[0] in candidates and driver[0] not in labels:
                    votes[driver[0]][labels[inst]] += 1
        frontier = []
        for inst, counter in sorted(votes.items()):
            if inst not in labels:
                labels[inst] = sorted(counter.items(), key=lambda item: (-item[1], item[0]))[0][0]
                frontier.append(inst)
        votes = collections.defaultdict(collections.Counter)
    return {inst: labels.get(inst, "(unloaded)") for inst in candidates}


def table(rows, header):
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def mw(value):
    return f"{value * 1e3:.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="folder of a sign-off run with the power check")
    parser.add_argument("--layout", required=True, help="folder of the final layout that run judged (DESIGN.v, DESIGN.def)")
    parser.add_argument("--design", default="tsu")
    parser.add_argument("--label", default="", help="name of the run in the headings")
    parser.add_argument("--detail", action="append", default=[], metavar="UNIT",
                        help="also list the registers of a unit by their next level of name")
    args = parser.parse_args()
    try:
        print("\n".join(report(args)))
    except Fault as error:
        print(f"power_groups: {error}", file=sys.stderr)
        return 2
    return 0


def report(args):
    label = args.label or os.path.basename(os.path.normpath(args.run))
    sign, figures = read_report(args.run)
    power = read_power(args.run)
    cells = read_liberty(liberty_files(args.run))
    components, ports, nets, digest = read_def(os.path.join(args.layout, f"{args.design}.def"))
    netlist = read_netlist(os.path.join(args.layout, f"{args.design}.v"))
    rates = read_activity(args.run)
    records, cycles, period = read_records(args.run)
    if abs(figures.get("period_clk_ns", period) - period) > 1e-6:
        raise Fault(f"the workload ran clk at {period} ns, the run signs it off at {figures['period_clk_ns']} ns")
    listed = read_signoff_groups(args.run)

    # layout against the run
    judged = [value for key, value in sign.get("inputs", {}).items() if key.endswith(".def")]
    if digest not in judged:
        raise Fault(f"the run judged another DEF than {args.layout}/{args.design}.def")
    if set(power) != set(components):
        missing = sorted(set(components) - set(power))[:3]
        extra = sorted(set(power) - set(components))[:3]
        raise Fault(f"instances of the power table and the DEF differ (not in the table: {missing}, "
                    f"not in the DEF: {extra})")
    for inst, master in netlist.items():
        if components.get(inst) != master:
            raise Fault(f"netlist instance {inst} ({master}) is {components.get(inst)} in the DEF")
    unknown = sorted({power[inst][0] for inst in power if power[inst][0] != components[inst]})
    if unknown:
        raise Fault(f"masters of the power table differ from the DEF: {unknown[:3]}")
    design = Design(components, ports, nets, cells)
    traced = {port: design.trace_clock(port) for port in ("clk", "ring_clk")}
    groups = assign(power, design, traced)

    # The run adds its fixed SRAM estimate (power.macro_mw) to the figures only, not to the table.
    macros = [inst for inst, group in groups.items() if GROUP_KIND[group] == "macro"]
    table_total = sum(values[4] for values in power.values())
    added = figures["macro_power_mw"] * 1e-3 - sum(power[inst][4] for inst in macros)
    if added < -1e-6 or (added > 1e-6 and not macros):
        raise Fault(f"the run's SRAM figure is {added * 1e3:.3f} mW off the table's SRAMs")
    if abs((table_total + added) * 1e3 - figures["power_mw"]) > 1e-3 * figures["power_mw"]:
        raise Fault(f"the power table sums to {table_total * 1e3:.3f} mW and {added * 1e3:.3f} mW of added SRAM "
                    f"power, the run reports {figures['power_mw']:.3f} mW")

    lines = [f"Power by group, run {label}", "=" * len(f"Power by group, run {label}"), "",
             f"Run folder {os.path.abspath(args.run)}, layout {os.path.abspath(args.layout)} "
             f"(DEF digest {digest[:12]}, the one the run judged). The SRAM power is an estimate "
             "(abstract views), so every figure that holds it is marked (estimate).", ""]

    # by group
    sums = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for inst, group in groups.items():
        entry = sums[group]
        entry[0] += 1
        for index in range(4):
            entry[index + 1] += power[inst][index + 1]
    sums["SRAMs, added by the run (estimate)"] = [len(macros), 0.0, 0.0, 0.0, added]
    whole = table_total + added
    rows = []
    for group, _ in GROUPS:
        count, internal, switching, leakage, total = sums[group]
        rows.append([group, count, mw(internal) if group in groups.values() else "-",
                     mw(switching) if group in groups.values() else "-",
                     mw(leakage) if group in groups.values() else "-", mw(total), f"{100 * total / whole:.1f}"])
    rows.append(["total (estimate)", len(groups), mw(sum(v[1] for v in sums.values())),
                 mw(sum(v[2] for v in sums.values())), mw(sum(v[3] for v in sums.values())), mw(whole), "100.0"])
    traced_nets = set(traced["clk"][0]) | set(traced["ring_clk"][0])
    lines += ["By group", "--------", "",
              table(rows, ["group", "instances", "internal mW", "switching mW", "leakage mW", "total mW", "%"]), "",
              f"Liberty kind of each master: macro (memory group), clock gate (clock_gating_integrated_cell), "
              f"register (ff, latch or statetable), or else logic. Logic that drives a clock net is clock tree: "
              f"{len(traced_nets)} nets traced from clk and ring_clk through buffers, inverters and gates, "
              f"{len(design.clock_nets)} marked USE CLOCK in the DEF, {len(traced_nets ^ design.clock_nets)} "
              f"in one set only. The rest of the logic goes by name: spare_*, TIE* masters, and the layout flow's "
              f"buffer prefixes ({', '.join(FLOW_BUFFERS)}). The run adds "
              f"{added * 1e3 / max(1, len(macros)):.3f} mW to each of its {len(macros)} SRAMs in its figures, not "
              f"in power/instances.tsv (macro_power_mw less the table's SRAMs).", ""]

    # sign-off's grouping beside ours
    kinds = collections.defaultdict(float)
    cross = collections.defaultdict(lambda: collections.defaultdict(float))
    for inst, group in groups.items():
        tags = listed.get(inst, set())
        tag = "clock and sequential" if tags == {"clock", "sequential"} else (tags.pop() if tags else "neither")
        kinds[GROUP_KIND[group]] += power[inst][4]
        cross[group][tag] += power[inst][4]
    rows = [["clock network", mw(kinds["tree"] + kinds["gate"]), f"{figures['clock_power_mw']:.3f}"],
            ["registers", mw(kinds["register"]), f"{figures['sequential_power_mw']:.3f}"],
            ["logic", mw(kinds["logic"]), f"{figures['combinational_power_mw']:.3f}"],
            ["SRAMs (estimate)", mw(kinds["macro"] + added), f"{figures['macro_power_mw']:.3f}"],
            ["total (estimate)", mw(whole), f"{figures['power_mw']:.3f}"]]
    lines += ["Against the run's own groups", "----------------------------", "",
              table(rows, ["group", "here mW", "report.json mW"]), ""]
    tags = ["clock", "sequential", "clock and sequential", "neither"]
    rows = [[group] + [mw(cross[group][tag]) for tag in tags] for group, _ in GROUPS if sums[group][0]]
    lines += ["Power of each group by the list the run's clocks.log puts its instances in (mW):", "",
              table(rows, ["group"] + tags), ""]

    # clock sinks, units and gates
    clk_nets, clk_sinks = traced["clk"]
    ring_nets, ring_sinks = traced["ring_clk"]
    sink_domain = {}
    for domain, sinks in (("clk", clk_sinks), ("ring_clk", ring_sinks)):
        for (inst, _), gate in sinks.items():
            sink_domain[inst] = (domain, gate)
    unclocked = [inst for inst, group in groups.items() if group in ("registers", "spare flops") and inst not in sink_domain]

    # clock tree power shared out over the units of the sinks each cell serves
    served = {}

    def sinks_below(net, seen):
        if net in served:
            return served[net]
        counter = collections.Counter()
        for inst, pin in design.loads[net]:
            kind = design.kind(inst)
            if kind in ("register", "macro"):
                if pin.split("[", 1)[0] in cells[design.master[inst]]["clocks"]:
                    counter["spare" if inst.startswith("spare_") else unit_of(inst)] += 1
                continue
            for out in design.outputs[inst]:
                if out in design.clock_nets and out not in seen:
                    seen.add(out)
                    counter += sinks_below(out, seen)
        served[net] = counter
        return counter

    sys.setrecursionlimit(100000)
    tree_share = collections.defaultdict(float)
    for inst, group in groups.items():
        if group.startswith("clock tree"):
            counter = collections.Counter()
            for net in design.outputs[inst]:
                counter += sinks_below(net, {net})
            if not counter:
                raise Fault(f"clock tree cell {inst} serves no register or SRAM")
            whole = sum(counter.values())
            for unit, count in counter.items():
                tree_share[unit] += power[inst][4] * count / whole

    logic_unit = cone_units(design, groups)
    units = collections.defaultdict(lambda: collections.defaultdict(float))
    for inst, group in groups.items():
        kind = GROUP_KIND[group]
        if group == "spare flops" or group == "spare gates":
            units["spare"][kind] += power[inst][4]
            if group == "spare flops":
                units["spare"]["bits"] += 1
        elif kind in ("register", "gate", "macro"):
            units[unit_of(inst)][kind] += power[inst][4] + (added / len(macros) if kind == "macro" else 0.0)
            if kind == "register":
                units[unit_of(inst)]["bits"] += 1
        elif inst in logic_unit:
            units[logic_unit[inst]]["logic"] += power[inst][4]
    for unit, value in tree_share.items():
        units[unit]["tree"] += value

    # held share of the clk register bits
    clock_rate = rates["clk"]
    held = collections.defaultdict(list)
    bins = collections.defaultdict(list)
    by_gate = collections.defaultdict(list)
    missing = []
    for inst, group in groups.items():
        if group not in ("registers", "spare flops") or sink_domain.get(inst, ("",))[0] != "clk":
            continue
        clock_pins = [pin for pin, _ in design.inputs[inst] if pin in cells[design.master[inst]]["clocks"]]
        if len(clock_pins) != 1 or f"{inst}.{clock_pins[0]}" not in rates:
            missing.append(inst)
            continue
        share = 1.0 - rates[f"{inst}.{clock_pins[0]}"] / clock_rate
        if group == "spare flops":
            held["spare"].append(share)
            continue
        held[unit_of(inst)].append(share)
        bins[min(int(share * 10), 9)].append(power[inst][4])
        gate = sink_domain[inst][1]
        by_gate[re.sub(r"\[\d+\]", "[*]", gate) if gate else "(no gate)"].append((gate, share))
    if missing:
        raise Fault(f"{len(missing)} clk registers have no clock pin activity, e.g. {missing[0]}")

    every = [share for unit, shares in held.items() if unit != "spare" for share in shares]
    rows = []
    for unit in sorted(units, key=lambda unit: -sum(v for k, v in units[unit].items() if k != "bits")):
        entry = units[unit]
        total = entry["register"] + entry["gate"] + entry["tree"] + entry["logic"] + entry["macro"]
        shares = held.get(unit, [])
        rows.append([unit, int(entry["bits"]), mw(entry["register"]),
                     f"{entry['register'] * 1e6 / entry['bits']:.2f}" if entry["bits"] else "-",
                     mw(entry["gate"]), mw(entry["tree"]),
                     mw(entry["logic"]), mw(entry["macro"]) + (" (estimate)" if entry["macro"] else ""),
                     mw(total) + (" (estimate)" if entry["macro"] else ""),
                     f"{sum(shares) / len(shares):.3f}" if shares else "-"])
    lines += ["By unit", "-------", "",
              "Registers, gates and SRAMs go by their hierarchical names. A clock tree cell's power is shared "
              "out over the units of the register and SRAM clock pins below it. A cell of logic or a layout "
              "buffer goes to the unit of the registers, gates, SRAMs or ports that its outputs reach first "
              "(most pins wins at the same depth), since synthesis flattened their names.", "",
              table(rows, ["unit", "register bits", "registers mW", "uW a bit", "gates mW", "clock tree mW", "logic mW",
                           "SRAMs mW", "total mW", "held (clk)"]), ""]

    # gates
    rows = []
    for family, members in sorted(by_gate.items(), key=lambda item: -len(item[1])):
        gates = {gate for gate, _ in members}
        rows.append([family, len(gates) if family != "(no gate)" else "-", len(members),
                     f"{sum(share for _, share in members) / len(members):.3f}"])
    ring_bits = sum(1 for inst, (domain, _) in sink_domain.items() if domain == "ring_clk"
                    and groups[inst] == "registers")
    lines += ["Clock gate hold share", "---------------------", "",
              f"Held fraction of a register bit on clk = 1 - (toggle rate of its clock pin / {clock_rate:.6g} "
              f"toggles/s of clk), from the run's activity. Mean over {len(every)} register bits on clk: "
              f"{sum(every) / len(every):.3f}. {sum(1 for share in every if share > 0.001)} bits were held for "
              f"more than 0.1% of the run. Left out: {len(held['spare'])} spare flops (mean "
              f"{sum(held['spare']) / max(1, len(held['spare'])):.3f}) and {ring_bits} register bits on ring_clk.", "",
              table(rows, ["gate", "gates", "register bits", "mean held"]), ""]
    rows = []
    for low, high in ((0, 1), (1, 5), (5, 9), (9, 10)):
        members = [value for index in range(low, high) for value in bins[index]]
        if members:
            rows.append([f"{low / 10:.1f} to {high / 10:.1f}", len(members), mw(sum(members)),
                         f"{sum(members) * 1e6 / len(members):.2f}"])
    lines += ["Register bits on clk by held fraction:", "",
              table(rows, ["held", "register bits", "registers mW", "uW a bit"]), ""]
    if unclocked:
        lines += [f"Registers reached by no clock port: {len(unclocked)} (e.g. {unclocked[0]}).", ""]

    # registers of a unit by their next level of name
    for unit in args.detail:
        parts = collections.defaultdict(lambda: [0, 0.0, []])
        for inst, group in groups.items():
            if group != "registers" or unit_of(inst) != unit:
                continue
            part = re.sub(r"\d+", "*", re.sub(r"\[\d+\]", "", inst.split(".", 2)[1].split("$", 1)[0]))
            parts[part][0] += 1
            parts[part][1] += power[inst][4]
            clock_pins = [pin for pin, _ in design.inputs[inst] if pin in cells[design.master[inst]]["clocks"]]
            if sink_domain.get(inst, ("",))[0] == "clk":
                parts[part][2].append(1.0 - rates[f"{inst}.{clock_pins[0]}"] / clock_rate)
        if not parts:
            raise Fault(f"unit {unit} has no register")
        ranked = sorted(parts.items(), key=lambda item: -item[1][1])
        if len(ranked) > 16:
            rest = [0, 0.0, []]
            for _, (bits, total, shares) in ranked[15:]:
                rest = [rest[0] + bits, rest[1] + total, rest[2] + shares]
            ranked = ranked[:15] + [(f"{len(ranked) - 15} others", rest)]
        rows = [[part, bits, mw(total), f"{sum(shares) / len(shares):.3f}" if shares else "-"]
                for part, (bits, total, shares) in ranked]
        lines += [f"Registers of {unit}, numbered copies as *:", "",
                  table(rows, ["register", "bits", "mW", "held (clk)"]), ""]

    # energy per record
    lines += ["Energy per view record", "----------------------", "",
              table([["workload energy / records (estimate)",
                      f"{figures['workload_energy_nj'] * 1e3 / records:.2f}",
                      f"{figures['workload_energy_nj']:.3f} nJ over {records} records in {cycles} cycles "
                      f"({figures['workload_ns']:.1f} ns)"],
                     ["power x period, one record a cycle (estimate)", f"{figures['power_mw'] * period:.2f}",
                      f"{figures['power_mw']:.3f} mW x {period:g} ns"],
                     ["workload energy / records, without the SRAMs",
                      f"{(figures['power_mw'] - figures['macro_power_mw']) * figures['workload_ns'] / records:.2f}",
                      f"{figures['power_mw'] - figures['macro_power_mw']:.3f} mW over {figures['workload_ns']:.1f} ns"],
                     ["power x period, without the SRAMs",
                      f"{(figures['power_mw'] - figures['macro_power_mw']) * period:.2f}",
                      f"{figures['power_mw'] - figures['macro_power_mw']:.3f} mW x {period:g} ns"]],
                    ["figure", "pJ", "from"]), ""]
    return lines


if __name__ == "__main__":
    sys.exit(main())
