#!/usr/bin/env python3
"""Frozen signal pins of the block: writes them from a DEF, derives them for another outline, or checks a DEF's pins against them."""

import argparse
import math
import re
import sys

HEADER = "# pin layer x_um y_um width_um height_um"


def fail(message):
    print(f"frozen_pins: ERROR: {message}")
    sys.exit(1)


def read_def_pins(path):
    """Signal pins of a DEF as {name: (layer, x, y, w, h)} in database units."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        fail(f"{path}: no UNITS line")
    dbu = int(units.group(1))
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not section:
        fail(f"{path}: no PINS section")
    count = int(section.group(1))
    entries = [entry for entry in section.group(2).split(";") if entry.strip()]
    if len(entries) != count:
        fail(f"{path}: PINS says {count} pins, the section holds {len(entries)}")
    pins = {}
    for entry in entries:
        head = re.match(r"\s*- (\S+) \+ NET (\S+)", entry)
        if not head:
            fail(f"{path}: unread pin entry: {entry.strip()[:80]}")
        name = head.group(1)
        if "+ SPECIAL" in entry:
            continue
        layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        places = re.findall(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if len(layers) != 1 or len(places) != 1:
            fail(f"{path}: pin {name} has {len(layers)} shapes and {len(places)} places, expected one each")
        layer, x0, y0, x1, y1 = layers[0]
        px, py, orient = places[0]
        if orient != "N":
            fail(f"{path}: pin {name} is oriented {orient}, expected N")
        x0, y0, x1, y1, px, py = (int(v) for v in (x0, y0, x1, y1, px, py))
        pins[name] = (layer, px + (x0 + x1) / 2, py + (y0 + y1) / 2, x1 - x0, y1 - y0)
    if not pins:
        fail(f"{path}: no signal pins")
    return dbu, pins


def read_file_pins(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    pins = {}
    dbu = None
    for number, line in enumerate(lines, 1):
        if line.startswith("# dbu "):
            dbu = int(line.split()[2])
            continue
        if line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 6:
            fail(f"{path}:{number}: unread line: {line!r}")
        name, layer = fields[0], fields[1]
        try:
            x, y, w, h = (float(v) for v in fields[2:])
        except ValueError:
            fail(f"{path}:{number}: unread line: {line!r}")
        if name in pins:
            fail(f"{path}:{number}: pin {name} listed twice")
        pins[name] = (layer, x, y, w, h)
    if dbu is None:
        fail(f"{path}: no '# dbu' line")
    if not pins:
        fail(f"{path}: no pins")
    return dbu, pins


def compare(dbu, def_pins, file_pins):
    """Differences between a DEF's pins (dbu) and the file's (um)."""
    problems = []
    for name in sorted(set(file_pins) - set(def_pins)):
        problems.append(f"{name}: missing from the DEF")
    for name in sorted(set(def_pins) - set(file_pins)):
        problems.append(f"{name}: not in the frozen pins")
    for name in sorted(set(def_pins) & set(file_pins)):
        layer, x, y, w, h = def_pins[name]
        f_layer, f_x, f_y, f_w, f_h = file_pins[name]
        got = (x / dbu, y / dbu, w / dbu, h / dbu)
        if layer != f_layer:
            problems.append(f"{name}: on {layer}, frozen on {f_layer}")
        elif any(abs(a - b) > 0.5 / dbu for a, b in zip(got, (f_x, f_y, f_w, f_h))):
            problems.append(
                f"{name}: centre {got[0]:.4f} {got[1]:.4f} size {got[2]:.4f} x {got[3]:.4f} um, "
                f"frozen {f_x:.4f} {f_y:.4f} size {f_w:.4f} x {f_h:.4f} um")
    return problems


def self_test(dbu, file_pins):
    """The comparison on the file's own pins, clean and with four faults."""
    base = {name: (layer, round(x * dbu), round(y * dbu), round(w * dbu), round(h * dbu))
            for name, (layer, x, y, w, h) in file_pins.items()}
    ok = not compare(dbu, base, file_pins)
    print(f"frozen_pins: self-test {'passed' if ok else 'FAILED'} on a clean copy of the frozen pins")
    name = sorted(base)[0]
    layer, x, y, w, h = base[name]
    other = "M4" if layer != "M4" else "M6"
    moved = dict(base)
    moved[name] = (layer, x + 1, y, w, h)
    relayered = dict(base)
    relayered[name] = (other, x, y, w, h)
    missing = dict(base)
    del missing[name]
    extra = dict(base)
    extra["frozen_pins_extra"] = base[name]
    for label, pins in (("a pin moved by 1 nm", moved), ("a pin on another layer", relayered),
                        ("a pin missing", missing), ("an extra pin", extra)):
        caught = bool(compare(dbu, pins, file_pins))
        print(f"frozen_pins: self-test {'caught' if caught else 'MISSED'}: {label} ({name})")
        ok = ok and caught
    return ok


