#!/usr/bin/env python3
"""DEF side of the metal-only ECO: comparison with the base layout and wire statistics of nets."""

import argparse
import re
import sys
from collections import Counter, defaultdict

ROUTING_STATUS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
SECTION_RE = re.compile(r"^(VIAS|NONDEFAULTRULES|COMPONENTS|PINS|SPECIALNETS|NETS|BLOCKAGES|REGIONS|GROUPS|"
                        r"PROPERTYDEFINITIONS|FILLS|PINPROPERTIES|SCANCHAINS|STYLES)\b")


def fail(message):
    print(f"eco_def: {message}")
    sys.exit(1)


class Def:
    """A DEF held as text: the header, each section and each regular net statement."""

    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            lines = handle.read().split("\n")
        self.sections = {}
        self.order = []
        self.net_names = []
        self.net_text = {}
        name = "HEADER"
        body = []
        for line in lines:
            match = SECTION_RE.match(line)
            if match and name in ("HEADER", "BETWEEN"):
                self._close(name, body)
                name = match.group(1)
                body = [line]
            elif line.startswith("END ") and line.split()[1] == name:
                body.append(line)
                self._close(name, body)
                name = "BETWEEN"
                body = []
            else:
                body.append(line)
        self._close(name, body)
        if "NETS" not in self.sections:
            fail(f"{path} has no NETS section")
        self._split_nets()

    def _close(self, name, body):
        if name == "BETWEEN":
            name = f"BETWEEN{len(self.order)}"
        self.sections[name] = body
        self.order.append(name)

    def _split_nets(self):
        body = self.sections["NETS"][1:-1]
        current = None
        for line in body:
            if line.startswith("    - "):
                current = line.split()[1]
                if current in self.net_text:
                    fail(f"{self.path}: net {current} twice")
                self.net_names.append(current)
                self.net_text[current] = [line]
            elif current is None:
                fail(f"{self.path}: unparsed line in NETS: {line}")
            else:
                self.net_text[current].append(line)
        declared = int(self.sections["NETS"][0].split()[1])
        if declared != len(self.net_names):
            fail(f"{self.path}: NETS declares {declared} nets, holds {len(self.net_names)}")

    def net(self, name):
        return Net(name, " ".join(self.net_text[name]))


class Net:
    """One regular net: its pins, its wiring as a set of canonical elements, its other properties."""

    def __init__(self, name, text):
        tokens = text.split()
        if tokens[0] != "-" or tokens[1] != name or tokens[-1] != ";":
            fail(f"net {name}: unparsed statement")
        tokens = tokens[2:-1]
        self.name = name
        self.pins = []
        self.properties = []
        self.elements = []
        index = 0
        while index < len(tokens) and tokens[index] == "(":
            close = tokens.index(")", index)
            self.pins.append(" ".join(tokens[index + 1:close]))
            index = close + 1
        groups = []
        for token in tokens[index:]:
            if token == "+":
                groups.append([])
            elif not groups:
                fail(f"net {name}: unparsed word {token}")
            else:
                groups[-1].append(token)
        for group in groups:
            if group and group[0] in ROUTING_STATUS:
                self._wiring(group[0], group[1:])
            else:
                self.properties.append(" ".join(group))

    def _wiring(self, status, tokens):
        element = []
        for token in tokens + ["NEW"]:
            if token == "NEW":
                if element:
                    self.elements.append(Element(status, element, self.name))
                element = []
            else:
                element.append(token)

    def wiring(self):
        return Counter(element.key for element in self.elements)


class Element:
    """One wire path, via or patch of a regular net, with its '*' coordinates filled in."""

    def __init__(self, status, tokens, net):
        self.status = status
        self.layer = tokens[0]
        self.points = []
        self.vias = []
        self.words = []
        index = 1
        last = None
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                if self.words and self.words[-1] in ("RECT", "VIRTUAL"):
                    self.words.append(" ".join(values))
                else:
                    point = [last[i] if value == "*" else value for i, value in enumerate(values)] \
                        if last else values
                    if "*" in point:
                        fail(f"net {net}: '*' in the first point of a path")
                    last = point
                    self.points.append(tuple(point))
                index = close + 1
            elif token in ("TAPER", "RECT", "VIRTUAL"):
                self.words.append(token)
                index += 1
            elif token in ("TAPERRULE", "STYLE", "MASK"):
                self.words.append(f"{token} {tokens[index + 1]}")
                index += 2
            else:
                self.vias.append(token)
                self.words.append(f"VIA {token}")
                index += 1
        points = self.points
        if len(points) == 2 and not self.vias:
            points = sorted(points)
        self.key = (status, self.layer, tuple(points), tuple(self.words))

    def length(self):
        total = 0
        for first, second in zip(self.points, self.points[1:]):
            total += abs(int(first[0]) - int(second[0])) + abs(int(first[1]) - int(second[1]))
        return total


