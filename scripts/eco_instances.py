#!/usr/bin/env python3
"""Holds an ECO DEF to the instances, ports and outline of its base DEF, and lists the nets the ECO rewired."""

import argparse
import gzip
import re
import sys
import time

LIMIT = 20
PLACEMENTS = {"PLACED", "FIXED", "COVER"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
# Component attributes that say where and how a cell is built are compared; SOURCE, WEIGHT and PROPERTY are
# bookkeeping and are only checked for form.
COMPARED = {"EEQMASTER", "HALO", "ROUTEHALO", "REGION", "MASKSHIFT"}
BOOKKEEPING = {"SOURCE", "WEIGHT", "PROPERTY"}
PIN_ATTRIBUTES = {"NET", "SPECIAL", "DIRECTION", "USE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY",
                  "ANTENNAPINPARTIALMETALAREA", "ANTENNAPINPARTIALMETALSIDEAREA", "ANTENNAPINPARTIALCUTAREA",
                  "ANTENNAPINDIFFAREA", "ANTENNAMODEL", "ANTENNAPINGATEAREA", "ANTENNAPINMAXAREACAR",
                  "ANTENNAPINMAXSIDEAREACAR", "ANTENNAPINMAXCUTCAR", "PROPERTY"}
PIN_SHAPES = {"LAYER", "POLYGON", "VIA"}
HEADER = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "NAMESCASESENSITIVE", "TECHNOLOGY", "HISTORY", "TRACKS",
          "GCELLGRID"}
SKIPPED_SECTIONS = {"VIAS", "NONDEFAULTRULES", "PROPERTYDEFINITIONS", "BLOCKAGES", "REGIONS", "GROUPS", "FILLS",
                    "SLOTS", "STYLES", "SCANCHAINS", "PINPROPERTIES", "COMPONENTMASKSHIFT"}
QUOTED = re.compile(r'"(?:[^"\\]|\\.)*"|\S+')


class DefError(Exception):
    pass


def number(token, where):
    try:
        return int(token)
    except ValueError:
        raise DefError(f"{where}: '{token}' is not an integer") from None


def read_statements(path):
    """Yields (line number, tokens) for every statement; a statement ends at ';', or is END and one name."""
    opener = gzip.open if path.endswith(".gz") else open
    pending = []
    start = 0
    with opener(path, "rt", encoding="utf-8") as handle:
        for line_number, line in enumerate(handle, 1):
            if '"' in line or "#" in line:
                tokens = QUOTED.findall(line)
                for index, token in enumerate(tokens):
                    if token.startswith("#"):
                        del tokens[index:]
                        break
            else:
                tokens = line.split()
            if not tokens:
                continue
            if not pending:
                start = line_number
            # fast path: the usual one-line statement or a continuation line
            if tokens[0] != "END" and ";" not in tokens:
                pending.extend(tokens)
                continue
            if tokens[-1] == ";" and tokens.count(";") == 1 and (pending or tokens[0] != "END"):
                pending.extend(tokens[:-1])
                yield start, pending
                pending = []
                continue
            index = 0
            while index < len(tokens):
                if not pending:
                    start = line_number
                    if tokens[index] == "END":
                        if index + 1 >= len(tokens):
                            raise DefError(f"{path}:{line_number}: END without a name")
                        yield start, tokens[index:index + 2]
                        index += 2
                        continue
                token = tokens[index]
                if token == ";":
                    yield start, pending
                    pending = []
                else:
                    pending.append(token)
                index += 1
    if pending:
        raise DefError(f"{path}:{start}: statement not closed by ';' at the end of the file")


def point(tokens, index, where):
    if tokens[index:index + 1] != ["("] or tokens[index + 3:index + 4] != [")"]:
        raise DefError(f"{where}: expected ( x y ) at '{' '.join(tokens[index:index + 4])}'")
    return (number(tokens[index + 1], where), number(tokens[index + 2], where))


def clauses(tokens, where):
    """Splits the tokens after a name on '+' into clauses of keyword and arguments."""
    found = []
    for token in tokens:
        if token == "+":
            found.append([])
        elif not found:
            raise DefError(f"{where}: '{token}' outside a '+' clause")
        else:
            found[-1].append(token)
    for clause in found:
        if not clause:
            raise DefError(f"{where}: empty '+' clause")
    return found


