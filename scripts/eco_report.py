#!/usr/bin/env python3
"""Report of a metal-only ECO, with the checks that decide whether it passes."""

import argparse
import re
import sys
import time

import klayout.db as kdb

import eco_def

ROUTER_COUNTS = {
    "route_violations": "violations left by the detailed route",
    "rule_violations": "design-rule violations in the whole layout",
    "antenna_violations": "nets with antenna violations",
}


def read_change(path):
    edits = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if words:
                edits.append((number, words))
    return edits


# pins of each changed net once the change is applied to the base
def expected_pins(base, edits, changed):
    pins = {name: set(base.net(name).pins) if name in base.net_text else set() for name in changed}
    pin_net = {}
    for name in changed:
        for pin in pins[name]:
            pin_net[pin] = name
    for _, words in edits:
        if words[0] == "disconnect":
            pin = " ".join(words[1:3])
            net = pin_net.pop(pin, None)
            if net is None:
                return None
            pins[net].discard(pin)
        elif words[0] == "connect":
            pin = " ".join(words[1:3])
            pin_net[pin] = words[3]
            pins.setdefault(words[3], set()).add(pin)
    return pins


def via_layers(layer_map):
    with open(layer_map) as handle:
        text = handle.read()
    return {name: (int(layer), int(datatype))
            for name, layer, datatype in re.findall(r"'(V\d) : (\d+)/(\d+)'", text)}


def gds_cuts(path, layers):
    layout = kdb.Layout()
    layout.read(path)
    top = layout.top_cell()
    counts = {}
    for name, (layer, datatype) in layers.items():
        index = layout.find_layer(layer, datatype)
        counts[name] = 0 if index is None else kdb.Region(top.begin_shapes_rec(index)).count()
    return counts


# cuts of every via placed in the DEF's wiring, regular and special
def def_cuts(design, cuts):
    counts = {}
    for text in ["\n".join(design.sections["SPECIALNETS"])] + [" ".join(lines) for lines in design.net_text.values()]:
        for name in re.findall(r"\) (\S+)", text):
            if name in cuts:
                layer, count = cuts[name]
                counts[layer] = counts.get(layer, 0) + count
    return counts


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("-" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)) for row in rows]
    lines.append(rule)
    return lines


def cut_change(before, after, changed, layer):
    return sum((after[name] or {"cuts": {}})["cuts"].get(layer, 0)
               - (before[name] or {"cuts": {}})["cuts"].get(layer, 0) for name in changed)


def find_faults(facts):
    """Every reason for the ECO to fail, from the facts that the stage gathered."""
    faults = []
    router = facts["router"]
    for key in ROUTER_COUNTS:
        if key not in router:
            faults.append(f"router count {key} missing")
        elif router[key] != 0:
            faults.append(f"{int(router[key])} {ROUTER_COUNTS[key]}")
    for key in ("setup", "hold", "electrical"):
        if f"{key}_before" not in router or f"{key}_after" not in router:
            faults.append(f"router figure {key} missing")

    summary = [line for line in facts["compare"] if " nets held, " in line]
    if len(summary) != 1 or not summary[0].endswith(" 0 differences"):
        faults.append("nets outside the change differ from the base")
    if not any(line.endswith("self-test PASS") for line in facts["compare"]):
        faults.append("the self-test of the comparison did not pass")

    expected, before, after, changed = facts["expected"], facts["before"], facts["after"], facts["changed"]
    if expected is None:
        faults.append("the change disconnects a pin that is on no changed net")
    for name in changed:
        if after[name] is None:
            faults.append(f"net {name} is missing from the ECO layout")
        elif expected is not None and set(after[name]["pins"]) != expected.get(name, set()):
            faults.append(f"net {name}: pins are not as the change asks")

    # Each via of the DEF must reach the GDS as its cut shapes, so a layer
    # holds at least the DEF's cuts, and its change from the base GDS equals
    # that of the changed nets.
    if not facts["gds_layers"]:
        faults.append("no via layers of the LEF in the layer map")
    for layer in facts["gds_layers"]:
        found = facts["eco_gds"][layer] - facts["base_gds"][layer]
        delta = cut_change(before, after, changed, layer)
        if found != delta:
            faults.append(f"GDS cuts on {layer} changed by {found}, the changed nets by {delta}")
        if facts["eco_gds"][layer] < facts["def_cuts"].get(layer, 0):
            faults.append(f"the GDS has {facts['eco_gds'][layer]} cuts on {layer}, "
                          f"the DEF {facts['def_cuts'][layer]}")
    return faults