# via names to their cut layer and number of cuts, from the LEF files and the DEF's own VIAS
def via_cuts(lef_paths, design):
    cuts = {}
    for path in lef_paths:
        with open(path) as handle:
            text = handle.read()
        cut_layers = set(re.findall(r"^LAYER\s+(\S+)\s*\n\s*TYPE\s+CUT\b", text, re.M))
        for match in re.finditer(r"^VIA\s+(\S+).*?^END\s+\1\b", text, re.M | re.S):
            layer = None
            for word, value in re.findall(r"\b(LAYER|RECT)\s+(\S+)", match.group(0)):
                if word == "LAYER":
                    layer = value if value in cut_layers else None
                elif layer:
                    count = cuts.get(match.group(1), (layer, 0))[1]
                    cuts[match.group(1)] = (layer, count + 1)
    for line in design.sections.get("VIAS", [])[1:-1]:
        match = re.match(r"\s*- (\S+) .*\+ LAYERS \S+ (\S+) \S+ .*\+ ROWCOL (\d+) (\d+)", line)
        if match:
            cuts[match.group(1)] = (match.group(2), int(match.group(3)) * int(match.group(4)))
            continue
        match = re.match(r"\s*- (\S+) .*\+ RECT (V\d)", line)
        if match:
            cuts[match.group(1)] = (match.group(2), len(re.findall(r"\+ RECT V\d", line)))
    return cuts


def units(design):
    for line in design.sections["HEADER"]:
        match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            return float(match.group(1))
    fail(f"{design.path} has no UNITS")


def net_stats(design, name, cuts):
    """Pins, wire length per layer in um, vias and cuts per cut layer of one net."""
    if name not in design.net_text:
        return None
    net = design.net(name)
    scale = units(design)
    lengths = defaultdict(float)
    vias = Counter()
    cut_shapes = Counter()
    for element in net.elements:
        if element.length():
            lengths[element.layer] += element.length() / scale
        for via in element.vias:
            if via not in cuts:
                fail(f"net {name}: via {via} has no known cut layer")
            layer, count = cuts[via]
            vias[layer] += 1
            cut_shapes[layer] += count
    return {"pins": sorted(net.pins), "lengths": dict(lengths), "vias": dict(vias), "cuts": dict(cut_shapes)}


def read_net_list(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip()]


def compare_defs(base, eco, changed):
    """Every section but NETS as text, every net outside the change by pins, properties and wiring."""
    faults = []
    base_sections = [name for name in base.order if name != "NETS" and not name.startswith("BETWEEN")]
    eco_sections = [name for name in eco.order if name != "NETS" and not name.startswith("BETWEEN")]
    if base_sections != eco_sections:
        faults.append(f"sections differ: {base_sections} against {eco_sections}")
    for name in base_sections:
        if name == "HEADER":
            if [line for line in base.sections[name] if line.strip()] != \
                    [line for line in eco.sections.get(name, []) if line.strip()]:
                faults.append("header differs")
        elif base.sections[name] != eco.sections.get(name):
            faults.append(f"section {name} differs")

    base_nets = set(base.net_names)
    eco_nets = set(eco.net_names)
    for name in sorted(base_nets - eco_nets):
        faults.append(f"net {name} is missing")
    for name in sorted(eco_nets - base_nets - changed):
        faults.append(f"net {name} is new and not in the change")

    held = 0
    for name in base.net_names:
        if name in changed or name not in eco_nets:
            continue
        held += 1
        if base.net_text[name] == eco.net_text[name]:
            continue
        before = base.net(name)
        after = eco.net(name)
        if sorted(before.pins) != sorted(after.pins):
            faults.append(f"net {name}: pins differ")
        if before.properties != after.properties:
            faults.append(f"net {name}: properties differ ({before.properties} against {after.properties})")
        if before.wiring() != after.wiring():
            lost = before.wiring() - after.wiring()
            gained = after.wiring() - before.wiring()
            faults.append(f"net {name}: wiring differs, {sum(lost.values())} elements lost, "
                          f"{sum(gained.values())} gained")
    return held, faults