def parse_component(tokens, where):
    if len(tokens) < 3 or tokens[0] != "-" or tokens[2] == "+":
        raise DefError(f"{where}: not a component statement: {' '.join(tokens)}")
    name, master = tokens[1], tokens[2]
    status, location, orientation = "UNPLACED", None, None
    attributes = []
    seen_placement = False
    for clause in clauses(tokens[3:], where):
        keyword = clause[0]
        if keyword in PLACEMENTS:
            if seen_placement or len(clause) != 6:
                raise DefError(f"{where}: bad placement '{' '.join(clause)}'")
            status, location, orientation = keyword, point(clause, 1, where), clause[5]
            if orientation not in ORIENTATIONS:
                raise DefError(f"{where}: bad orientation '{orientation}'")
            seen_placement = True
        elif keyword == "UNPLACED":
            if seen_placement or len(clause) != 1:
                raise DefError(f"{where}: bad placement '{' '.join(clause)}'")
            seen_placement = True
        elif keyword in COMPARED:
            attributes.append(tuple(clause))
        elif keyword in BOOKKEEPING:
            if len(clause) < 2:
                raise DefError(f"{where}: '{keyword}' without a value")
        else:
            raise DefError(f"{where}: unknown component keyword '{keyword}'")
    return name, (master, status, location, orientation, tuple(sorted(attributes)))


def parse_pin(tokens, where):
    if len(tokens) < 2 or tokens[0] != "-":
        raise DefError(f"{where}: not a pin statement: {' '.join(tokens)}")
    name = tokens[1]
    attributes = []
    ports = []
    shapes, placement = [], None
    for clause in clauses(tokens[2:], where):
        keyword = clause[0]
        if keyword == "PORT":
            if len(clause) != 1:
                raise DefError(f"{where}: bad PORT clause")
            if shapes or placement:
                ports.append((tuple(sorted(shapes)), placement))
            shapes, placement = [], None
        elif keyword in PIN_SHAPES:
            if len(clause) < 2:
                raise DefError(f"{where}: '{keyword}' without a layer")
            if keyword != "VIA":
                point(clause, len(clause) - 4, where)
            shapes.append(tuple(clause))
        elif keyword in PLACEMENTS:
            if len(clause) != 6 or clause[5] not in ORIENTATIONS:
                raise DefError(f"{where}: bad placement '{' '.join(clause)}'")
            placement = (keyword, point(clause, 1, where), clause[5])
        elif keyword in PIN_ATTRIBUTES:
            attributes.append(tuple(clause))
        else:
            raise DefError(f"{where}: unknown pin keyword '{keyword}'")
    if shapes or placement:
        ports.append((tuple(sorted(shapes)), placement))
    return name, (tuple(sorted(attributes)), tuple(sorted(ports, key=repr)))


def parse_net(tokens, where):
    if len(tokens) < 2 or tokens[0] != "-":
        raise DefError(f"{where}: not a net statement: {' '.join(tokens[:8])}")
    name = tokens[1]
    pins = set()
    index = 2
    count = len(tokens)
    while index < count and tokens[index] == "(":
        if index + 3 > count:
            raise DefError(f"{where}: net {name}: connection not closed")
        instance, pin = tokens[index + 1], tokens[index + 2]
        index += 3
        # a connection may carry + SYNTHESIZED before its ')'
        while index < count and tokens[index] != ")":
            index += 1
        if index == count:
            raise DefError(f"{where}: net {name}: connection not closed")
        pins.add(f"{instance}/{pin}" if instance != "PIN" else f"port {pin}")
        index += 1
    if index < count and tokens[index] != "+":
        raise DefError(f"{where}: net {name}: unexpected '{tokens[index]}' among the connections")
    return name, frozenset(pins)


