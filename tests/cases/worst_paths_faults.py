#!/usr/bin/env python3
"""Runs the worst-path report on bad copies of a run's path files, one fault each, and on the files themselves."""

import argparse
import json
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
REPORT = ROOT / "scripts" / "worst_paths.py"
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
]


def run_report(folder, report):
    result = subprocess.run([sys.executable, str(REPORT), str(folder), "--report", str(report)],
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

    status, last = run_report(source, arguments.report)
    print(f"as written: exit {status}: {last}")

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

    if missed:
        sys.exit(f"worst_paths_faults FAIL: {missed} of {len(FAULTS)} faults not caught")
    print(f"worst_paths_faults PASS: {len(FAULTS)} of {len(FAULTS)} faults caught")


if __name__ == "__main__":
    main()
