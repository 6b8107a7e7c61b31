#!/usr/bin/env python3
"""Runs the layer digest check on bad copies of a GDS and its digest file, and on a restructured copy that must pass."""

import argparse
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import klayout.db as db

ROOT = Path(__file__).resolve().parents[2]
DIGEST = ROOT / "scripts" / "gds_digest.py"
GRID = 0.001


class CaseError(Exception):
    pass


def step(layout):
    return int(round(GRID / layout.dbu))


def move_one(layout, top, layer, candidates):
    """Moves the first candidate whose move east by one grid step changes the flattened layer."""
    offset = step(layout)
    for shape in candidates:
        if not (shape.is_box() or shape.is_polygon()):
            continue
        window = shape.bbox().enlarged(2 * offset, 2 * offset)
        before = db.Region(top.begin_shapes_rec_touching(layer, window)).merged()
        box = shape.bbox()
        shape.transform(db.Trans(offset, 0))
        if not (before ^ db.Region(top.begin_shapes_rec_touching(layer, window)).merged()).is_empty():
            return box
        shape.transform(db.Trans(-offset, 0))
    raise CaseError(f"no shape on {layout.get_info(layer)} whose move changes the layer")


def first_instance(top, master):
    cell = top.layout().cell(master)
    if cell is None:
        raise CaseError(f"no cell {master}")
    found = [instance for instance in top.each_inst() if instance.cell_index == cell.cell_index()]
    if not found:
        raise CaseError(f"no instance of {master}")
    return min(found, key=lambda instance: (instance.bbox().left, instance.bbox().bottom))


# GDS faults

def base_moved(layout, top):
    instance = first_instance(top, "NAND2x1_ASAP7_75t_R")
    area = instance.bbox()
    instance.flatten()
    active = layout.find_layer(11, 0)
    box = move_one(layout, top, active, list(top.shapes(active).each_touching(area)))
    return f"Active shape {box.to_dtype(layout.dbu)} of a NAND2x1 moved {GRID:g} um east"


def m3_moved(layout, top):
    m3 = layout.find_layer(30, 0)
    box = move_one(layout, top, m3, list(top.shapes(m3).each()))
    return f"M3 shape {box.to_dtype(layout.dbu)} moved {GRID:g} um east"


