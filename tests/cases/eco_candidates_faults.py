#!/usr/bin/env python3
"""Runs the candidate listing on bad inputs, one fault each, and on the good input."""

import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
OTHER_NETLIST = ROOT / "tests" / "cases" / "eco_candidates_other.v"


def run(command, env=None, log=None):
    result = subprocess.run(command, capture_output=True, text=True, env=env, cwd=ROOT)
    text = result.stdout + result.stderr
    if log:
        Path(log).write_text(text)
    return result.returncode, text


def timer(args, netlist, spef, paths, log):
    env = dict(os.environ, NETLIST=str(netlist), SPEF=str(spef), CANDIDATE_PATHS=str(paths),
               PATH_COUNT=str(args.count))
    return run(shlex.split(args.timer) + [str(ROOT / "scripts" / "eco_candidates.tcl")], env=env, log=log)


def listing(args, paths, def_path=None, margin=None, spef=None, bar=None, out=None, estimates=None, work=None,
            change=None):
    command = [sys.executable, args.candidates, "--paths", str(paths), "--def", str(def_path or args.def_path),
               "--netlist", args.netlist, "--spef", str(spef or args.spef), "--ff-spef", args.ff_spef,
               "--margin", str(margin or args.margin), "--max-distance", str(bar or args.max_distance),
               "--run", "eco-candidates-faults", "--work", str(work or Path(args.scratch).resolve() / "reused")]
    command += ["--estimates", str(estimates[0]), str(estimates[1])] if estimates else ["--timer", args.timer]
    status, text = run(command + (["--out", str(out)] if out else []) + (["--change", str(change)] if change else []))
    for path in (out, change):
        if path and Path(path).is_file():
            text += Path(path).read_text()
    return status, text


def estimator(args, job, out, log):
    env = dict(os.environ, NETLIST=args.netlist, SPEF=args.spef, CORNER="SS", ESTIMATE_JOB=str(job),
               ESTIMATE_OUT=str(out))
    return run(shlex.split(args.timer) + [str(ROOT / "scripts" / "eco_estimate.tcl")], env=env, log=log)


# Bad copies of the DEF and of the timer's path file

def def_without_spares(source, target):
    lines = [line for line in Path(source).read_text().splitlines(keepends=True)
             if not re.match(r"\s*-\s+spare_\S+\s", line)]
    Path(target).write_text("".join(lines))


def def_with_stranger(source, target):
    text, count = re.subn(r"^(\s*-\s+)spare_c00_buf_1(\s)", r"\1spare_c99_buf_1\2", Path(source).read_text(),
                          count=1, flags=re.M)
    if count != 1:
        raise SystemExit("eco_candidates_faults: the DEF has no spare_c00_buf_1 to rename")
    Path(target).write_text(text)


def paths_garbled(source, target):
    text, count = re.subn(r"^(load pin \S+ \S+ data) (\S+)$", r"\1 slack \2", Path(source).read_text(),
                          count=1, flags=re.M)
    if count != 1:
        raise SystemExit("eco_candidates_faults: the path file has no load line to garble")
    Path(target).write_text(text)


def paths_empty(source, target):
    text, count = re.subn(r"^path .*?^end path\n", "", Path(source).read_text(), flags=re.M | re.S)
    if count == 0:
        raise SystemExit("eco_candidates_faults: the path file has no path to drop")
    Path(target).write_text(text)


# Bad copies of the timer's job and estimates

def job_with_stranger(source, target):
    text = Path(source).read_text()
    first = text[:text.index("end candidate\n") + len("end candidate\n")]
    spare = re.search(r"^edit disconnect (spare_\S+) ", first, re.M)
    if spare is None:
        raise SystemExit("eco_candidates_faults: the job's first candidate names no spare")
    Path(target).write_text(first.replace(spare.group(1), "spare_c99_buf_1") + "done\n")


def edit_estimate(source, target, pattern, replace, count=0):
    text, found = re.subn(pattern, replace, Path(source).read_text(), count=count, flags=re.M)
    if found == 0:
        raise SystemExit(f"eco_candidates_faults: nothing in {source} matches {pattern}")
    Path(target).write_text(text)