def read_def(path):
    design = {"path": path, "header": {}, "die": None, "rows": {}, "components": {}, "pins": {}, "nets": {},
              "special": {}}
    section, declared, parser, target = None, 0, None, None
    sections_seen = set()
    ended = False
    for line_number, tokens in read_statements(path):
        where = f"{path}:{line_number}"
        keyword = tokens[0]
        if ended:
            raise DefError(f"{where}: '{keyword}' after END DESIGN")
        if section:
            if keyword == "END":
                if tokens[1] != section:
                    raise DefError(f"{where}: END {tokens[1]} inside {section}")
                if target is not None and len(target) != declared:
                    raise DefError(f"{where}: {section} declares {declared} items, {len(target)} were read")
                section, parser, target = None, None, None
                continue
            if parser is None:
                continue
            name, value = parser(tokens, where)
            if name in target:
                raise DefError(f"{where}: {section} item '{name}' given twice")
            target[name] = value
            continue
        if keyword in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
            if len(tokens) != 2:
                raise DefError(f"{where}: bad {keyword} line")
            if keyword in sections_seen:
                raise DefError(f"{where}: second {keyword} section")
            section, declared = keyword, number(tokens[1], where)
            parser, target = {
                "COMPONENTS": (parse_component, design["components"]),
                "PINS": (parse_pin, design["pins"]),
                "NETS": (parse_net, design["nets"]),
                "SPECIALNETS": (parse_net, design["special"]),
            }[keyword]
            sections_seen.add(keyword)
        elif keyword in SKIPPED_SECTIONS:
            section, parser, target = keyword, None, None
        elif keyword == "DESIGN":
            if len(tokens) != 2:
                raise DefError(f"{where}: bad DESIGN line")
            design["header"]["DESIGN"] = tokens[1]
        elif keyword == "UNITS":
            if len(tokens) != 4 or tokens[1:3] != ["DISTANCE", "MICRONS"]:
                raise DefError(f"{where}: bad UNITS line")
            design["header"]["UNITS"] = number(tokens[3], where)
        elif keyword == "DIEAREA":
            points = []
            index = 1
            while index < len(tokens):
                points.append(point(tokens, index, where))
                index += 4
            if len(points) < 2:
                raise DefError(f"{where}: DIEAREA with fewer than two points")
            design["die"] = tuple(points)
        elif keyword == "ROW":
            if len(tokens) < 7:
                raise DefError(f"{where}: bad ROW line")
            if tokens[1] in design["rows"]:
                raise DefError(f"{where}: row {tokens[1]} given twice")
            for token in tokens[3:5]:
                number(token, where)
            design["rows"][tokens[1]] = tuple(tokens[2:])
        elif keyword == "END":
            if tokens[1] != "DESIGN":
                raise DefError(f"{where}: END {tokens[1]} outside its section")
            ended = True
        elif keyword in HEADER:
            continue
        else:
            raise DefError(f"{where}: unknown statement '{keyword}'")
    if section:
        raise DefError(f"{path}: section {section} not closed")
    if not ended:
        raise DefError(f"{path}: no END DESIGN")
    for required in ("COMPONENTS", "PINS", "NETS"):
        if required not in sections_seen:
            raise DefError(f"{path}: no {required} section")
    if design["die"] is None:
        raise DefError(f"{path}: no DIEAREA")
    if "DESIGN" not in design["header"] or "UNITS" not in design["header"]:
        raise DefError(f"{path}: no DESIGN or UNITS line")
    if not design["rows"]:
        raise DefError(f"{path}: no ROW lines")
    return design


def microns(value, units):
    return f"{value / units:.3f}"


def compare_components(base, eco, units):
    kinds = {kind: [] for kind in ("moved", "re-mastered", "re-oriented", "status changed", "attributes changed",
                                   "added", "removed")}
    for name, (master, status, location, orientation, attributes) in base.items():
        other = eco.get(name)
        if other is None:
            kinds["removed"].append(f"{name} {master}")
            continue
        other_master, other_status, other_location, other_orientation, other_attributes = other
        if other_master != master:
            kinds["re-mastered"].append(f"{name} {master} -> {other_master}")
        if other_status != status:
            kinds["status changed"].append(f"{name} {status} -> {other_status}")
        if other_location != location:
            if location and other_location:
                dx = other_location[0] - location[0]
                dy = other_location[1] - location[1]
                kinds["moved"].append(f"{name} ({microns(location[0], units)} {microns(location[1], units)}) by "
                                      f"({microns(dx, units)} {microns(dy, units)}) um")
            else:
                kinds["moved"].append(f"{name} {location} -> {other_location}")
        if other_orientation != orientation:
            kinds["re-oriented"].append(f"{name} {orientation} -> {other_orientation}")
        if other_attributes != attributes:
            kinds["attributes changed"].append(f"{name} {attributes} -> {other_attributes}")
    for name, (master, *_rest) in eco.items():
        if name not in base:
            kinds["added"].append(f"{name} {master}")
    return kinds


def describe_pin(value):
    attributes, ports = value
    text = []
    for port_shapes, placement in ports:
        shapes = "; ".join(" ".join(shape) for shape in port_shapes)
        where = " ".join(str(item) for item in placement) if placement else "unplaced"
        text.append(f"[{shapes}] {where}")
    return " | ".join(text)


