#!/usr/bin/env python3
"""TT leakage of a Bamako-TSU netlist, standard cells and SRAMs apart, from the timing analyser's power report."""

import argparse
import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")


def parse(report):
    leakage = {}
    for line in report.splitlines():
        fields = line.split()
        if fields and fields[0] in GROUPS and len(fields) >= 5:
            leakage[fields[0]] = float(fields[3])
    missing = [group for group in GROUPS if group not in leakage]
    if missing:
        raise ValueError(f"power report lacks the rows {', '.join(missing)}")
    return leakage


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--log", default=None)
    args = parser.parse_args()
    if not Path(args.netlist).is_file():
        print(f"leakage FAIL: no netlist {args.netlist}")
        return 1
    environment = dict(os.environ, NETLIST=args.netlist)
    environment.setdefault("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
    run = subprocess.run(["sta", "-no_splash", "-exit", str(ROOT / "scripts" / "leakage.tcl")],
                         env=environment, capture_output=True, text=True, timeout=600)
    if args.log:
        Path(args.log).write_text(run.stdout + run.stderr)
    if run.returncode != 0:
        print(f"leakage FAIL: the timing analyser exited with {run.returncode}")
        return 1
    try:
        leakage = parse(run.stdout)
    except ValueError as error:
        print(f"leakage FAIL: {error}")
        return 1
    cells = leakage["Total"] - leakage["Macro"] - leakage["Pad"]
    print(f"TT leakage: standard cells {cells * 1e6:.1f} uW, SRAMs {leakage['Macro'] * 1e6:.1f} uW "
          f"(estimate from their Liberty), total {leakage['Total'] * 1e6:.1f} uW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