# Each fault is made on a copy of the facts and must be caught.
def self_test(facts):
    def with_router(key, value):
        copy = dict(facts)
        copy["router"] = dict(facts["router"], **{key: value})
        return copy

    def with_gds(layer, change):
        copy = dict(facts)
        copy["eco_gds"] = dict(facts["eco_gds"], **{layer: facts["eco_gds"][layer] + change})
        return copy

    def with_compare(lines):
        return dict(facts, compare=lines)

    def with_pins(name, pins):
        copy = dict(facts)
        copy["after"] = dict(facts["after"], **{name: dict(facts["after"][name], pins=pins)})
        return copy

    layer = min(facts["gds_layers"])
    name = facts["changed"][0]
    cases = [
        ("a violation left by the route", with_router("route_violations", 1)),
        ("a violation in the rule check", with_router("rule_violations", 2)),
        ("an antenna violation", with_router("antenna_violations", 1)),
        (f"the GDS without the DEF's cuts on {layer}", with_gds(layer, -facts["def_cuts"].get(layer, 1))),
        (f"one cut more on {layer} in the GDS", with_gds(layer, 1)),
        ("a held net that differs", with_compare([line.replace(" 0 differences", " 1 differences")
                                                   for line in facts["compare"]])),
        ("a comparison that did not run", with_compare([])),
        (f"net {name} with a pin too many", with_pins(name, (facts["after"][name] or {"pins": []})["pins"]
                                                      + ["eco_self_test A"])),
    ]
    missed = [label for label, case in cases if not find_faults(case)]
    return missed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="build folder of the base layout")
    parser.add_argument("--base-def", required=True)
    parser.add_argument("--base-gds", required=True)
    parser.add_argument("--eco-def", required=True)
    parser.add_argument("--eco-gds", required=True)
    parser.add_argument("--result", required=True, help="folder that takes the results once they pass")
    parser.add_argument("--change", required=True)
    parser.add_argument("--changed", required=True, help="changed nets, one a line")
    parser.add_argument("--router", required=True, help="counts written by the router run")
    parser.add_argument("--compare", required=True, help="output of eco_def.py compare")
    parser.add_argument("--layer-map", required=True, help="KLayout technology with the GDS layer map")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--start", type=int, required=True, help="stage start, seconds since the epoch")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    base = eco_def.Def(args.base_def)
    eco = eco_def.Def(args.eco_def)
    changed = eco_def.read_net_list(args.changed)
    if not changed:
        eco_def.fail(f"no changed nets in {args.changed}")
    edits = read_change(args.change)
    base_cuts = eco_def.via_cuts(args.lef, base)
    eco_cuts = eco_def.via_cuts(args.lef, eco)

    router = {}
    with open(args.router) as handle:
        for line in handle:
            key, value = line.split()
            router[key] = float(value)
    with open(args.compare) as handle:
        compare_lines = [line.rstrip() for line in handle if line.strip()]

    before = {name: eco_def.net_stats(base, name, base_cuts) for name in changed}
    after = {name: eco_def.net_stats(eco, name, eco_cuts) for name in changed}
    routing_cuts = {layer for layer, _ in eco_cuts.values()}
    gds_layers = {name: number for name, number in via_layers(args.layer_map).items() if name in routing_cuts}
    base_gds = gds_cuts(args.base_gds, gds_layers)
    eco_gds = gds_cuts(args.eco_gds, gds_layers)
    facts = {
        "router": router, "compare": compare_lines, "changed": changed, "before": before, "after": after,
        "expected": expected_pins(base, edits, changed), "def_cuts": def_cuts(eco, eco_cuts),
        "gds_layers": sorted(layer for layer in gds_layers if base_gds[layer] or eco_gds[layer]),
        "base_gds": base_gds, "eco_gds": eco_gds,
    }
    faults = find_faults(facts)
    missed = self_test(facts)
    if missed:
        faults.append(f"self-test of these checks missed: {', '.join(missed)}")

    layers = sorted({layer for stats in list(before.values()) + list(after.values()) if stats
                     for layer in stats["lengths"]})
    cut_layers = sorted({layer for stats in list(before.values()) + list(after.values()) if stats
                         for layer in stats["vias"]})
    wiring_rows = []
    for name in changed:
        for label, stats in (("base", before[name]), ("ECO", after[name])):
            if stats is None:
                wiring_rows.append([name, label, "-", "-"] + ["-"] * (len(layers) + len(cut_layers)))
                continue
            wiring_rows.append([name, label, f"{sum(stats['lengths'].values()):.3f}", sum(stats["vias"].values())]
                               + [f"{stats['lengths'].get(layer, 0):.3f}" for layer in layers]
                               + [stats["vias"].get(layer, 0) for layer in cut_layers])
    timing_rows = []
    for label, key, unit in (("worst setup slack, slow corner", "setup", " ps"),
                             ("worst hold slack, fast corner", "hold", " ps"),
                             ("slew, capacitance and fanout violations", "electrical", "")):
        values = [router.get(f"{key}_{state}") for state in ("before", "after")]
        timing_rows.append([label] + ["-" if value is None else f"{value:.1f}{unit}" if unit else int(value)
                                      for value in values])
    via_rows = [[layer, facts["def_cuts"].get(layer, 0), base_gds[layer], eco_gds[layer],
                 eco_gds[layer] - base_gds[layer], cut_change(before, after, changed, layer)]
                for layer in facts["gds_layers"]]

    seconds = time.time() - args.start
    status = "PASS" if not faults else "FAIL"
    lines = [f"Metal-only ECO of {args.base}: {status}", ""]
    lines += [f"base layout    {args.base_def}", f"change         {args.change}",
              f"result         {args.result}", ""]
    lines += ["Change applied", ""]
    lines += [f"  {number:3d}  {' '.join(words)}" for number, words in edits]
    lines += ["", "Changed nets (pins before and after)", ""]
    for name in changed:
        pins_before = before[name]["pins"] if before[name] else []
        pins_after = after[name]["pins"] if after[name] else []
        lines.append(f"  {name}")
        lines.append(f"    base  {', '.join(pins_before) or '(new net)'}")
        lines.append(f"    ECO   {', '.join(pins_after) or '(no pins)'}")
    lines += ["", "Wiring of the changed nets (um per layer, vias per cut layer)", ""]
    lines += table(["net", "layout", "wire um", "vias"] + layers + cut_layers, wiring_rows)
    lines += ["", "Checks", ""]
    lines += [f"  {line.replace('eco_def compare: ', 'comparison with the base: ')}"
              for line in compare_lines if " nets held, " in line]
    for key, label in ROUTER_COUNTS.items():
        lines.append(f"  {label}: {int(router[key]) if key in router else 'missing'}")
    lines.append(f"  self-test of the report's checks: {'missed ' + ', '.join(missed) if missed else 'all faults caught'}")
    lines += ["", "Timing from the router's extraction (reported, not checked)", ""]
    lines += table(["figure", "base", "ECO"], timing_rows)
    lines += ["", "Via cuts in the GDS", ""]
    lines += table(["layer", "ECO DEF", "base GDS", "ECO GDS", "change", "changed nets"], via_rows)
    lines += ["", f"route of the changed nets: {router.get('route_seconds', 0):.1f} s",
              f"stage time: {seconds:.0f} s", ""]
    if faults:
        lines += ["Faults", ""] + [f"  {fault}" for fault in faults] + [""]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    for fault in faults:
        print(f"eco_report: {fault}")
    print(f"eco_report: {status}, report in {args.out}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
