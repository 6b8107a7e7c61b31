#!/usr/bin/env python3
"""Runs the instance and GDS XOR checks of a metal-only ECO on bad copies of a base layout; each must fail."""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

import klayout.db as db

ROOT = Path(__file__).resolve().parents[2]
COMPONENT = re.compile(r"^    - (\S+) (\S+) (.*)\b(PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;$")
SITE = 54
M5_TRACK = 48


# DEF faults

def component_line(lines, master=None, start=0):
    for index in range(start, len(lines)):
        found = COMPONENT.match(lines[index])
        if found and (master is None or found.group(2) == master):
            return index, found
    raise ValueError(f"no placed component of master {master}")


def section_header(lines, keyword):
    for index, line in enumerate(lines):
        if line.startswith(f"{keyword} "):
            return index
    raise ValueError(f"no {keyword} section")


def move_cell(lines):
    index, found = component_line(lines, "NAND2x1_ASAP7_75t_R")
    lines[index] = lines[index].replace(f"( {found.group(5)} {found.group(6)} )",
                                        f"( {int(found.group(5)) + SITE} {found.group(6)} )")
    return f"{found.group(1)} one site east"


def resize_cell(lines):
    index, found = component_line(lines, "NAND2x1_ASAP7_75t_R")
    lines[index] = lines[index].replace(" NAND2x1_ASAP7_75t_R ", " NAND2x2_ASAP7_75t_R ")
    return f"{found.group(1)} NAND2x1 to NAND2x2"


def swap_vt(lines):
    index, found = component_line(lines, "INVx1_ASAP7_75t_R")
    lines[index] = lines[index].replace(" INVx1_ASAP7_75t_R ", " INVx1_ASAP7_75t_L ")
    return f"{found.group(1)} RVT to LVT"


def flip_cell(lines):
    index, found = component_line(lines, "NAND2x1_ASAP7_75t_R")
    flipped = {"N": "FN", "FN": "N", "S": "FS", "FS": "S"}[found.group(7)]
    lines[index] = lines[index][:-len(f"{found.group(7)} ;\n")] + f"{flipped} ;\n"
    return f"{found.group(1)} {found.group(7)} to {flipped}"


def fix_cell(lines):
    index, found = component_line(lines, "INVx1_ASAP7_75t_R")
    lines[index] = lines[index].replace("+ PLACED (", "+ FIXED (")
    return f"{found.group(1)} PLACED to FIXED"


def remove_filler(lines):
    index, found = component_line(lines)
    while not found.group(1).startswith("FILLER"):
        index, found = component_line(lines, start=index + 1)
    del lines[index]
    header = section_header(lines, "COMPONENTS")
    count = int(lines[header].split()[1])
    lines[header] = f"COMPONENTS {count - 1} ;\n"
    return f"filler {found.group(1)} removed"


def add_cell(lines):
    index, found = component_line(lines, "NAND2x1_ASAP7_75t_R")
    lines.insert(index + 1, f"    - eco_extra_cell NAND2x1_ASAP7_75t_R + PLACED ( {found.group(5)} "
                            f"{int(found.group(6)) + 270} ) {found.group(7)} ;\n")
    header = section_header(lines, "COMPONENTS")
    count = int(lines[header].split()[1])
    lines[header] = f"COMPONENTS {count + 1} ;\n"
    return "eco_extra_cell added"


def move_port(lines):
    start = next(index for index, line in enumerate(lines) if line.startswith("    - clk + NET clk "))
    for index in range(start + 1, start + 6):
        found = re.match(r"^(\s+\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \).*)$", lines[index], re.DOTALL)
        if found:
            lines[index] = f"{found.group(1)}{int(found.group(2)) + M5_TRACK} {found.group(3)}{found.group(4)}"
            return "port clk one M5 track east"
    raise ValueError("port clk has no placement")


def garble_component(lines):
    index, found = component_line(lines)
    lines[index] = lines[index][:-len(f"{found.group(7)} ;\n")] + ";\n"
    return f"{found.group(1)} without its orientation"


