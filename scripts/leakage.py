#!/usr/bin/env python3
"""TT leakage of a Bamako-TSU netlist, standard cells and SRAMs apart, from the timing analyser's power report."""

import argparse
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")

# The spare cells' own figures follow the design's power report in the same session.
SPARE_SCRIPT = """source {script}
set spares [get_cells -quiet spare_*]
puts "spare cells [llength $spares]"
if {{[llength $spares]}} {{
  report_power -instances $spares -digits 6
}}
puts "end of spare cells"
"""
INSTANCE_ROW = re.compile(r"^\s*([-+.0-9eE]+)\s+([-+.0-9eE]+)\s+([-+.0-9eE]+)\s+([-+.0-9eE]+)\s+(\S+)\s*$")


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


def parse_spares(report):
    """Count and summed leakage of the spare cells; every spare must have its row."""
    count = re.search(r"^spare cells (\d+)$", report, re.M)
    end = report.find("end of spare cells")
    if count is None or end < 0:
        raise ValueError("power report lacks the spare cells' section")
    leakage = {}
    for line in report[count.end():end].splitlines():
        match = INSTANCE_ROW.match(line)
        if match:
            if not match.group(5).startswith("spare_"):
                raise ValueError(f"instance {match.group(5)} in the spare cells' section")
            leakage[match.group(5)] = float(match.group(3))
    if len(leakage) != int(count.group(1)):
        raise ValueError(f"{count.group(1)} spare cells but {len(leakage)} power rows")
    return len(leakage), sum(leakage.values())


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
    with tempfile.TemporaryDirectory() as folder:
        script = Path(folder) / "leakage_spares.tcl"
        script.write_text(SPARE_SCRIPT.format(script=ROOT / "scripts" / "leakage.tcl"))
        run = subprocess.run(["sta", "-no_splash", "-exit", str(script)],
                             env=environment, capture_output=True, text=True, timeout=600)
    if args.log:
        Path(args.log).write_text(run.stdout + run.stderr)
    if run.returncode != 0:
        print(f"leakage FAIL: the timing analyser exited with {run.returncode}")
        return 1
    try:
        leakage = parse(run.stdout)
        spare_count, spare_leakage = parse_spares(run.stdout)
    except ValueError as error:
        print(f"leakage FAIL: {error}")
        return 1
    cells = leakage["Total"] - leakage["Macro"] - leakage["Pad"]
    print(f"TT leakage: standard cells {cells * 1e6:.1f} uW, SRAMs {leakage['Macro'] * 1e6:.1f} uW "
          f"(estimate from their Liberty), total {leakage['Total'] * 1e6:.1f} uW")
    # The group rows carry three digits, so the functional figure keeps the standard cells' one decimal.
    print(f"TT leakage apart: functional cells {(cells - spare_leakage) * 1e6:.1f} uW, "
          f"{spare_count} spare cells {spare_leakage * 1e6:.2f} uW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
