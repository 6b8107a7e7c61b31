#!/usr/bin/env python3
"""Area and workload power of the view pipe's x line (delay line or store) in a routed layout and its sign-off run."""

import argparse
import collections
import gzip
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import power_groups as pg  # noqa: E402

# Registers of the line in either form, and the store's entry gates
LINE_REGISTER = re.compile(r"^view_stage\.(x\d+_q|x_entry|x_pointer)\[")
LINE_GATE = re.compile(r"^view_stage\.x_store\[\d+\]\.entry_gate\.")


def read_areas(paths):
    """Cell area of each Liberty cell."""
    areas = {}
    for path in paths:
        cell = None
        with (gzip.open(path, "rt") if path.endswith(".gz") else open(path)) as handle:
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?([^")]+)"?\s*\)', line)
                if match:
                    cell = match.group(1).strip()
                    continue
                match = re.match(r"\s*area\s*:\s*([0-9.eE+-]+)\s*;?\s*$", line)
                if match and cell and cell not in areas:
                    areas[cell] = float(match.group(1))
    return areas


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="sign-off run folder with the power check")
    parser.add_argument("--layout", required=True, help="final layout folder (DESIGN.def)")
    parser.add_argument("--design", default="tsu")
    args = parser.parse_args()
    try:
        for line in report(args):
            print(line)
    except (pg.Fault, OSError, KeyError) as error:
        print(f"store_parts: {error}", file=sys.stderr)
        return 2
    return 0


def report(args):
    power = pg.read_power(args.run)
    libs = pg.liberty_files(args.run)
    cells = pg.read_liberty(libs)
    areas = read_areas(libs)
    components, ports, nets, _ = pg.read_def(os.path.join(args.layout, f"{args.design}.def"))
    if set(power) != set(components):
        raise pg.Fault("instances of the power table and the DEF differ")
    design = pg.Design(components, ports, nets, cells)
    traced = {port: design.trace_clock(port) for port in ("clk", "ring_clk")}
    clock_nets = set(traced["clk"][0]) | set(traced["ring_clk"][0]) | design.clock_nets

    line_registers = {inst for inst in components if design.kind(inst) == "register" and LINE_REGISTER.match(inst)}
    line_gates = {inst for inst in components if design.kind(inst) == "gate" and LINE_GATE.match(inst + ".")}
    if not line_registers:
        raise pg.Fault("no register of the x line in the layout")
    anchors = line_registers | line_gates

    def logic(inst):
        kind = design.kind(inst)
        return kind == "logic" and cells[design.master[inst]]["outputs"] and \
            not any(net in clock_nets for net in design.outputs[inst])

    # Registers, gates, SRAMs and ports that each logic cell reaches backward and forward
    def sources(inst, memo):
        if inst in memo:
            return memo[inst]
        memo[inst] = frozenset()
        found = set()
        for _, net in design.inputs[inst]:
            if net in clock_nets:
                continue
            driver = design.drivers.get(net)
            if driver is None:
                found.add(("undriven", net))
            elif driver[0] == "PIN":
                found.add(("port", driver[1]))
            elif logic(driver[0]):
                found |= sources(driver[0], memo)
            else:
                found.add(driver[0])
        memo[inst] = frozenset(found)
        return memo[inst]

    def sinks(inst, memo):
        if inst in memo:
            return memo[inst]
        memo[inst] = frozenset()
        found = set()
        for net in design.outputs[inst]:
            for load, _ in design.loads[net]:
                found |= sinks(load, memo) if logic(load) else {load}
            found |= {("port", pin) for pin in design.port_nets.get(net, [])}
        memo[inst] = frozenset(found)
        return memo[inst]

    back, forward = {}, {}
    parts = collections.defaultdict(lambda: [0, 0.0, 0.0])

    def add(part, inst):
        parts[part][0] += 1
        parts[part][1] += areas[design.master[inst]]
        parts[part][2] += power[inst][4]

    for inst in sorted(components):
        if inst in line_registers:
            add("x pointer registers" if ".x_pointer[" in inst else "x line registers", inst)
        elif inst in line_gates:
            add("x entry clock gates", inst)
        elif logic(inst):
            flow = "hold buffers" if inst.startswith("hold") else "logic"
            if sources(inst, back) and sources(inst, back) <= anchors:
                ahead = "x registers" if sinks(inst, forward) <= anchors else "other registers"
                add(f"read side {flow} to {ahead}", inst)
            elif sinks(inst, forward) and sinks(inst, forward) <= anchors:
                add(f"write side {flow}", inst)

    # Clock tree share: each tree cell's power spread evenly over the register clock pins below it
    below = {}

    def clock_sinks(net):
        if net in below:
            return below[net]
        below[net] = collections.Counter()
        counter = collections.Counter()
        for inst, pin in design.loads[net]:
            kind = design.kind(inst)
            if kind in ("register", "macro"):
                if pin.split("[", 1)[0] in cells[design.master[inst]]["clocks"]:
                    counter["line" if inst in line_registers else "other"] += 1
                continue
            for out in design.outputs[inst]:
                if out in clock_nets:
                    counter += clock_sinks(out)
        below[net] = counter
        return counter

    tree_share = 0.0
    tree_cells = 0
    for inst in components:
        kind = design.kind(inst)
        if kind not in ("logic", "gate") or inst in line_gates:
            continue
        outs = [net for net in design.outputs[inst] if net in set(traced["clk"][0])]
        if not outs:
            continue
        counter = collections.Counter()
        for net in outs:
            counter += clock_sinks(net)
        total = sum(counter.values())
        if total and counter["line"]:
            tree_share += power[inst][4] * counter["line"] / total
            tree_cells += 1

    lines = [f"{'part':<52} {'cells':>5} {'area um2':>9} {'power mW':>10}"]
    for part in sorted(parts):
        count, area, watts = parts[part]
        lines.append(f"{part:<52} {count:>5} {area:>9.2f} {watts * 1e3:>10.3f}")
    lines.append(f"{'clock tree and stage gates, share of x registers':<52} {tree_cells:>5} {'-':>9} "
                 f"{tree_share * 1e3:>10.3f}")
    return lines


if __name__ == "__main__":
    sys.exit(main())