def path_after_lost(match):
    before = float(match.group(2))
    return f"{match.group(1)} {before:.2f} {before - 1.0:.2f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True, help="SS parasitics of the layout")
    parser.add_argument("--ff-spef", required=True, help="FF parasitics of the same run")
    parser.add_argument("--timer", required=True, help="timer command, without the script")
    parser.add_argument("--scratch", required=True)
    parser.add_argument("--count", type=int, default=20)
    parser.add_argument("--margin", type=float, default=150.0)
    parser.add_argument("--max-distance", type=float, default=34.0)
    parser.add_argument("--candidates", default=str(ROOT / "scripts" / "eco_candidates.py"),
                        help="the listing script under test")
    args = parser.parse_args()

    scratch = Path(args.scratch).resolve()
    scratch.mkdir(parents=True, exist_ok=True)
    for old in scratch.iterdir():
        if old.is_file():
            old.unlink()
    good_paths = scratch / "good.paths"
    outcomes = []

    def expect(name, status, text, pattern, passes=False):
        if passes:
            held = status == 0 and re.search(pattern, text, re.M) is not None
        else:
            held = status != 0 and re.search(pattern, text, re.M) is not None
        last = next((line for line in reversed(text.splitlines()) if line.startswith("eco_candidates")),
                    text.strip().splitlines()[-1] if text.strip() else "(no output)")
        outcomes.append((name, held))
        print(f"{'held' if held else 'MISS'}  {name}: exit {status}, {last}")

    # timer faults
    status, text = timer(args, args.netlist, scratch / "no_such" / "SS.spef", scratch / "missing.paths",
                         scratch / "missing_spef.log")
    expect("missing SPEF (timer)", status, text, r"^eco_candidates FAIL: no SPEF file")
    status, text = listing(args, good_paths, spef=scratch / "no_such" / "SS.spef")
    expect("missing SPEF (listing)", status, text, r"^eco_candidates FAIL: no SPEF ")
    status, text = timer(args, OTHER_NETLIST, args.spef, scratch / "other.paths", scratch / "other_netlist.log")
    expect("netlist of another design", status, text,
           r"^eco_candidates FAIL: .* does not annotate \d+ drivers of the netlist's nets")

    # good input, whose path file the later faults copy
    status, text = timer(args, args.netlist, args.spef, good_paths, scratch / "good.log")
    expect("good input (timer)", status, text, r"^eco_candidates: \d+ paths written", passes=True)
    if status != 0:
        print("eco_candidates_faults: the timer failed on the good input, so the listing faults cannot run")
        return 1
    good_work = scratch / "good"
    status, text = listing(args, good_paths, work=good_work, out=scratch / "good.rst")
    expect("good input (listing)", status, text, r"^eco_candidates PASS: \d+ of \d+ candidates predicted to gain",
           passes=True)
    if status != 0:
        print("eco_candidates_faults: the listing failed on the good input, so the estimate faults cannot run")
        return 1
    estimates = [good_work / "eco_estimate_SS.txt", good_work / "eco_estimate_FF.txt"]
    proposed = re.search(r"^eco_candidates PASS: .*proposed candidate \d+, (\S+) ", text, re.M).group(1)
    status, text = listing(args, good_paths, estimates=estimates)
    expect("estimates read back", status, text, rf"^eco_candidates PASS: .*proposed candidate \d+, {re.escape(proposed)} ",
           passes=True)

    # listing faults
    bad_def = scratch / "no_spares.def"
    def_without_spares(args.def_path, bad_def)
    status, text = listing(args, good_paths, def_path=bad_def)
    expect("DEF with no spares", status, text, r"^eco_candidates FAIL: no spare cells in the DEF")

    bad_def = scratch / "stranger.def"
    def_with_stranger(args.def_path, bad_def)
    status, text = listing(args, good_paths, def_path=bad_def)
    expect("spare outside the pool", status, text,
           r"^eco_candidates FAIL: spare_c99_buf_1: not a cell of the spare pool")

    status, text = listing(args, good_paths, margin=100000)
    expect("margin that no load reaches", status, text, r"^eco_candidates FAIL: no candidate among \d+ nets")

    status, text = listing(args, good_paths, bar=0.5, out=scratch / "short_bar.rst")
    expect("reach bar of 0.5 um", status, text, r"^eco_candidates FAIL: no candidate among \d+ nets[\s\S]*spare beyond the bar")

    bad_paths = scratch / "garbled.paths"
    paths_garbled(good_paths, bad_paths)
    status, text = listing(args, bad_paths)
    expect("unparsed line", status, text, r"^eco_candidates FAIL: .*garbled\.paths:\d+: unparsed line")

    bad_paths = scratch / "no_path.paths"
    paths_empty(good_paths, bad_paths)
    status, text = listing(args, bad_paths)
    expect("no path", status, text, r"^eco_candidates FAIL: .*: no path$")

    # estimate faults
    bad_job = scratch / "stranger.job"
    job_with_stranger(good_work / "eco_candidates.job", bad_job)
    status, text = estimator(args, bad_job, scratch / "stranger_estimate.txt", scratch / "stranger_estimate.log")
    expect("change the timer cannot make", status, text,
           r"^eco_estimate FAIL: candidate 1 \(\S+\): the timer cannot make the change: .*spare_c99_buf_1")

    bad_job = scratch / "garbled.job"
    edit_estimate(good_work / "eco_candidates.job", bad_job, r"^(node \d+ \S+) (\S+)", r"\1 ohm", count=1)
    status, text = estimator(args, bad_job, scratch / "garbled_estimate.txt", scratch / "garbled_estimate.log")
    expect("garbled job", status, text, r"^eco_estimate FAIL: .*garbled\.job:\d+: unparsed line")

    no_resistance = scratch / "no_resistance.spef"
    with open(args.spef) as source, open(no_resistance, "w") as target:
        section = None
        for line in source:
            if line.startswith("*"):
                section = "res" if line.startswith("*RES") else None
            elif section == "res":
                continue
            target.write(line)
    bad_paths = scratch / "no_resistance.paths"
    edit_estimate(good_paths, bad_paths, r"^(run SS \S+) \S+$", rf"\1 {no_resistance}", count=1)
    status, text = listing(args, bad_paths, spef=no_resistance, estimates=estimates)
    expect("SPEF without resistance", status, text, r"^eco_candidates FAIL: wire fit over \d+ nets .* is not physical")

    bad = scratch / "garbled_SS.txt"
    edit_estimate(estimates[0], bad, r"^(pin path \S+ \S+) (\S+)", r"\1 slack \2", count=1)
    status, text = listing(args, good_paths, estimates=[bad, estimates[1]])
    expect("unparsed estimate", status, text, r"^eco_candidates FAIL: .*garbled_SS\.txt:\d+: unparsed line")

    bad = scratch / "short_FF.txt"
    edit_estimate(estimates[1], bad, r"^done\n", "")
    status, text = listing(args, good_paths, estimates=[estimates[0], bad])
    expect("estimate cut short", status, text, r"^eco_candidates FAIL: .*short_FF\.txt: cut short")

    other_job = scratch / "other.job"
    edit_estimate(good_work / "eco_candidates.job", other_job, r"^(node \d+ \S+ \S+) (\S+)", r"\1 9.99999", count=1)
    bad = scratch / "other_job_SS.txt"
    edit_estimate(estimates[0], bad, r"^(run SS setup \S+ \S+) \S+$", rf"\1 {other_job}")
    status, text = listing(args, good_paths, estimates=[bad, estimates[1]])
    expect("estimate of another job", status, text, r"^eco_candidates FAIL: .*not at SS of this job")

    bad = scratch / "all_lose_SS.txt"
    edit_estimate(estimates[0], bad, r"^(pin path \S+ \S+) (-?[\d.]+) \S+$", path_after_lost)
    change = scratch / "all_lose.chg"
    status, text = listing(args, good_paths, estimates=[bad, estimates[1]], change=change)
    expect("no candidate gains", status, text,
           r"^eco_candidates FAIL: none of \d+ candidates is predicted to gain[\s\S]*^# No change is proposed")

    bad = scratch / "hold_FF.txt"
    block = re.search(rf"^candidate \d+ {re.escape(proposed)}\n(.*?)^end candidate", estimates[1].read_text(),
                      re.M | re.S)
    moved = re.search(r"^pin moved (\S+) ", block.group(1), re.M) if block else None
    if moved is None:
        raise SystemExit(f"eco_candidates_faults: no moved load of {proposed} in {estimates[1]}")
    edit_estimate(estimates[1], bad, rf"^(pin moved {re.escape(moved.group(1))} \S+ \S+) \S+$", r"\1 -1.00")
    status, text = listing(args, good_paths, estimates=[estimates[0], bad])
    held = re.search(rf"proposed candidate \d+, {re.escape(proposed)} ", text) is None
    expect("new hold failure of the proposed change", status if held else 1, text,
           rf"new failure: hold {re.escape(moved.group(1))}[\s\S]*^eco_candidates PASS", passes=True)

    missed = [name for name, held in outcomes if not held]
    print(f"eco_candidates_faults: {len(outcomes) - len(missed)} of {len(outcomes)} expectations held"
          + (f", missed: {', '.join(missed)}" if missed else ""))
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