def rewire(lines):
    # One sink moves from one net to its neighbour, as an ECO that swaps a load to a spare driver would do it.
    start = section_header(lines, "NETS")
    connection = re.compile(r"\( (\S+) (\S+) \)")
    donor = receiver = None
    for index in range(start + 1, len(lines)):
        if not lines[index].startswith("    - "):
            continue
        pins = connection.findall(lines[index].split(" + ")[0])
        if donor is None and len(pins) >= 3 and "PIN" not in (pin[0] for pin in pins):
            donor = (index, pins[-1])
        elif donor is not None and len(pins) >= 2:
            receiver = index
            break
    if donor is None or receiver is None:
        raise ValueError("no nets to rewire")
    index, (instance, pin) = donor
    lines[index] = lines[index].replace(f" ( {instance} {pin} )", "", 1)
    source = lines[index].split()[1]
    target = lines[receiver].split()[1]
    lines[receiver] = lines[receiver].replace(f"- {target} ", f"- {target} ( {instance} {pin} ) ", 1)
    return f"{instance}/{pin} from {source} to {target}", (source, target, f"{instance}/{pin}")


# GDS faults

def first_instance(top, master):
    target = top.layout().cell(master)
    if target is None:
        raise ValueError(f"no cell {master}")
    candidates = [instance for instance in top.each_inst() if instance.cell_index == target.cell_index()]
    if not candidates:
        raise ValueError(f"no instance of {master}")
    return min(candidates, key=lambda instance: (instance.bbox().left, instance.bbox().bottom))


def flatten_instance(layout, top):
    instance = first_instance(top, "NAND2x1_ASAP7_75t_R")
    box = instance.bbox()
    instance.flatten()
    return box


def shift_active(layout, top):
    box = flatten_instance(layout, top)
    active = layout.layer(11, 0)
    shapes = [shape for shape in top.shapes(active).each_touching(box)]
    if not shapes:
        raise ValueError("the flattened instance has no Active shape")
    shapes[0].transform(db.Trans(40, 0))
    return f"one Active polygon of the NAND2x1 at {box.to_dtype(layout.dbu)} shifted 0.010 um"


def marker_box(layout, top):
    instance = first_instance(top, "INVx1_ASAP7_75t_R")
    box = instance.bbox()
    return db.Box(box.left + 40, box.bottom + 40, box.left + 240, box.bottom + 240)


def add_lvt(layout, top):
    box = marker_box(layout, top)
    top.shapes(layout.layer(98, 0)).insert(box)
    return f"LVT rectangle {box.to_dtype(layout.dbu)} over an INVx1 RVT"


def add_m3(layout, top):
    box = marker_box(layout, top)
    top.shapes(layout.layer(30, 0)).insert(box)
    return f"M3 rectangle {box.to_dtype(layout.dbu)}"


def add_unknown_layer(layout, top):
    top.shapes(layout.layer(222, 0)).insert(marker_box(layout, top))
    return "a rectangle on 222/0, a layer of no map"


def rename_top(layout, top):
    top.name = f"{top.name}_eco"
    return f"top cell named {top.name}"


def empty_layout(layout, top):
    for cell in list(layout.each_cell()):
        if cell.cell_index() != top.cell_index():
            layout.delete_cell(cell.cell_index())
    top.clear()
    return "only an empty top cell"


DEF_CASES = [
    # name, fault, expected exit, count lines that must read 1
    ("def_clean", None, 0, []),
    ("def_rewired", rewire, 0, []),
    ("def_moved", move_cell, 1, ["moved"]),
    ("def_resized", resize_cell, 1, ["re-mastered"]),
    ("def_vt_swap", swap_vt, 1, ["re-mastered"]),
    ("def_flipped", flip_cell, 1, ["re-oriented"]),
    ("def_fixed", fix_cell, 1, ["status changed"]),
    ("def_filler_removed", remove_filler, 1, ["removed"]),
    ("def_cell_added", add_cell, 1, ["added"]),
    ("def_port_moved", move_port, 1, ["ports changed"]),
    ("def_unparsed", garble_component, 2, []),
]

GDS_CASES = [
    # name, fault, expected exit, layers whose XOR must be non-empty
    ("gds_clean", None, 0, []),
    ("gds_flattened", lambda layout, top: f"NAND2x1 at {flatten_instance(layout, top).to_dtype(layout.dbu)} "
                                          "flattened into the top cell", 0, []),
    ("gds_active_shifted", shift_active, 1, ["11/0"]),
    ("gds_lvt_added", add_lvt, 1, ["98/0"]),
    ("gds_m3_added", add_m3, 0, ["30/0"]),
    ("gds_unknown_layer", add_unknown_layer, 2, []),
    ("gds_top_renamed", rename_top, 2, []),
    ("gds_empty", empty_layout, 2, []),
    ("gds_missing", "missing", 2, []),
]


def run(command, report):
    started = time.monotonic()
    result = subprocess.run(command, capture_output=True, text=True)
    report.write_text(result.stdout + result.stderr)
    return result.returncode, result.stdout, time.monotonic() - started


