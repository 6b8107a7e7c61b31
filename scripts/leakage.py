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

# Cells named in a file, one a line, such as the rasterizer link that
# leakage recovery leaves alone. The names come from the database, whose
# brackets are already escaped as the timer's patterns want them.
LISTED_SCRIPT = """set listed {{}}
set names [open {names}]
foreach name [split [read $names] \\n] {{
  if {{$name eq ""}} continue
  set cell [get_cells -quiet $name]
  if {{[llength $cell] != 1}} {{
    puts "listed cell missing $name"
    continue
  }}
  lappend listed $cell
}}
close $names
puts "listed cells [llength $listed]"
report_power -instances $listed -digits 6
puts "end of listed cells"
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


def parse_section(report, label, prefix=""):
    """Count and summed leakage of one section of instances; every instance must have its row."""
    count = re.search(rf"^{label} cells (\d+)$", report, re.M)
    end = report.find(f"end of {label} cells")
    if count is None or end < 0:
        raise ValueError(f"power report lacks the {label} cells' section")
    missing = re.findall(rf"^{label} cell missing (\S+)$", report, re.M)
    if missing:
        raise ValueError(f"{len(missing)} {label} cells are not in the netlist, such as {missing[0]}")
    leakage = {}
    for line in report[count.end():end].splitlines():
        match = INSTANCE_ROW.match(line)
        if match:
            if not match.group(5).startswith(prefix):
                raise ValueError(f"instance {match.group(5)} in the {label} cells' section")
            leakage[match.group(5)] = float(match.group(3))
    if len(leakage) != int(count.group(1)):
        raise ValueError(f"{count.group(1)} {label} cells but {len(leakage)} power rows")
    return len(leakage), sum(leakage.values())


def parse_spares(report):
    return parse_section(report, "spare", "spare_")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--log", default=None)
    parser.add_argument("--link", help="recovery report whose 'link cell' lines name cells to give apart")
    args = parser.parse_args()
    if not Path(args.netlist).is_file():
        print(f"leakage FAIL: no netlist {args.netlist}")
        return 1
    environment = dict(os.environ, NETLIST=args.netlist)
    environment.setdefault("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
    with tempfile.TemporaryDirectory() as folder:
        script = Path(folder) / "leakage_spares.tcl"
        text = SPARE_SCRIPT.format(script=ROOT / "scripts" / "leakage.tcl")
        if args.link:
            try:
                names = [line.split("\t")[0][len("link cell "):] for line in Path(args.link).read_text().splitlines()
                         if line.startswith("link cell ")]
            except OSError as error:
                print(f"leakage FAIL: {error}")
                return 1
            if not names:
                print(f"leakage FAIL: no link cells in {args.link}")
                return 1
            (Path(folder) / "listed.txt").write_text("\n".join(names) + "\n")
            text += LISTED_SCRIPT.format(names=Path(folder) / "listed.txt")
        script.write_text(text)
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
        listed = parse_section(run.stdout, "listed") if args.link else None
    except ValueError as error:
        print(f"leakage FAIL: {error}")
        return 1
    cells = leakage["Total"] - leakage["Macro"] - leakage["Pad"]
    print(f"TT leakage: standard cells {cells * 1e6:.1f} uW, SRAMs {leakage['Macro'] * 1e6:.1f} uW "
          f"(estimate from their Liberty), total {leakage['Total'] * 1e6:.1f} uW")
    # The group rows carry three digits, so the functional figure keeps the standard cells' one decimal.
    print(f"TT leakage apart: functional cells {(cells - spare_leakage) * 1e6:.1f} uW, "
          f"{spare_count} spare cells {spare_leakage * 1e6:.2f} uW")
    if listed:
        print(f"TT leakage of the rasterizer link: {listed[0]} cells {listed[1] * 1e6:.3f} uW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
