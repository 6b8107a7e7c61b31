#!/usr/bin/env python3
"""Bad inputs of scripts/backpressure_table.py.

The runs of both parts are made once and must pass. Copies of them with one
run missing, one figure garbled, one figure left out and one run made on the
RTL with ready_rate_freeze_late.patch must each fail with their own message."""

import argparse
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
TABLE = ROOT / "scripts" / "backpressure_table.py"
PATCH = ROOT / "tests" / "cases" / "ready_rate_freeze_late.patch"


def table(runs, seed, threads, simulate=False):
    command = [sys.executable, str(TABLE), "--runs", str(runs), "--seed", str(seed), "--threads", str(threads)]
    if simulate:
        command.append("--simulate")
    result = subprocess.run(command, cwd=ROOT, text=True, capture_output=True)
    return result.returncode, result.stdout, result.stderr


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--scratch", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    scratch = Path(args.scratch).resolve()
    shutil.rmtree(scratch, ignore_errors=True)
    scratch.mkdir(parents=True)

    # Good input
    good = scratch / "good"
    status, out, err = table(good, args.seed, args.threads, simulate=True)
    if status != 0 or "backpressure_table: PASS, 14 runs" not in out:
        print(out + err)
        print("backpressure_table_faults: FAIL, the runs of both parts do not pass as they stand")
        return 1
    print("backpressure_table_faults: good runs pass (14 runs)")

    def copy(name):
        folder = scratch / name
        shutil.copytree(good, folder)
        return folder

    def edit(path, old, new):
        text = path.read_text()
        if old not in text:
            raise SystemExit(f"backpressure_table_faults: FAIL, {path} has no {old!r} to change")
        path.write_text(text.replace(old, new, 1))

    def figure_line(path, name):
        for line in path.read_text().splitlines():
            if line.startswith(f"FIGURE {name} "):
                return line + "\n"
        raise SystemExit(f"backpressure_table_faults: FAIL, {path} has no figure {name}")

    cases = []

    missing = copy("missing")
    (missing / "compact" / "random-0.75" / "summary.txt").unlink()
    cases.append(("a missing run", missing, "compact random-0.75: no run"))

    garbled = copy("garbled")
    summary = garbled / "main" / "bench" / "summary.txt"
    line = figure_line(summary, "records_per_cycle")
    edit(summary, line, line.replace(".", ".x", 1))
    cases.append(("a garbled figure", garbled, "main bench: figure records_per_cycle unparsed"))

    dropped = copy("dropped")
    summary = dropped / "compact" / "burst-8-32" / "summary.txt"
    edit(summary, figure_line(summary, "ready_duty"), "")
    cases.append(("a figure left out", dropped, "compact burst-8-32: figure ready_duty missing"))

    # A real failed run: the wrapper on the RTL whose freeze comes one record late
    failed = copy("failed")
    run = failed / "main" / "random-0.75"
    subprocess.run(["tools/ready_rate_sim.sh", "--design", "design.json", "--patch", str(PATCH), "--work", str(run),
                    "--seed", str(args.seed), "--threads", str(args.threads), "+ready=random", "+probability=0.75"],
                   cwd=ROOT, text=True, capture_output=True)
    cases.append(("a failed run", failed, "main random-0.75: the run failed: ready_rate_sim.sh: FAIL, the bench failed"))

    missed = 0
    for title, runs, message in cases:
        status, out, err = table(runs, args.seed, args.threads)
        lines = [line for line in err.splitlines() if line.startswith("backpressure_table: FAIL")]
        own = len(lines) == 1 and lines[0].startswith(f"backpressure_table: FAIL, {message}")
        if status != 0 and own:
            print(f"backpressure_table_faults: {title}: failed as expected ({lines[0]})")
        else:
            missed += 1
            print(f"backpressure_table_faults: {title}: MISSED (exit {status}, expected '{message}')")
            print(out + err)

    if missed:
        print(f"backpressure_table_faults: FAIL, {missed} of {len(cases)} bad inputs not caught with their own message")
        return 1
    print(f"backpressure_table_faults: PASS, {len(cases)} of {len(cases)} bad inputs failed with their own message, "
          "the good runs passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
