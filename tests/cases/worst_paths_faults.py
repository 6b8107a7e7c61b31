#!/usr/bin/env python3
"""Runs the worst-path report on bad copies of a run's path files, one fault each, and on the files themselves,
and the timer script on bad copies of the sign-off run's constraints."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
REPORT = ROOT / "scripts" / "worst_paths.py"
TIMER_SCRIPT = ROOT / "scripts" / "worst_paths.tcl"
RUNS = ("SS_func", "SS_shift", "FF_func", "FF_shift")


def edit(folder, run, old, new, count=1):
    path = folder / f"{run}.paths"
    text = path.read_text()
    if old not in text:
        raise SystemExit(f"worst_paths_faults: {run}.paths has no '{old}' to change")
    path.write_text(text.replace(old, new, count))


def drop_paths(folder, run, delay):
    path = folder / f"{run}.paths"
    text = path.read_text()
    text, count = re.subn(rf"^path {delay} .*?^end path\n", "", text, flags=re.M | re.S)
    if count == 0:
        raise SystemExit(f"worst_paths_faults: {run}.paths has no {delay} paths to drop")
    path.write_text(text)


def drop_line(folder, run, pattern):
    path = folder / f"{run}.paths"
    lines = path.read_text().splitlines(keepends=True)
    for index, line in enumerate(lines):
        if re.search(pattern, line):
            del lines[index]
            path.write_text("".join(lines))
            return
    raise SystemExit(f"worst_paths_faults: {run}.paths has no line like {pattern}")


def drop_references(folder, run):
    path = folder / f"{run}.paths"
    text, count = re.subn(r"^reference .*\n", "", path.read_text(), flags=re.M)
    if count == 0:
        raise SystemExit(f"worst_paths_faults: {run}.paths has no reference line to drop")
    path.write_text(text)


def edit_reference(sdc, old, new):
    lines = sdc.read_text().splitlines(keepends=True)
    for index, line in enumerate(lines):
        if "-reference_pin" in line and old in line:
            lines[index] = line.replace(old, new, 1)
            sdc.write_text("".join(lines))
            return
    raise SystemExit(f"worst_paths_faults: {sdc} has no reference line with '{old}'")


def drop_reference_lines(sdc):
    lines = sdc.read_text().splitlines(keepends=True)
    kept = [line for line in lines if "-reference_pin" not in line]
    if len(kept) == len(lines):
        raise SystemExit(f"worst_paths_faults: {sdc} has no reference line")
    sdc.write_text("".join(kept))


def shift_figure(report, name, amount):
    data = json.loads(report.read_text())
    data["figures"][name] = float(data["figures"][name]) + amount
    report.write_text(json.dumps(data))


def first_slack(folder, run):
    match = re.search(r"^\s*(-?\d+\.\d+)\s+slack \(", (folder / f"{run}.paths").read_text(), re.M)
    return match.group(0)


# name, change, message the report must give
FAULTS = [
    ("missing file", lambda folder, report: (folder / "FF_shift.paths").unlink(), r"no file .*FF_shift\.paths"),
    ("no hold paths", lambda folder, report: drop_paths(folder, "FF_func", "min"), r"has no min paths"),
    ("unknown term", lambda folder, report: edit(folder, "SS_func", "library setup time", "library setup tyme"),
     r"unknown term in the required part"),
    ("garbled line", lambda folder, report: edit(folder, "FF_func", "clock uncertainty", "clock uncertainty 8"),
     r"unread line"),
    ("lost clock buffer", lambda folder, report: drop_line(folder, "SS_func", r"\^ clkbuf_0_clk/Y"),
     r"differs from the printed time"),
    ("slack off by 0.2 ps", lambda folder, report: edit(folder, "SS_func", first_slack(folder, "SS_func"),
                                                       re.sub(r"(\d+\.\d+)", lambda m: f"{float(m.group(1)) + 0.2:.4f}",
                                                              first_slack(folder, "SS_func"), count=1)),
     r"terms give slack"),
    ("cut short", lambda folder, report: drop_line(folder, "SS_shift", r"^done$"), r"cut short"),
    ("sign-off hold 1.5 ps better", lambda folder, report: shift_figure(report, "hold_slack_ns", 0.0015),
     r"differ from the sign-off run"),
    ("figure missing", lambda folder, report: report.write_text(json.dumps({"figures": {}})),
     r"has no figure setup_slack_ns"),
    ("no reference line", lambda folder, report: drop_references(folder, "FF_func"), r"has no reference line"),
]

# The timer script reads the sign-off constraints before anything else, so
# these end within a second. Each works on SS in functional mode.
SIGNOFF_FAULTS = [
    ("sign-off constraints missing", lambda sdc: sdc.unlink(), r"no sign-off constraints .*effective\.sdc"),
    ("garbled reference line", lambda sdc: edit_reference(sdc, "-reference_pin [get_pins {", "-reference_pin [get_pins "),
     r"unread reference line"),
    ("second reference register for clk", lambda sdc: edit_reference(sdc, "/CLK}]", "/QN}]"),
     r"gives clk 2 reference registers"),
    ("no reference lines", drop_reference_lines, r"has no reference pin"),
]


def run_report(folder, report):
    result = subprocess.run([sys.executable, str(REPORT), str(folder), "--report", str(report)],
                            capture_output=True, text=True, timeout=600)
    lines = (result.stdout + result.stderr).strip().splitlines()
    return result.returncode, lines[-1] if lines else ""


def run_timer(run_folder):
    environment = dict(os.environ, CORNER="SS", MODE="func", SPEF=str(run_folder / "parasitics" / "SS.spef"),
                       PATHS_OUT=str(run_folder / "SS_func.paths"))
    result = subprocess.run(["sta", "-threads", "1", "-no_splash", "-exit", str(TIMER_SCRIPT)], env=environment,
                            capture_output=True, text=True, timeout=600)
    lines = (result.stdout + result.stderr).strip().splitlines()
    return result.returncode, lines[-1] if lines else ""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="folder with the four .paths files of scripts/worst_paths.tcl")
    parser.add_argument("--report", required=True, help="report.json of the sign-off run")
    arguments = parser.parse_args()

    source = Path(arguments.folder)
    for run in RUNS:
        if not (source / f"{run}.paths").is_file():
            sys.exit(f"worst_paths_faults: no {source / run}.paths")
    if not Path(arguments.report).is_file():
        sys.exit(f"worst_paths_faults: no {arguments.report}")
    signoff_sdc = Path(arguments.report).parent / "timing" / "func" / "SS" / "effective.sdc"
    if not signoff_sdc.is_file():
        sys.exit(f"worst_paths_faults: no {signoff_sdc}")

    # A fault only counts as caught where the files as written pass.
    status, last = run_report(source, arguments.report)
    print(f"as written: exit {status}: {last}")
    if status != 0:
        sys.exit("worst_paths_faults FAIL: the report fails on the files as written")

    missed = 0
    for name, change, message in FAULTS:
        with tempfile.TemporaryDirectory(prefix="worst_paths_faults_") as scratch:
            folder = Path(scratch)
            for run in RUNS:
                shutil.copy(source / f"{run}.paths", folder)
            report = folder / "report.json"
            shutil.copy(arguments.report, report)
            change(folder, report)
            status, last = run_report(folder, report)
        caught = status != 0 and re.search(message, last) is not None
        missed += not caught
        print(f"{'caught' if caught else 'MISSED'}  {name}: exit {status}: {last}")

    for name, change, message in SIGNOFF_FAULTS:
        with tempfile.TemporaryDirectory(prefix="worst_paths_faults_") as scratch:
            run_folder = Path(scratch)
            sdc = run_folder / "timing" / "func" / "SS" / "effective.sdc"
            sdc.parent.mkdir(parents=True)
            shutil.copy(signoff_sdc, sdc)
            change(sdc)
            status, last = run_timer(run_folder)
        caught = status != 0 and re.search(message, last) is not None
        missed += not caught
        print(f"{'caught' if caught else 'MISSED'}  {name}: exit {status}: {last}")

    total = len(FAULTS) + len(SIGNOFF_FAULTS)
    if missed:
        sys.exit(f"worst_paths_faults FAIL: {missed} of {total} faults not caught")
    print(f"worst_paths_faults PASS: {total} of {total} faults caught")


if __name__ == "__main__":
    main()