def compare_pins(base, eco):
    kinds = {"ports changed": [], "ports added": [], "ports removed": []}
    for name, value in base.items():
        other = eco.get(name)
        if other is None:
            kinds["ports removed"].append(name)
        elif other != value:
            part = "attributes" if other[0] != value[0] else "shapes or location"
            kinds["ports changed"].append(f"{name} {part}: {describe_pin(value)} -> {describe_pin(other)}")
    for name in eco:
        if name not in base:
            kinds["ports added"].append(name)
    return kinds


def compare_outline(base, eco):
    kinds = {"die area": [], "rows": []}
    if base["die"] != eco["die"]:
        kinds["die area"].append(f"{base['die']} -> {eco['die']}")
    for name, row in base["rows"].items():
        other = eco["rows"].get(name)
        if other is None:
            kinds["rows"].append(f"{name} removed")
        elif other != row:
            kinds["rows"].append(f"{name} {' '.join(row)} -> {' '.join(other)}")
    for name in eco["rows"]:
        if name not in base["rows"]:
            kinds["rows"].append(f"{name} added")
    return kinds


def compare_nets(base, eco, label):
    lines = []
    for name, pins in base.items():
        other = eco.get(name)
        if other is None:
            lines.append(f"  {label}{name} removed ({len(pins)} pins): " + " ".join(sorted(pins)))
        elif other != pins:
            added = " ".join(f"+{pin}" for pin in sorted(other - pins))
            removed = " ".join(f"-{pin}" for pin in sorted(pins - other))
            lines.append(f"  {label}{name}: {' '.join(part for part in (added, removed) if part)}")
    for name, pins in eco.items():
        if name not in base:
            lines.append(f"  {label}{name} new ({len(pins)} pins): " + " ".join(sorted(pins)))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="DEF of the base release")
    parser.add_argument("eco", help="DEF of the ECO")
    parser.add_argument("--report", help="also write the summary to this file")
    arguments = parser.parse_args()

    started = time.monotonic()
    lines = []
    try:
        base = read_def(arguments.base)
        eco = read_def(arguments.eco)
        for key in ("DESIGN", "UNITS"):
            if base["header"][key] != eco["header"][key]:
                raise DefError(f"{key} differs: {base['header'][key]} in the base, {eco['header'][key]} in the ECO")
    except (OSError, UnicodeDecodeError, EOFError, DefError) as error:
        print(f"eco_instances: ERROR: {error}")
        return 2

    units = base["header"]["UNITS"]
    kinds = compare_components(base["components"], eco["components"], units)
    kinds.update(compare_pins(base["pins"], eco["pins"]))
    kinds.update(compare_outline(base, eco))
    rewired = compare_nets(base["nets"], eco["nets"], "") + compare_nets(base["special"], eco["special"], "special ")

    # summary
    lines.append(f"base {arguments.base}")
    lines.append(f"ECO  {arguments.eco}")
    lines.append(f"{'':22}{'base':>9}{'ECO':>9}")
    for label, key in (("instances", "components"), ("ports", "pins"), ("rows", "rows"), ("nets", "nets"),
                       ("special nets", "special")):
        lines.append(f"{label:22}{len(base[key]):9}{len(eco[key]):9}")
    lines.append("")
    lines.append(f"{'difference':22}{'count':>9}")
    for kind, items in kinds.items():
        lines.append(f"{kind:22}{len(items):9}")
    for kind, items in kinds.items():
        if items:
            lines.append("")
            lines.append(f"{kind} ({min(len(items), LIMIT)} of {len(items)}):")
            lines.extend(f"  {item}" for item in items[:LIMIT])
    lines.append("")
    lines.append(f"rewired nets: {len(rewired)}")
    lines.extend(rewired)
    lines.append("")
    total = sum(len(items) for items in kinds.values())
    if total:
        verdict = f"FAIL, instance, port or outline differences: {total}"
    else:
        verdict = "PASS, no instance, port or outline difference"
    lines.append(f"eco_instances: {verdict} ({time.monotonic() - started:.1f} s)")

    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if arguments.report:
        try:
            with open(arguments.report, "w") as handle:
                handle.write(text)
        except OSError as error:
            print(f"eco_instances: ERROR: {error}")
            return 2
    return 1 if total else 0


if __name__ == "__main__":
    # A crash must read as an error of the check, never as a difference.
    try:
        sys.exit(main())
    except Exception as error:
        print(f"eco_instances: ERROR: {type(error).__name__}: {error}")
        sys.exit(2)
