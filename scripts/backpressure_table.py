#!/usr/bin/env python3
"""Workload records per cycle of both parts under rasterizer back-pressure, as a table.

Each part and ready pattern is one run of tools/ready_rate_sim.sh in its own
folder under --runs. With --simulate the runs are made first; without it the
folders of earlier runs are read. Any run that is missing, failed, or lacks a
figure fails the whole table.
"""

import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))

import design_depth  # noqa: E402

PARTS = [("main", "design.json"), ("compact", "design_compact.json")]

# name, bench plusargs, description in the table
PATTERNS = [
    ("always", ["+ready=always"], "always ready"),
    ("bench", ["+ready=bench"], "top-level testbench, steady modes"),
    ("drops", ["+ready=drops"], "top-level testbench, drops after accept"),
    ("random-0.9", ["+ready=random", "+probability=0.9"], "random, p = 0.9"),
    ("random-0.75", ["+ready=random", "+probability=0.75"], "random, p = 0.75"),
    ("random-0.5", ["+ready=random", "+probability=0.5"], "random, p = 0.5"),
    ("burst-8-32", ["+ready=burst", "+low=8", "+period=32"], "low 8 edges in every 32"),
]

COUNTS = ("records", "cycles", "ready_cycles")
RATES = ("records_per_cycle", "ready_duty", "records_per_ready_cycle")
WRAPPER = "tools/ready_rate_sim.sh"
HEADER = re.compile(r"^ready_rate_sim\.sh: design (\S+), depth (\d+), seed (\d+), (.*)$")
FIGURE = re.compile(r"^FIGURE (\w+) (.*)$")
# A rate is printed to four places, so it may stand 0.00005 from its quotient.
ROUNDING = 0.00006


class RunError(Exception):
    pass


def simulate(folder, design, plusargs, seed, threads):
    command = [WRAPPER, "--design", design, "--work", str(folder), "--seed", str(seed),
               "--threads", str(threads)] + plusargs
    result = subprocess.run(command, cwd=ROOT, text=True, capture_output=True)
    return result.returncode


def read_run(folder, design, depth, plusargs, seed):
    summary = folder / "summary.txt"
    if not summary.is_file():
        raise RunError(f"no run ({summary} is missing)")
    lines = [line.rstrip("\n") for line in summary.read_text().splitlines() if line.strip()]
    if not lines:
        raise RunError(f"{summary} is empty")

    last = lines[-1]
    if not last.startswith("ready_rate_sim.sh: PASS"):
        raise RunError(f"the run failed: {last}")

    header = HEADER.match(lines[0])
    if not header:
        raise RunError(f"unparsed first line of {summary}: {lines[0]!r}")
    if header.group(1) != design or int(header.group(2)) != depth:
        raise RunError(f"the run was made on {header.group(1)} at depth {header.group(2)}, not {design} at {depth}")
    if int(header.group(3)) != seed:
        raise RunError(f"the run was made with seed {header.group(3)}, not {seed}")
    if header.group(4).split() != plusargs:
        raise RunError(f"the run was made with {header.group(4)!r}, not {' '.join(plusargs)!r}")

    figures = {}
    for line in lines[1:-1]:
        match = FIGURE.match(line)
        if not match:
            continue
        name, text = match.groups()
        if name in figures:
            raise RunError(f"figure {name} given twice")
        if name in COUNTS:
            if not re.fullmatch(r"\d+", text):
                raise RunError(f"figure {name} unparsed: {text!r}")
            figures[name] = int(text)
        elif name in RATES:
            if not re.fullmatch(r"\d+\.\d{4}", text):
                raise RunError(f"figure {name} unparsed: {text!r}")
            figures[name] = float(text)
    for name in COUNTS + RATES:
        if name not in figures:
            raise RunError(f"figure {name} missing")

    # Rates against the counts they come from
    if figures["cycles"] == 0 or figures["ready_cycles"] == 0:
        raise RunError("a window of no cycles or no ready cycles")
    quotients = {
        "records_per_cycle": figures["records"] / figures["cycles"],
        "ready_duty": figures["ready_cycles"] / figures["cycles"],
        "records_per_ready_cycle": figures["records"] / figures["ready_cycles"],
    }
    for name, value in quotients.items():
        if abs(figures[name] - value) > ROUNDING:
            raise RunError(f"figure {name} {figures[name]:.4f} does not follow from its counts ({value:.5f})")
    if figures["records"] > figures["ready_cycles"]:
        raise RunError(f"{figures['records']} records in {figures['ready_cycles']} ready cycles")
    if plusargs == ["+ready=always"] and figures["records"] != figures["cycles"]:
        raise RunError(f"{figures['records']} records in {figures['cycles']} cycles with the rasterizer always ready")
    return figures


def table(rows, runs, seed):
    heads = ["part", "depth", "ready pattern", "records per cycle", "ready duty", "records per ready cycle", "cycles"]
    cells = [[part, str(depth), description, f"{figures['records_per_cycle']:.4f}", f"{figures['ready_duty']:.4f}",
              f"{figures['records_per_ready_cycle']:.4f}", f"{figures['cycles']:,}"]
             for part, depth, description, figures in rows]
    widths = [max(len(head), *(len(row[index]) for row in cells)) for index, head in enumerate(heads)]
    rule = " ".join("=" * width for width in widths)

    def line(values):
        return " ".join(value.ljust(width) for value, width in zip(values, widths)).rstrip()

    text = [f".. Written by scripts/backpressure_table.py from the runs in {runs}, seed {seed}.", "",
            rule, line(heads), rule]
    text += [line(row) for row in cells]
    text += [rule]
    return "\n".join(text) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--runs", required=True, type=Path, help="one folder per part and pattern below this")
    parser.add_argument("--simulate", action="store_true", help="make the runs first")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--out", type=Path, help="the table; printed only without it")
    args = parser.parse_args()

    problems = []
    rows = []
    for part, design in PARTS:
        try:
            _, depth = design_depth.read_depth(ROOT / design)
        except design_depth.DepthError as error:
            problems.append(f"{part}: {error}")
            continue
        for name, plusargs, description in PATTERNS:
            folder = args.runs / part / name
            try:
                if args.simulate:
                    status = simulate(folder, design, plusargs, args.seed, args.threads)
                    print(f"backpressure_table: {part} {name}: wrapper exit {status}", flush=True)
                figures = read_run(folder, design, depth, plusargs, args.seed)
                if args.simulate and status != 0:
                    raise RunError(f"the wrapper exited {status}")
            except RunError as error:
                problems.append(f"{part} {name}: {error}")
                continue
            rows.append((part, depth, description, figures))

    if problems:
        for problem in problems:
            print(f"backpressure_table: FAIL, {problem}", file=sys.stderr)
        return 1

    text = table(rows, args.runs, args.seed)
    if args.out:
        args.out.parent.mkdir(parents=True, exist_ok=True)
        args.out.write_text(text)
    print(text, end="")
    print(f"backpressure_table: PASS, {len(rows)} runs of {len(PARTS)} parts"
          + (f", table in {args.out}" if args.out else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