def count_of(output, kind):
    found = re.search(rf"^{re.escape(kind)}\s+(\d+)$", output, re.MULTILINE)
    return int(found.group(1)) if found else None


def xor_rows(output):
    rows = {}
    for line in output.splitlines():
        fields = line.split()
        if len(fields) >= 8 and re.fullmatch(r"\d+/\d+", fields[0]) and fields[1] in ("base", "metal"):
            rows[fields[0]] = (fields[1], int(fields[2]), float(fields[3]), int(fields[7]))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the base release")
    parser.add_argument("--gds", required=True, help="GDS of the base release")
    parser.add_argument("--scratch", required=True, help="folder for the bad copies and the reports")
    parser.add_argument("--python", default="python3", help="interpreter of the DEF check")
    parser.add_argument("--klayout-python", default=os.environ.get("PYTHON_EXE", sys.executable),
                        help="interpreter with the klayout module, for the GDS check")
    arguments = parser.parse_args()

    scratch = Path(arguments.scratch)
    scratch.mkdir(parents=True, exist_ok=True)
    passed = failed = 0

    def verdict(name, good, detail, seconds):
        nonlocal passed, failed
        passed += good
        failed += not good
        print(f"{'PASS' if good else 'FAIL'}  {name:20} {detail} ({seconds:.1f} s)", flush=True)

    base_lines = Path(arguments.def_file).read_text().splitlines(keepends=True)
    for name, fault, expected, kinds in DEF_CASES:
        lines = list(base_lines)
        change, rewired = "identical copy", None
        try:
            if fault is rewire:
                change, rewired = fault(lines)
            elif fault:
                change = fault(lines)
        except ValueError as error:
            verdict(name, False, f"fault not made: {error}", 0.0)
            continue
        eco = scratch / f"{name}.def"
        eco.write_text("".join(lines))
        code, output, seconds = run([arguments.python, str(ROOT / "scripts" / "eco_instances.py"),
                                     arguments.def_file, str(eco)], scratch / f"{name}.txt")
        problems = [] if code == expected else [f"exit {code}"]
        if code in (0, 1) and count_of(output, "moved") is None:
            problems.append("no difference table")
        problems += [f"{kind} not 1" for kind in kinds if count_of(output, kind) != 1]
        if rewired:
            donor, receiver, pin = rewired
            if not re.search(rf"^  {re.escape(donor)}: -{re.escape(pin)}$", output, re.MULTILINE) or \
                    not re.search(rf"^  {re.escape(receiver)}: \+{re.escape(pin)}$", output, re.MULTILINE):
                problems.append("rewired nets not listed")
        detail = f"{change}: expected exit {expected}" + (", " + ", ".join(problems) if problems else f", got {code}")
        verdict(name, not problems, detail, seconds)

    base_layout = None
    for name, fault, expected, layers in GDS_CASES:
        eco = scratch / f"{name}.gds"
        change = "identical copy"
        if fault is None:
            shutil.copyfile(arguments.gds, eco)
        elif fault == "missing":
            eco.unlink(missing_ok=True)
            change = "no ECO GDS"
        else:
            base_layout = db.Layout()
            base_layout.read(arguments.gds)
            try:
                change = fault(base_layout, base_layout.top_cell())
            except ValueError as error:
                verdict(name, False, f"fault not made: {error}", 0.0)
                continue
            base_layout.write(str(eco))
        code, output, seconds = run([arguments.klayout_python, str(ROOT / "scripts" / "gds_xor.py"),
                                     arguments.gds, str(eco)], scratch / f"{name}.txt")
        problems = [] if code == expected else [f"exit {code}"]
        if code in (0, 1):
            rows = xor_rows(output)
            if not rows:
                problems.append("no layer table")
            for key, (kind, shapes, area, texts) in rows.items():
                if key in layers and not (shapes > 0 and area > 0):
                    problems.append(f"{key} not reported")
                elif key not in layers and (shapes or texts):
                    problems.append(f"{key} differs")
            problems += [f"{key} missing from the table" for key in layers if key not in rows]
        detail = f"{change}: expected exit {expected}" + (", " + ", ".join(problems) if problems else f", got {code}")
        if layers and not problems:
            detail += "; " + ", ".join(f"{key} {rows[key][1]} shapes {rows[key][2]:.4f} um2" for key in layers)
        verdict(name, not problems, detail, seconds)

    print(f"metal_eco_faults: {passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
