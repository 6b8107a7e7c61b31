#!/usr/bin/env python3
"""Runs the idle power analysis on bad inputs, one fault each, and on the good idle activity."""

import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "idle_power.py"
RUN_FILES = ("report.json", "power/instances.tsv", "power/power.tcl", "parasitics/TT.spef", "activity/activity.tcl")


def link_run(source, folder):
    """A run folder of links to the original, for one file at a time to be replaced or left out."""
    for name in RUN_FILES:
        target = folder / name
        target.parent.mkdir(parents=True, exist_ok=True)
        target.symlink_to((source / name).resolve())
    return folder


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--sim", required=True, help="folder of a passing idle simulation (activity.saif, sim.log)")
    parser.add_argument("--window-cycles", type=int, required=True)
    parser.add_argument("--scratch", required=True)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    run, sim, scratch = Path(args.run), Path(args.sim), Path(args.scratch)
    for needed in (sim / "activity.saif", sim / "sim.log", run / "report.json"):
        if not needed.is_file():
            print(f"idle_power_faults: FAIL, missing {needed} (run make idle-power first)")
            return 1
    shutil.rmtree(scratch, ignore_errors=True)
    scratch.mkdir(parents=True)
    saif = (sim / "activity.saif").read_text()
    workload = (run / "activity/activity.tcl").read_text()

    # bad inputs
    (scratch / "cut.saif").write_text(saif[:len(saif) // 2])
    (scratch / "cut_activity.tcl").write_text("".join(workload.splitlines(keepends=True)[:80000]))
    duration = int(re.search(r"\(DURATION (\d+)\)", saif).group(1))
    (scratch / "short.saif").write_text(saif.replace(f"(DURATION {duration})", f"(DURATION {duration // 2})", 1))
    lines = saif.splitlines(keepends=True)
    # The clock ports stay, or the script stops at the missing clock before it
    # reaches the coverage rule that this case is for.
    thinned = [line for index, line in enumerate(lines)
               if not (line.startswith("(") and " (TC " in line and index % 2
                       and not line.startswith(("(clk ", "(ring_clk ")))]
    (scratch / "thin.saif").write_text("".join(thinned))
    (scratch / "error.log").write_text((sim / "sim.log").read_text().replace("idle: PASS", "idle: FAIL"))
    (scratch / "garbled_activity.tcl").write_text(
        workload.replace('set "::so::activity(clk)" {', 'set "::so::activity(clk)" {x', 1))
    no_spef = link_run(run, scratch / "run-no-spef")
    (no_spef / "parasitics/TT.spef").unlink()
    no_total = link_run(run, scratch / "run-no-total")
    report = json.loads((run / "report.json").read_text())
    del report["figures"]["power_mw"]
    (no_total / "report.json").unlink()
    (no_total / "report.json").write_text(json.dumps(report))

    idle = ["--sim-log", str(sim / "sim.log"), "--window-cycles", str(args.window_cycles)]
    cases = [
        ("missing activity", run, [str(scratch / "none.saif")] + idle, r"missing activity", 1),
        ("activity dump cut short", run, [str(scratch / "cut.saif")] + idle, r"cut short|unparsed", 1),
        ("workload activity cut short", run, [str(scratch / "cut_activity.tcl"), "--check-total"], r"cut short", 1),
        ("workload activity with an unparsed line", run, [str(scratch / "garbled_activity.tcl"), "--check-total"],
         r"activity.tcl line \d+: ", 1),
        ("missing SPEF", no_spef, [str(sim / "activity.saif")] + idle, r"missing TT SPEF", 1),
        ("report without the total", no_total, [str(run / "activity/activity.tcl"), "--check-total"],
         r"no figure power_mw", 1),
        ("simulation short of its window", run, [str(scratch / "short.saif")] + idle, r"did not run its window", 1),
        ("simulation that ended with an error", run,
         [str(sim / "activity.saif"), "--sim-log", str(scratch / "error.log"), "--window-cycles",
          str(args.window_cycles)], r"without its PASS line", 1),
        ("activity of half the nets", run, [str(scratch / "thin.saif")] + idle, r"annotates .* under", 1),
        ("good idle activity", run, [str(sim / "activity.saif")] + idle, r"^idle_power: total \d+\.\d+ mW", 0),
    ]

    failed = 0
    for index, (name, case_run, activity, expected, status) in enumerate(cases):
        out = scratch / f"case{index}"
        command = [sys.executable, str(SCRIPT), "--layout", args.layout, "--run", str(case_run), "--activity",
                   *activity, "--out", str(out), "--threads", str(args.threads), "--label", name]
        result = subprocess.run(command, capture_output=True, text=True)
        output = result.stdout + result.stderr
        verdict = result.returncode == status and re.search(expected, output, re.M)
        last = [line for line in output.splitlines() if line.startswith("idle_power:")]
        print(f"{'pass' if verdict else 'MISS'} {name}: exit {result.returncode}, {last[-1] if last else 'no line'}")
        if not verdict:
            failed += 1
    print(f"idle_power_faults: {len(cases) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
