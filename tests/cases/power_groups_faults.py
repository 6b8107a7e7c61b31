#!/usr/bin/env python3
"""Runs the power breakdown on bad copies of a sign-off run and its layout, one fault each, and on a plain copy."""

import argparse
import hashlib
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "power_groups.py"
RUN_FILES = ("report.json", "power/instances.tsv", "power/power.tcl", "power/clocks.log",
             "activity/activity.tcl", "activity/run.log", "bench/run.test=workload.log")


def copy_case(source_run, source_layout, design, folder):
    """A run and layout of links to the originals, for one file at a time to be replaced."""
    shutil.rmtree(folder, ignore_errors=True)
    run, layout = folder / "run", folder / "layout"
    for name in RUN_FILES:
        target = run / name
        target.parent.mkdir(parents=True, exist_ok=True)
        if (source_run / name).exists():
            target.symlink_to((source_run / name).resolve())
    layout.mkdir(parents=True)
    for suffix in (".v", ".def"):
        (layout / f"{design}{suffix}").symlink_to((source_layout / f"{design}{suffix}").resolve())
    return run, layout


def replace(path, text):
    path.unlink()
    path.write_text(text)


def truncated_table(run, layout, design):
    lines = (run / "power/instances.tsv").read_text().splitlines(keepends=True)
    replace(run / "power/instances.tsv", "".join(lines[:len(lines) // 2]))
    return "instances.tsv cut to its first half"


def cut_line(run, layout, design):
    text = (run / "power/instances.tsv").read_text()
    replace(run / "power/instances.tsv", text[:text.rindex("\t")] + "\n")
    return "instances.tsv with its last line cut short"


def missing_figure(run, layout, design):
    report = json.loads((run / "report.json").read_text())
    del report["figures"]["clock_power_mw"]
    replace(run / "report.json", json.dumps(report))
    return "report.json without clock_power_mw"


def bad_activity(run, layout, design):
    lines = (run / "activity/activity.tcl").read_text().splitlines(keepends=True)
    lines[100] = lines[100].replace("{", "{x", 1)
    replace(run / "activity/activity.tcl", "".join(lines))
    return "activity.tcl with line 101 garbled"


def no_bench_log(run, layout, design):
    (run / "activity/run.log").unlink()
    return "no activity/run.log"


def no_def(run, layout, design):
    (layout / f"{design}.def").unlink()
    return "layout without its DEF"


def other_layout(run, layout, design):
    text = (layout / f"{design}.def").read_text()
    replace(layout / f"{design}.def", text.replace("\nEND DESIGN", "\n# edited\nEND DESIGN"))
    return "DEF that the run did not judge"


def unknown_instance(run, layout, design):
    """Renames one logic instance everywhere, with the run's digest of the DEF updated, so that only its name is wrong."""
    table = (run / "power/instances.tsv").read_text()
    name = next(match.group(1) for match in re.finditer(r"^(_\d+_)\t\S+\t[^\t]+\t[^\t]+\t[^\t]+\t([^\t\n]+)$", table, re.M)
                if float(match.group(2)) > 0)
    odd = "odd_cell_1"
    pattern = re.compile(rf"(?<![\w\\]){re.escape(name)}(?!\w)")
    replace(run / "power/instances.tsv", pattern.sub(odd, table, count=1))
    for suffix in (".def", ".v"):
        path = layout / f"{design}{suffix}"
        replace(path, pattern.sub(odd, path.read_text()))
    digest = hashlib.sha256((layout / f"{design}.def").read_bytes()).hexdigest()
    report = json.loads((run / "report.json").read_text())
    report["inputs"] = {key: (digest if key.endswith(".def") else value) for key, value in report["inputs"].items()}
    replace(run / "report.json", json.dumps(report))
    return f"logic instance {name} renamed {odd}"


FAULTS = (truncated_table, cut_line, missing_figure, bad_activity, no_bench_log, no_def, other_layout,
          unknown_instance)


def run_script(run, layout, design):
    result = subprocess.run([sys.executable, str(SCRIPT), "--run", str(run), "--layout", str(layout),
                             "--design", design], capture_output=True, text=True, timeout=600)
    message = (result.stderr.strip().splitlines() or ["(nothing on stderr)"])[-1]
    return result.returncode, message


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, type=Path)
    parser.add_argument("--layout", required=True, type=Path)
    parser.add_argument("--design", default="tsu")
    parser.add_argument("--scratch", required=True, type=Path)
    args = parser.parse_args()

    failed = 0
    run, layout = copy_case(args.run, args.layout, args.design, args.scratch / "plain")
    status, message = run_script(run, layout, args.design)
    print(f"{'pass' if status == 0 else 'FAIL'} plain copy: exit {status}" + ("" if status == 0 else f", {message}"))
    failed += status != 0
    for fault in FAULTS:
        run, layout = copy_case(args.run, args.layout, args.design, args.scratch / fault.__name__)
        what = fault(run, layout, args.design)
        status, message = run_script(run, layout, args.design)
        refused = status == 2 and message.startswith("power_groups: ")
        print(f"{'pass' if refused else 'FAIL'} {what}: exit {status}, {message}")
        failed += not refused
        shutil.rmtree(args.scratch / fault.__name__)
    print(f"power_groups faults: {len(FAULTS) + 1 - failed} of {len(FAULTS) + 1} as expected")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