# Track grids of the pin layers (x offset, x pitch, y offset, y pitch), as
# the platform's track script lays them from the die origin
TRACKS = {
    "M4": (0.009, 0.036, 0.012, 0.048),
    "M5": (0.012, 0.048, 0.012, 0.048),
    "M6": (0.012, 0.048, 0.016, 0.064),
    "M7": (0.016, 0.064, 0.016, 0.064),
}
# The floorplan's rules for the west and east pins (flow/floorplan.tcl)
ROW_HEIGHT = 0.270
SRAM_HEIGHT = 33.6
LINK_PITCH = 6 * 0.064
RAST_PINS = 386


def on_track(layer, value, axis):
    if layer not in TRACKS:
        fail(f"no track grid for {layer}")
    x_offset, x_pitch, y_offset, y_pitch = TRACKS[layer]
    offset, pitch = (x_offset, x_pitch) if axis == "x" else (y_offset, y_pitch)
    # The pin placer takes the place in database units and moves it to the
    # nearest track, upward from halfway.
    offset, pitch, place = round(offset * 1000), round(pitch * 1000), round(value * 1000)
    return (offset + math.floor((place - offset) / pitch + 0.5) * pitch) / 1000


def derive(file_pins, old_die, new_die, margin, halo):
    """The pins of release 2.0's outline moved to another outline by the floorplan's rules.

    Ring (north) and clock, reset and scan (south) pins keep their offsets
    from their edge's centre. West and east pins are placed again by the
    floorplan's rule on the new edges, in the order they have now."""
    old_width, old_height = old_die
    new_width, new_height = new_die
    core_height = new_height - 2 * margin
    shift = (new_width - old_width) / 2
    sides = {"north": [], "south": [], "west": [], "east": []}
    for name, (layer, x, y, w, h) in file_pins.items():
        if name.startswith(("vtx_", "prim_")):
            sides["west"].append(name)
        elif name.startswith("rast_"):
            sides["east"].append(name)
        elif y > old_height / 2:
            sides["north"].append(name)
        else:
            sides["south"].append(name)
    if len(sides["east"]) != RAST_PINS:
        fail(f"{len(sides['east'])} rasterizer pins, the floorplan's rule is for {RAST_PINS}")
    pins = {}
    for name in sides["north"] + sides["south"]:
        layer, x, y, w, h = file_pins[name]
        new_y = y + new_height - old_height if name in sides["north"] else y
        pins[name] = (layer, on_track(layer, x + shift, "x"), new_y, w, h)

    # SRAM stack centred on the core, its bottom on an eighth row
    stack_height = 2 * SRAM_HEIGHT + 2 * halo
    step = 8 * ROW_HEIGHT
    stack_bottom = round((margin + (core_height - stack_height) / 2) / step) * step
    west = sorted(sides["west"], key=lambda name: file_pins[name][2])
    link_y = stack_bottom + (stack_height - len(west) * LINK_PITCH) / 2
    for name in west:
        layer, x, y, w, h = file_pins[name]
        pins[name] = (layer, x, on_track(layer, link_y, "y"), w, h)
        link_y += LINK_PITCH

    east = sorted(sides["east"], key=lambda name: file_pins[name][2])
    rast_pitch = core_height / len(east)
    rast_y = margin + rast_pitch / 2
    for name in east:
        layer, x, y, w, h = file_pins[name]
        pins[name] = (layer, x + new_width - old_width, on_track(layer, rast_y, "y"), w, h)
        rast_y += rast_pitch
    return pins


