#!/usr/bin/env python3
"""Pin map of the routed block by edge and layer, as reStructuredText tables."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

PIN_START = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)$")
LAYER_RECT = re.compile(r"\+\s*LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
LOCATION = re.compile(r"\+\s*(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


class MapError(Exception):
    pass


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.MULTILINE)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.MULTILINE)
    section = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END PINS", text, re.MULTILINE | re.DOTALL)
    if not (units and die and section):
        raise MapError(f"{path}: no UNITS, DIEAREA or PINS section")
    scale = int(units.group(1))
    x0, y0, x1, y1 = (int(value) / scale for value in die.groups())
    pins = []
    for record in re.split(r"(?m)^\s*(?=-\s)", section.group(2)):
        start = PIN_START.match(record.splitlines()[0]) if record.strip() else None
        if not start:
            continue
        location = LOCATION.search(record)
        if not location or location.group(3) != "N":
            raise MapError(f"pin {start.group(1)}: no location, or an orientation other than N")
        px, py = (int(value) / scale for value in location.groups()[:2])
        shapes = [(layer, px + int(a) / scale, py + int(b) / scale, px + int(c) / scale, py + int(d) / scale)
                  for layer, a, b, c, d in LAYER_RECT.findall(record)]
        if not shapes:
            raise MapError(f"pin {start.group(1)}: no shape")
        use = re.search(r"\+\s*USE\s+(\w+)", record)
        pins.append({"name": start.group(1), "use": use.group(1) if use else "SIGNAL", "shapes": shapes})
    if len(pins) != int(section.group(1)):
        raise MapError(f"{path}: PINS says {section.group(1)}, {len(pins)} read")
    return (x0, y0, x1, y1), pins


def lef_centres(path, design):
    text = Path(path).read_text()
    macro = re.search(rf"^MACRO\s+{re.escape(design)}\s*$(.*?)^END\s+{re.escape(design)}\s*$", text,
                      re.MULTILINE | re.DOTALL)
    if not macro:
        raise MapError(f"{path}: no MACRO {design}")
    centres = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", macro.group(1), re.MULTILINE | re.DOTALL):
        layer = re.search(r"LAYER\s+(\S+)\s*;", pin.group(2))
        rect = re.search(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin.group(2))
        if layer and rect:
            a, b, c, d = (float(value) for value in rect.groups())
            centres[pin.group(1)] = (layer.group(1), (a + c) / 2, (b + d) / 2)
    return centres


def edge_of(shape, die):
    _, a, b, c, d = shape
    x0, y0, x1, y1 = die
    distances = {"west": a - x0, "east": x1 - c, "south": b - y0, "north": y1 - d}
    edge = min(distances, key=distances.get)
    if distances[edge] > 0.001:
        raise MapError(f"pin shape {shape} does not touch the die edge")
    return edge


def bus_name(name):
    found = re.match(r"^(.*)\[(\d+)\]$", name)
    return (found.group(1), int(found.group(2))) if found else (name, None)


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def signal_rows(die, pins):
    groups = defaultdict(list)
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["shapes"]) != 1:
            raise MapError(f"pin {pin['name']} has {len(pin['shapes'])} shapes")
        shape = pin["shapes"][0]
        edge = edge_of(shape, die)
        along = (shape[2] + shape[4]) / 2 if edge in ("west", "east") else (shape[1] + shape[3]) / 2
        base, index = bus_name(pin["name"])
        groups[(edge, shape[0], base)].append((index, along))
    order = {"north": 0, "west": 1, "south": 2, "east": 3}
    rows = []
    for (edge, layer, base), members in sorted(groups.items(), key=lambda item: (order[item[0][0]], item[0][1],
                                                                                 min(m[1] for m in item[1]))):
        indices = [index for index, _ in members if index is not None]
        label = f"{base}[{max(indices)}:{min(indices)}]" if len(indices) > 1 else (
            f"{base}[{indices[0]}]" if indices else base)
        steps = {b - a for a, b in zip(sorted(indices), sorted(indices)[1:])}
        if len(indices) > 1 and steps == {2}:
            label = f"{base}[{max(indices)}:{min(indices)}], {'even' if min(indices) % 2 == 0 else 'odd'} bits"
        elif len(indices) > 1 and steps != {1}:
            label = f"{base}, {len(indices)} bits"
        positions = sorted(along for _, along in members)
        rows.append((edge, layer, label, len(members), f"{positions[0]:.3f}", f"{positions[-1]:.3f}"))
    return rows


def supply_rows(pins):
    rows = []
    for pin in pins:
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        layers = sorted({shape[0] for shape in pin["shapes"]})
        widths = sorted({round(shape[3] - shape[1], 3) for shape in pin["shapes"]})
        centres = sorted((shape[1] + shape[3]) / 2 for shape in pin["shapes"])
        pitches = sorted({round(b - a, 3) for a, b in zip(centres, centres[1:])})
        rows.append((pin["name"], ", ".join(layers), len(pin["shapes"]), ", ".join(f"{w:.3f}" for w in widths),
                     ", ".join(f"{p:.3f}" for p in pitches) or "-", f"{centres[0]:.3f}",
                     f"{min(s[2] for s in pin['shapes']):.3f} to {max(s[4] for s in pin['shapes']):.3f}"))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--lef", help="abstract of the block, whose pins must sit where the DEF has them")
    parser.add_argument("--design", default="tsu")
    args = parser.parse_args()
    try:
        die, pins = read_def(args.def_path)
        if args.lef:
            centres = lef_centres(args.lef, args.design)
            for pin in pins:
                if pin["use"] in ("POWER", "GROUND"):
                    continue
                layer, a, b, c, d = pin["shapes"][0]
                found = centres.get(pin["name"])
                if not found or found[0] != layer or abs(found[1] - (a + c) / 2) > 0.001 \
                        or abs(found[2] - (b + d) / 2) > 0.001:
                    raise MapError(f"pin {pin['name']}: LEF {found} against DEF {layer} at {(a + c) / 2}, {(b + d) / 2}")
        signals = signal_rows(die, pins)
        supplies = supply_rows(pins)
    except (MapError, OSError) as error:
        print(f"pin_map FAIL: {error}")
        return 1
    print(f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, {len(pins)} pins"
          + (", LEF pins at the DEF's places" if args.lef else ""))
    print()
    print(table(("edge", "layer", "ports", "pins", "from um", "to um"), signals))
    print()
    print(table(("supply", "layer", "straps", "width um", "pitch um", "first at x um", "y um"), supplies))
    return 0


if __name__ == "__main__":
    sys.exit(main())
