#!/usr/bin/env python3
"""Routed utilization of Bamako-TSU, and the DEF and LEF reader that the layout checks share.

Utilization counts standard cells (taps, clock tree and repair buffers
included, fill and decap left out) plus the SRAMs, over the core area.
"""

import argparse
import re
import subprocess
import sys
from pathlib import Path

FILL_PATTERN = re.compile(r"^(FILLER|DECAP)")


class LayoutError(Exception):
    pass


def flow_settings(config="flow/config.mk"):
    """Reads the flow's settings as make expands them."""
    script = ("include " + config + "\n"
              "$(info $(foreach v,$(sort $(.VARIABLES)),$(if $(filter file,$(origin $(v))),<<$(v)=$($(v))>>)))\n"
              "all: ;\n")
    result = subprocess.run(["make", "-s", "-f", "-"], input=script, text=True, capture_output=True, check=False)
    if result.returncode != 0:
        raise LayoutError(f"cannot read {config}: {result.stderr.strip()}")
    settings = dict(re.findall(r"<<(\w+)=(.*?)>>", result.stdout))
    if not settings:
        raise LayoutError(f"no settings read from {config}")
    return settings


class Lef:
    def __init__(self):
        self.macros = {}

    def read(self, path):
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.M | re.S):
            name, body = match.group(1), match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                use = re.search(r"USE\s+(\w+)", pin.group(2))
                pins[pin.group(1)] = (direction.group(1) if direction else "INPUT",
                                      use.group(1) if use else "SIGNAL")
            if size is None or kind is None:
                raise LayoutError(f"macro {name} in {path} has no SIZE or CLASS")
            self.macros[name] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "class": kind.group(1),
                "pins": pins,
            }

    def master(self, name):
        if name not in self.macros:
            raise LayoutError(f"master {name} is in no LEF")
        return self.macros[name]


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.M | re.S)
    if match is None:
        raise LayoutError(f"DEF has no {name} section")
    return match.group(1)


class Def:
    def __init__(self, path):
        text = Path(path).read_text()
        units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
        die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        if units is None or die is None:
            raise LayoutError(f"{path}: no UNITS or DIEAREA")
        self.dbu = int(units.group(1))
        self.die = tuple(int(v) / self.dbu for v in die.groups())

        rows = re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M)
        if not rows:
            raise LayoutError(f"{path}: no ROW")
        self.rows = [(int(x) / self.dbu, int(y) / self.dbu, int(n) * int(sx) / self.dbu if int(sx) else 0.0, int(m))
                     for x, y, n, m, sx, _ in rows]

        self.components = {}
        for statement in section(text, "COMPONENTS").split(";"):
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
            if match is None:
                continue
            place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", match.group(3))
            status, x, y, orient = place.groups() if place else ("UNPLACED", 0, 0, "N")
            self.components[match.group(1)] = {
                "master": match.group(2), "status": status,
                "x": int(x) / self.dbu, "y": int(y) / self.dbu, "orient": orient,
            }

        self.pins = {}
        for statement in section(text, "PINS").split(";"):
            match = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)", statement, re.S)
            if match is None:
                continue
            body = match.group(3)
            layer = re.search(r"\+\s+LAYER\s+(\S+)", body)
            place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", body)
            direction = re.search(r"\+\s+DIRECTION\s+(\w+)", body)
            use = re.search(r"\+\s+USE\s+(\w+)", body)
            self.pins[match.group(1)] = {
                "net": match.group(2),
                "layer": layer.group(1) if layer else None,
                "x": int(place.group(2)) / self.dbu if place else None,
                "y": int(place.group(3)) / self.dbu if place else None,
                "direction": direction.group(1) if direction else None,
                "use": use.group(1) if use else "SIGNAL",
            }

        self.nets = {}
        self.wire_layers = {}
        for statement in section(text, "NETS").split(";"):
            match = re.match(r"\s*-\s+(\S+)(.*)", statement, re.S)
            if match is None:
                continue
            name, body = match.groups()
            head = body.split("+", 1)[0]
            self.nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
            self.wire_layers[name] = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", body))

        self.special_layers = {}
        special = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END\s+SPECIALNETS", text, re.M | re.S)
        if special:
            for statement in special.group(1).split(";"):
                match = re.match(r"\s*-\s+(\S+)(.*)", statement, re.S)
                if match:
                    self.special_layers[match.group(1)] = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", match.group(2)))

    def core(self):
        left = min(r[0] for r in self.rows)
        bottom = min(r[1] for r in self.rows)
        right = max(r[0] + r[2] for r in self.rows)
        row_height = min(abs(a[1] - b[1]) for a in self.rows for b in self.rows[:50] if a[1] != b[1])
        top = max(r[1] for r in self.rows) + row_height
        return left, bottom, right, top


def read_layout(def_path, settings):
    lef = Lef()
    for path in (settings["TECH_LEF"].split() + settings["SC_LEFS"].split() + settings["MACRO_LEFS"].split()):
        if "tech" in Path(path).name:
            continue
        lef.read(path)
    return Def(def_path), lef


def utilization(layout, lef):
    cells = 0.0
    macros = 0.0
    for component in layout.components.values():
        master = lef.master(component["master"])
        area = master["width"] * master["height"]
        if master["class"] == "BLOCK":
            macros += area
        elif not FILL_PATTERN.match(component["master"]):
            cells += area
    left, bottom, right, top = layout.core()
    core_area = (right - left) * (top - bottom)
    return cells, macros, core_area, (cells + macros) / core_area


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--tolerance", type=float, default=0.01,
                        help="allowed distance from the target, as a fraction")
    args = parser.parse_args()
    try:
        settings = flow_settings(args.config)
        layout, lef = read_layout(args.def_path, settings)
        cells, macros, core_area, value = utilization(layout, lef)
    except (LayoutError, OSError, KeyError) as error:
        print(f"utilization: cannot measure: {error}")
        return 2
    target = float(settings["TARGET_UTILIZATION"])
    print(f"standard cells {cells:.1f} um2, SRAMs {macros:.1f} um2, core {core_area:.1f} um2")
    print(f"utilization {100 * value:.2f}% (target {100 * target:.0f}%)")
    if abs(value - target) > args.tolerance:
        print(f"utilization: FAIL, more than {100 * args.tolerance:.0f} points from the target")
        return 1
    print("utilization: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