# Each fault is made on a copy of the ECO layout and must be caught.
def mutations(eco, changed):
    held = [name for name in eco.net_names if name not in changed and len(eco.net_text[name]) > 3]
    if not held:
        fail("self-test: no routed net outside the change")
    victim = held[len(held) // 2]

    def moved_point(lines):
        for index, line in enumerate(lines):
            match = re.search(r"\( (-?\d+) ", line)
            if match and ("ROUTED" in line or "NEW" in line):
                value = int(match.group(1)) + 18
                return lines[:index] + [line[:match.start(1)] + str(value) + line[match.end(1):]] + lines[index + 1:]
        fail(f"self-test: net {victim} has no wire point")

    def dropped_via(lines):
        for index, line in enumerate(lines):
            if re.search(r"\) VIA\S* ;?$", line) and index > 0:
                kept = lines[:index] + lines[index + 1:]
                if line.endswith(";"):
                    kept[index - 1] += " ;"
                return kept
        fail(f"self-test: net {victim} has no via")

    def extra_pin(lines):
        return [lines[0].replace(" ( ", " ( PIN eco_self_test ) ( ", 1)] + lines[1:]

    def special(design):
        body = design.sections["SPECIALNETS"]
        line = body[2]
        match = re.search(r"\( (-?\d+) ", line)
        changed_line = line[:match.start(1)] + str(int(match.group(1)) + 2) + line[match.end(1):]
        design.sections["SPECIALNETS"] = body[:2] + [changed_line] + body[3:]

    def lost_net(design):
        design.net_names = [name for name in design.net_names if name != victim]

    yield f"a point of {victim} moved by 18 nm", lambda design: design.net_text.__setitem__(
        victim, moved_point(design.net_text[victim]))
    yield f"a via of {victim} dropped", lambda design: design.net_text.__setitem__(
        victim, dropped_via(design.net_text[victim]))
    yield f"a pin added to {victim}", lambda design: design.net_text.__setitem__(
        victim, extra_pin(design.net_text[victim]))
    yield "a supply wire changed", special
    yield f"net {victim} removed", lost_net


def compare(args):
    base = Def(args.base)
    eco = Def(args.eco)
    changed = set(read_net_list(args.changed))
    held, faults = compare_defs(base, eco, changed)
    for fault in faults[:50]:
        print(f"eco_def compare: {fault}")
    if len(faults) > 50:
        print(f"eco_def compare: {len(faults) - 50} more differences")
    print(f"eco_def compare: {held} nets held, {len(changed)} changed, {len(faults)} differences")
    if faults or not args.self_test:
        return 1 if faults else 0

    missed = []
    for label, mutate in mutations(eco, changed):
        copy = copy_def(eco)
        mutate(copy)
        if compare_defs(base, copy, changed)[1]:
            print(f"eco_def compare: self-test caught: {label}")
        else:
            missed.append(label)
    if missed:
        print(f"eco_def compare: self-test FAIL, not caught: {missed}")
        return 1
    print("eco_def compare: self-test PASS")
    return 0


def copy_def(design):
    copy = Def.__new__(Def)
    copy.path = design.path
    copy.order = list(design.order)
    copy.sections = {name: list(body) for name, body in design.sections.items()}
    copy.net_names = list(design.net_names)
    copy.net_text = dict(design.net_text)
    return copy


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("compare")
    command.add_argument("--base", required=True)
    command.add_argument("--eco", required=True)
    command.add_argument("--changed", required=True, help="file of changed net names, one a line")
    command.add_argument("--self-test", action="store_true", help="check that changed copies are caught")
    args = parser.parse_args()
    return compare(args)


if __name__ == "__main__":
    sys.exit(main())
