#!/usr/bin/env python3
"""Checks the hand-off views of Bamako-TSU against the routed layout and against each other."""

import argparse
import re
import sys
from pathlib import Path

# Layers of the block's pins (Bamako-TSU integration notes, section Hand-off views)
SIGNAL_LAYERS = {"M4", "M5", "M6"}
SUPPLY_LAYERS = {"M9"}
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}

# Operating points of the kit's SS and FF Liberty
CORNERS = {"ss": {"voltage": 0.63, "temperature": 100.0}, "ff": {"voltage": 0.77, "temperature": 0.0}}

# The arc compared between the corners
ARC_PIN = "rast_valid"
ARC_CLOCK = "clk"


class CheckError(Exception):
    pass


def view_files(design):
    return {
        "gds": f"{design}.gds", "lef": f"{design}.lef", "netlist": f"{design}.v",
        "ss": f"{design}_ss.lib", "ff": f"{design}_ff.lib", "spef": f"{design}.spef",
        "func": f"{design}_func.sdc", "shift": f"{design}_shift.sdc", "vt": "vt_leakage.rst",
    }


def expand(name, bounds):
    if not bounds:
        return [name]
    high, low = (int(value) for value in bounds)
    step = 1 if high >= low else -1
    return [f"{name}[{index}]" for index in range(low, high + step, step)]


def netlist_ports(path, design):
    text = Path(path).read_text()
    start = re.search(rf"^module\s+{re.escape(design)}\b", text, re.MULTILINE)
    if not start:
        raise CheckError(f"{path}: no module {design}")
    body = text[start.end():text.index("endmodule", start.end())]
    ports = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*([^;]+);", body, re.MULTILINE):
        direction = match.group(1).upper()
        bounds = (match.group(3), match.group(4)) if match.group(2) else None
        for name in match.group(5).split(","):
            for bit in expand(name.strip(), bounds):
                ports[bit] = direction
    if not ports:
        raise CheckError(f"{path}: module {design} declares no ports")
    return ports


def read_lef(path, design):
    text = Path(path).read_text()
    macro = re.search(rf"^MACRO\s+{re.escape(design)}\s*$(.*?)^END\s+{re.escape(design)}\s*$", text, re.MULTILINE | re.DOTALL)
    if not macro:
        raise CheckError(f"{path}: no MACRO {design}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.MULTILINE)
    if not size:
        raise CheckError(f"{path}: MACRO {design} has no SIZE")
    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.MULTILINE | re.DOTALL):
        name, block = pin.group(1), pin.group(2)
        direction = re.search(r"DIRECTION\s+(\w+)", block)
        use = re.search(r"USE\s+(\w+)", block)
        layers = set(re.findall(r"LAYER\s+(\S+)\s*;", block))
        if not direction or not layers or not re.search(r"RECT\s", block):
            raise CheckError(f"{path}: pin {name} lacks a direction or a shape")
        pins[name] = {"direction": direction.group(1), "use": use.group(1) if use else "SIGNAL", "layers": layers}
    if not pins:
        raise CheckError(f"{path}: MACRO {design} has no pins")
    declared = len(re.findall(r"^\s*PIN\s+\S+\s*$", body, re.MULTILINE))
    if declared != len(pins):
        raise CheckError(f"{path}: {declared} PIN lines but {len(pins)} complete pin blocks")
    return (float(size.group(1)), float(size.group(2))), pins


