#!/usr/bin/env python3
"""Copies the design into a build folder and applies patches there.

The series file lists patches applied in its order. With no eco/series, or
a series that lists none, only the patches given by --extra are applied, and
a series named by --series must exist.
"""

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SERIES = ROOT / "eco" / "series"
COPIED = ["design.json", "rtl", "tb", "model", "tests", "sim"]


def apply_patches(series, source, extra):
    patches = []
    if series is not None:
        names = [line.split("#")[0].strip() for line in series.read_text().splitlines()]
        patches = [series.parent / name for name in names if name]
    for patch in patches + [ROOT / path if not path.is_absolute() else path for path in extra]:
        if not patch.is_file():
            sys.exit(f"eco_copy: no patch {patch}")
        # Exact context only: a patch that needs fuzz no longer fits the tree.
        result = subprocess.run(["patch", "-p1", "--batch", "--forward", "--fuzz=0", "--no-backup-if-mismatch",
                                 "-d", str(source), "-i", str(patch.resolve())],
                                capture_output=True, text=True)
        if result.returncode != 0:
            sys.stdout.write(result.stdout + result.stderr)
            sys.exit(f"eco_copy: {patch} no longer applies to the design")
        print(f"eco_copy: applied {patch}")


def rewrite_design(source, design_out):
    """design.json of the copy, with every path from the project's root."""
    design = json.loads((source / "design.json").read_text())
    prefix = source.relative_to(ROOT).as_posix()
    design["files"] = [f"{prefix}/{name}" for name in design["files"]]
    design["inc"] = [f"{prefix}/{name}" for name in design["inc"]]
    bench = design["bench"]
    bench["files"] = [f"{prefix}/{name}" for name in bench["files"]]
    bench["inc"] = [f"{prefix}/{name}" for name in bench["inc"]]
    bench["data"] = [f"{prefix}/{name}" for name in bench["data"]]
    bench["plusargs"] = [f"{run} +cases={prefix}/tests/cases" for run in bench["plusargs"]]
    design["model"] = f"{prefix}/{design['model']}"
    design_out.write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco_copy: {design_out} names {len(design['files'])} RTL files and {len(bench['plusargs'])} bench runs")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--series", type=Path, help=f"patch list, by default {SERIES.relative_to(ROOT)} where it exists")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "eco")
    parser.add_argument("--extra", type=Path, action="append", default=[],
                        help="a patch applied after the series, such as a mutant of the new logic")
    arguments = parser.parse_args()

    out = arguments.out if arguments.out.is_absolute() else ROOT / arguments.out
    source = out / "src"
    if source.exists():
        shutil.rmtree(source)
    source.mkdir(parents=True)
    for name in COPIED:
        path = ROOT / name
        if path.is_dir():
            shutil.copytree(path, source / name, ignore=shutil.ignore_patterns("__pycache__", "*.pyc"))
        else:
            shutil.copy2(path, source / name)

    series = arguments.series
    if series is None and SERIES.is_file():
        series = SERIES
    if series is not None and not series.is_file():
        sys.exit(f"eco_copy: no series {series}")
    apply_patches(series, source, arguments.extra)
    rewrite_design(source, out / "design.json")


if __name__ == "__main__":
    main()