def restructured(layout, top):
    for cell in layout.each_cell():
        cell.name = f"copy_{cell.name}"
    instances = sorted(top.each_inst(), key=lambda instance: (instance.bbox().left, instance.bbox().bottom))
    for instance in instances[::max(1, len(instances) // 50)][:50]:
        instance.flatten()
    m3 = layout.find_layer(30, 0)
    for shape in top.shapes(m3).each():
        box = shape.box if shape.is_box() else None
        if box is not None and box.width() > 8 * step(layout):
            middle = box.left + box.width() // 2
            shape.box = db.Box(box.left, box.bottom, middle, box.top)
            top.shapes(m3).insert(db.Box(middle, box.bottom, box.right, box.top))
            break
    else:
        raise CaseError("no M3 box to split")
    return "every cell renamed, 50 instances flattened into the top cell, one M3 box cut in two"


def layer_missing(layout, top):
    layout.clear_layer(layout.find_layer(97, 0))
    return "every SLVT shape deleted"


def marker_box(layout, top):
    area = first_instance(top, "INVx1_ASAP7_75t_R").bbox()
    return db.Box(area.left + 40, area.bottom + 40, area.left + 240, area.bottom + 240)


def layer_extra(layout, top):
    top.shapes(layout.layer(99, 0)).insert(marker_box(layout, top))
    return "a rectangle on the SRAM marker layer (99/0), which the base has not"


def layer_unknown(layout, top):
    top.shapes(layout.layer(63, 0)).insert(marker_box(layout, top))
    return "a rectangle on 63/0, which has no place in the stack"


# Digest file faults

def line_unparsed(text):
    return text + "11/0 base many\n", "a line without a count and a digest"


def stack_wrong(text):
    changed, count = re.subn(r"^(30/0\s+)metal", r"\1base ", text, count=1, flags=re.M)
    if count != 1:
        raise CaseError("no 30/0 line")
    return changed, "M3 listed as a base layer"


def digest_changed(text):
    changed, count = re.subn(r"^(97/0\s+base\s+\d+ )(.)", lambda found: found.group(1) +
                             ("0" if found.group(2) != "0" else "1"), text, count=1, flags=re.M)
    if count != 1:
        raise CaseError("no 97/0 line")
    return changed, "first digit of the SLVT digest changed"


def generator_dropped(text):
    return text.split("\n", 1)[1], "first line removed"


ONE_DIFFERENT = r"gds_digest: FAIL, \d+ equal, 1 different, 0 missing, 0 extra"

# name: (GDS fault, digest fault, below M1 only, expected exit, lines that must appear)
CASES = {
    "clean_every": (None, None, False, 0, [r"gds_digest: PASS"]),
    "clean_below_m1": (None, None, True, 0, [r"gds_digest: PASS", r"^30/0\s+metal\s+not compared"]),
    "base_moved_every": (base_moved, None, False, 1, [r"^11/0\s+base\s+different", ONE_DIFFERENT]),
    "base_moved_below_m1": (base_moved, None, True, 1, [r"^11/0\s+base\s+different", ONE_DIFFERENT]),
    "m3_moved_every": (m3_moved, None, False, 1, [r"^30/0\s+metal\s+different", ONE_DIFFERENT]),
    "m3_moved_below_m1": (m3_moved, None, True, 0, [r"^30/0\s+metal\s+not compared", r"gds_digest: PASS"]),
    "restructured_every": (restructured, None, False, 0, [r"gds_digest: PASS, \d+ equal, 0 different"]),
    "layer_missing_below_m1": (layer_missing, None, True, 1, [r"^97/0\s+base\s+missing"]),
    "layer_extra_below_m1": (layer_extra, None, True, 1, [r"^99/0\s+base\s+extra"]),
    "layer_unknown": (layer_unknown, None, True, 2, [r"ERROR: layers that have no place in the stack: 63/0"]),
    "digest_changed_below_m1": (None, digest_changed, True, 1, [r"^97/0\s+base\s+different"]),
    "digest_unparsed": (None, line_unparsed, True, 2, [r"ERROR: .*unparsed line"]),
    "digest_stack_wrong": (None, stack_wrong, True, 2, [r"ERROR: .*30/0 is metal, the file says base"]),
    "digest_generator_dropped": (None, generator_dropped, True, 2, [r"ERROR: .*first line does not name"]),
    "gds_missing": ("missing", None, True, 2, [r"ERROR: .*no such file"]),
}


def make_gds(name, fault, arguments, scratch):
    if fault is None:
        return arguments.gds, "GDS unchanged"
    path = scratch / f"{name.rsplit('_every', 1)[0].rsplit('_below_m1', 1)[0]}.gds"
    if fault == "missing":
        path.unlink(missing_ok=True)
        return str(path), "no GDS"
    layout = db.Layout()
    layout.read(arguments.gds)
    change = fault(layout, layout.top_cell())
    layout.write(str(path))
    return str(path), change


def run_case(name, gds, change, digest_fault, arguments, scratch):
    _, _, below, expected, markers = CASES[name]
    digest = arguments.digest
    if digest_fault is not None:
        text, digest_change = digest_fault(Path(arguments.digest).read_text())
        digest = scratch / f"{name}.sha256"
        digest.write_text(text)
        change = f"{change}, {digest_change}"
    command = [sys.executable, str(DIGEST), "check", gds, "--digest", str(digest), "--jobs", str(arguments.jobs),
               "--report", str(scratch / f"{name}.txt")] + (["--below-m1"] if below else [])
    started = time.monotonic()
    result = subprocess.run(command, capture_output=True, text=True, timeout=1800)
    seconds = time.monotonic() - started
    output = result.stdout + result.stderr
    problems = [] if result.returncode == expected else [f"exit {result.returncode}"]
    problems += [f"no line '{marker}'" for marker in markers if not re.search(marker, output, re.M)]
    mode = "below M1" if below else "every layer"
    detail = f"{change}; {mode}, expected exit {expected}" + (", " + ", ".join(problems) if problems else " and lines")
    return not problems, f"{'ok   ' if not problems else 'WRONG'} {name:26} {detail} ({seconds:.0f} s)"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True, help="GDS that matches the digest file")
    parser.add_argument("--digest", required=True, help="digest file of that GDS")
    parser.add_argument("--scratch", required=True, help="folder for the bad copies and the reports")
    parser.add_argument("--jobs", type=int, default=2, help="processes of each check")
    parser.add_argument("--parallel", type=int, default=1, help="checks at a time")
    arguments = parser.parse_args()

    scratch = Path(arguments.scratch)
    scratch.mkdir(parents=True, exist_ok=True)
    started = time.monotonic()
    results = []
    made = {}
    with ThreadPoolExecutor(max_workers=arguments.parallel) as pool:
        futures = {}
        for name, (gds_fault, digest_fault, *_) in CASES.items():
            try:
                if gds_fault not in made:
                    made[gds_fault] = make_gds(name, gds_fault, arguments, scratch)
                gds, change = made[gds_fault]
            except (CaseError, RuntimeError, OSError) as error:
                results.append((False, f"WRONG {name:26} fault not made: {error}"))
                print(results[-1][1], flush=True)
                continue
            futures[name] = pool.submit(run_case, name, gds, change, digest_fault, arguments, scratch)
        for name, future in futures.items():
            try:
                results.append(future.result())
            except (CaseError, OSError, subprocess.TimeoutExpired) as error:
                results.append((False, f"WRONG {name:26} cannot run ({error})"))
            print(results[-1][1], flush=True)
    held = sum(1 for good, _ in results if good)
    print(f"gds_digest_faults {'PASS' if held == len(CASES) else 'FAIL'}: {held} of {len(CASES)} expectations hold "
          f"in {time.monotonic() - started:.0f} s")
    return 0 if held == len(CASES) else 1


if __name__ == "__main__":
    sys.exit(main())