def die_of_def(path):
    with open(path) as handle:
        for line in handle:
            found = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                units = int(found.group(1))
            found = re.match(r"\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if found:
                x0, y0, x1, y1 = (int(value) for value in found.groups())
                return (x1 - x0) / units, (y1 - y0) / units
            if line.startswith("COMPONENTS"):
                break
    raise CheckError(f"{path}: no DIEAREA")


def group_body(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index + 1]
    raise CheckError("unbalanced braces in Liberty")


def template_origin(text, name):
    template = re.search(rf"lu_table_template\s*\(\s*{re.escape(name)}\s*\)\s*\{{([^}}]*)\}}", text)
    if not template:
        raise CheckError(f"no table template {name}")
    return tuple(float(index.split(",")[0]) for index in re.findall(r'index_\d\s*\(\s*"([^"]*)"', template.group(1)))


def read_liberty(path, design):
    text = Path(path).read_text()
    library = re.search(r"^\s*library\s*\(\s*\"?([\w.]+)\"?\s*\)", text, re.MULTILINE)
    voltage = re.search(r"^\s*nom_voltage\s*:\s*([\d.]+)", text, re.MULTILINE)
    temperature = re.search(r"^\s*nom_temperature\s*:\s*(-?[\d.]+)", text, re.MULTILINE)
    cell = re.search(rf"^\s*cell\s*\(\s*\"?{re.escape(design)}\"?\s*\)", text, re.MULTILINE)
    if not (library and voltage and temperature and cell):
        raise CheckError(f"{path}: no library name, operating point or cell {design}")
    cell_text = group_body(text, cell.start())
    pins = {}
    for pin in re.finditer(r"^\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{", cell_text, re.MULTILINE):
        direction = re.search(r"direction\s*:\s*(\w+)", group_body(cell_text, pin.start()))
        pins[pin.group(1)] = direction.group(1).upper() if direction else None
    arc = None
    output = re.search(rf"^\s*pin\s*\(\s*\"?{re.escape(ARC_PIN)}\"?\s*\)\s*\{{", cell_text, re.MULTILINE)
    if output:
        for timing in re.finditer(r"^\s*timing\s*\(\s*\)\s*\{", group_body(cell_text, output.start()), re.MULTILINE):
            block = group_body(group_body(cell_text, output.start()), timing.start())
            if re.search(rf"related_pin\s*:\s*\"{ARC_CLOCK}\"", block) and "rising_edge" in block:
                values = re.search(r"cell_rise\s*\(\s*(\w+)\s*\)\s*\{\s*values\s*\(([^;]*)\)\s*;", block, re.DOTALL)
                if values:
                    arc = {"values": [float(number) for number in re.findall(r"-?[\d.]+(?:e-?\d+)?", values.group(2))],
                           "origin": template_origin(text, values.group(1))}
                break
    if not arc:
        raise CheckError(f"{path}: no rising-edge arc from {ARC_CLOCK} to {ARC_PIN}")
    return {"library": library.group(1), "voltage": float(voltage.group(1)),
            "temperature": float(temperature.group(1)), "pins": pins, "arc": arc, "text": text}


def compare_ports(label, found, ports, failures):
    missing = sorted(set(ports) - set(found))
    extra = sorted(set(found) - set(ports))
    if missing:
        failures.append(f"{label} lacks {len(missing)} port(s) of the netlist: {', '.join(missing[:8])}")
    if extra:
        failures.append(f"{label} has {len(extra)} pin(s) that the netlist lacks: {', '.join(extra[:8])}")
    turned = sorted(name for name in set(found) & set(ports) if found[name] != ports[name])
    if turned:
        failures.append(f"{label} gives {len(turned)} pin(s) another direction: {', '.join(turned[:8])}")


def check(folder, design, def_path):
    failures = []
    lines = []
    paths = {view: Path(folder) / name for view, name in view_files(design).items()}

    # every view
    for view, path in paths.items():
        if not path.is_file() or path.stat().st_size == 0:
            failures.append(f"{path.name} is missing or empty")
    if failures:
        return failures, lines
    lines.append(f"views: all {len(paths)} present and non-empty")

    ports = netlist_ports(paths["netlist"], design)

    # abstract
    size, pins = read_lef(paths["lef"], design)
    die = die_of_def(def_path)
    if any(abs(a - b) > 0.0005 for a, b in zip(size, die)):
        failures.append(f"LEF size {size[0]} x {size[1]} um differs from the die {die[0]} x {die[1]} um")
    else:
        lines.append(f"LEF size {size[0]} x {size[1]} um equals the die")
    signal = {name: pin["direction"] for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    compare_ports("LEF", signal, ports, failures)
    for name, use in SUPPLIES.items():
        if name not in pins or pins[name]["use"] != use:
            failures.append(f"LEF has no {use} pin {name}")
        elif not pins[name]["layers"] <= SUPPLY_LAYERS:
            failures.append(f"LEF supply pin {name} lies on {sorted(pins[name]['layers'])}")
    layers = set().union(*(pins[name]["layers"] for name in signal))
    if not layers <= SIGNAL_LAYERS:
        failures.append(f"LEF signal pins lie on {sorted(layers - SIGNAL_LAYERS)} as well")
    lines.append(f"LEF: {len(signal)} signal pins on {', '.join(sorted(layers))}, "
                 f"{len(ports)} netlist ports, supplies {', '.join(sorted(SUPPLIES))}")

    # timing models
    models = {corner: read_liberty(paths[corner], design) for corner in CORNERS}
    for corner, model in models.items():
        other = "ff" if corner == "ss" else "ss"
        expected = CORNERS[corner]
        if abs(model["voltage"] - expected["voltage"]) > 1e-6 or abs(model["temperature"] - expected["temperature"]) > 1e-6:
            failures.append(f"{corner} model is at {model['voltage']} V, {model['temperature']} C")
        named = re.findall(rf"\b\w*_{other.upper()}_\w*|\b{design}_{other}\b", model["text"])
        if named:
            failures.append(f"{corner} model names the {other.upper()} corner: {named[0]}")
        compare_ports(f"{corner} model", model["pins"], ports, failures)
    # The two tables have their own indices. Their first entries stand at the
    # same input slew and load, and their last near the same largest ones.
    slow, fast = models["ss"]["arc"], models["ff"]["arc"]
    if slow["origin"] != fast["origin"]:
        failures.append(f"{ARC_CLOCK} to {ARC_PIN}: the tables start at {slow['origin']} (SS) and {fast['origin']} (FF)")
    elif not (fast["values"][0] < slow["values"][0] and fast["values"][-1] < slow["values"][-1]):
        failures.append(f"{ARC_CLOCK} to {ARC_PIN}: FF is not faster than SS "
                        f"(first entries {fast['values'][0]} and {slow['values'][0]} ps, "
                        f"last {fast['values'][-1]} and {slow['values'][-1]} ps)")
    else:
        lines.append(f"{ARC_CLOCK} to {ARC_PIN} rise at slew and load {slow['origin']}: "
                     f"SS {slow['values'][0]} ps, FF {fast['values'][0]} ps; "
                     f"largest entry SS {slow['values'][-1]} ps, FF {fast['values'][-1]} ps")

    # parasitics
    with open(paths["spef"]) as handle:
        head = handle.read(4000)
    if not re.search(rf'^\*DESIGN\s+"{re.escape(design)}"', head, re.MULTILINE):
        failures.append(f"{paths['spef'].name} is not the parasitics of {design}")
    return failures, lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="folder of the hand-off views")
    parser.add_argument("--design", default="tsu")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF, for the die")
    args = parser.parse_args()
    try:
        failures, lines = check(args.dir, args.design, args.def_path)
    except (CheckError, OSError, ValueError) as error:
        failures, lines = [str(error)], []
    for line in lines:
        print(line)
    for failure in failures:
        print(f"  {failure}")
    print("check_handoff PASS" if not failures else f"check_handoff FAIL ({len(failures)} finding(s))")
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())