def write_pins(path, pins, dbu, lines):
    with open(path, "w") as out:
        for line in lines:
            out.write(f"# {line}\n")
        out.write(f"# dbu {dbu}\n")
        out.write(HEADER + "\n")
        for name in sorted(pins, key=lambda n: [int(t) if t.isdigit() else t for t in re.split(r"(\d+)", n)]):
            layer, x, y, w, h = pins[name]
            out.write(f"{name} {layer} {x:.4f} {y:.4f} {w:.4f} {h:.4f}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    sub = parser.add_subparsers(dest="command", required=True)
    write = sub.add_parser("write", help="write the frozen pins of a DEF")
    write.add_argument("--def", dest="def_path", required=True)
    write.add_argument("--out", required=True)
    write.add_argument("--source", required=True, help="what the DEF is, for the header")
    moved = sub.add_parser("derive", help="move frozen pins to another outline by the floorplan's rules")
    moved.add_argument("--pins", required=True)
    moved.add_argument("--from-die", type=float, nargs=2, required=True, metavar=("WIDTH", "HEIGHT"))
    moved.add_argument("--die", type=float, nargs=2, required=True, metavar=("WIDTH", "HEIGHT"))
    moved.add_argument("--margin", type=float, default=1.08, help="core margin (um)")
    moved.add_argument("--halo", type=float, default=0.54, help="SRAM halo (um)")
    moved.add_argument("--out", required=True)
    moved.add_argument("--source", required=True, help="what the outline is, for the header")
    check = sub.add_parser("check", help="check a DEF's pins against the frozen pins")
    check.add_argument("--def", dest="def_path", required=True)
    check.add_argument("--pins", required=True)
    check.add_argument("--self-test", action="store_true")
    args = parser.parse_args()

    if args.command == "derive":
        dbu, file_pins = read_file_pins(args.pins)
        pins = derive(file_pins, args.from_die, args.die, args.margin, args.halo)
        command = (f"scripts/frozen_pins.py derive --pins {args.pins} --from-die {args.from_die[0]} {args.from_die[1]} "
                   f"--die {args.die[0]} {args.die[1]}")
        write_pins(args.out, pins, dbu, [f"Generated by {command}; do not edit.", args.source])
        print(f"frozen_pins: derived {len(pins)} signal pins of {args.pins} for a die of "
              f"{args.die[0]} x {args.die[1]} um into {args.out}")
        return

    dbu, def_pins = read_def_pins(args.def_path)
    if args.command == "write":
        with open(args.out, "w") as out:
            out.write(f"# Generated by scripts/frozen_pins.py write from {args.def_path}; do not edit.\n")
            out.write(f"# {args.source}\n")
            out.write(f"# dbu {dbu}\n")
            out.write(HEADER + "\n")
            for name in sorted(def_pins, key=lambda n: [int(t) if t.isdigit() else t for t in re.split(r"(\d+)", n)]):
                layer, x, y, w, h = def_pins[name]
                out.write(f"{name} {layer} {x / dbu:.4f} {y / dbu:.4f} {w / dbu:.4f} {h / dbu:.4f}\n")
        print(f"frozen_pins: wrote {len(def_pins)} signal pins of {args.def_path} to {args.out}")
        return
    file_dbu, file_pins = read_file_pins(args.pins)
    if file_dbu != dbu:
        fail(f"the DEF has {dbu} units a micron, the frozen pins {file_dbu}")
    problems = compare(dbu, def_pins, file_pins)
    for problem in problems[:20]:
        print(f"frozen_pins: {problem}")
    if len(problems) > 20:
        print(f"frozen_pins: and {len(problems) - 20} more")
    tested = True
    if args.self_test:
        tested = self_test(dbu, file_pins)
    if problems or not tested:
        print(f"frozen_pins: FAIL, {len(problems)} of {len(file_pins)} pins differ from {args.pins}"
              + ("" if tested else ", and the self-test missed a fault"))
        sys.exit(1)
    print(f"frozen_pins: PASS, {len(def_pins)} signal pins of {args.def_path} as in {args.pins}")


if __name__ == "__main__":
    main()
