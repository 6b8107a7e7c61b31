#!/usr/bin/env python3
"""Runs the change-file generator on its bad inputs and passes only if it refuses each for the expected reason."""

import argparse
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
REFUSED = 3

# Both cones read release 1.2's layout.
CASES = [
    ("latch", ["tests/cases/empty_box.cone", "--extra", "tests/cases/empty_box_latch.patch"], REFUSED,
     "a type the spare pool lacks"),
    ("eightfold", ["tests/cases/empty_box_eightfold.cone"], REFUSED, "remain free"),
]


def tampered(scratch, committed):
    """A copy of the committed change file with one connection moved to another net."""
    lines = Path(committed).read_text().splitlines(True)
    for index, line in enumerate(lines):
        words = line.split()
        if len(words) == 4 and words[0] == "connect":
            lines[index] = f"connect {words[1]} {words[2]} {words[3]}0\n"
            break
    else:
        sys.exit(f"eco_derive_faults: no connection to move in {committed}")
    path = scratch / "tampered.chg"
    path.write_text("".join(lines))
    return path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--scratch", default="build/eco-derive-faults")
    parser.add_argument("--layout", default="build/tsu/final/tsu.def")
    parser.add_argument("--committed", help="also check that --check catches a tampered copy of this change file")
    parser.add_argument("--cone", help="cone description of the --committed change file")
    args = parser.parse_args()
    if args.committed and not args.cone:
        parser.error("--committed needs --cone")

    scratch = ROOT / args.scratch
    cases = list(CASES)
    if args.committed:
        scratch.mkdir(parents=True, exist_ok=True)
        copy = tampered(scratch, ROOT / args.committed)
        cases.append(("tampered", [args.cone, "--out", args.committed, "--check", str(copy)], 1,
                      "differs from what"))

    failures = 0
    for name, words, expected, message in cases:
        command = [sys.executable, str(ROOT / "scripts" / "eco_derive.py")] + words + [
            "--layout", args.layout, "--work", f"{args.scratch}/{name}"]
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
        output = result.stdout + result.stderr
        last = [line for line in output.splitlines() if line.startswith("eco_derive:")]
        verdict = last[-1] if last else "(no eco_derive line)"
        if result.returncode == expected and message in output:
            print(f"eco_derive_faults: {name}: caught (exit {result.returncode}): {verdict}")
        else:
            failures += 1
            print(f"eco_derive_faults: {name}: MISSED, exit {result.returncode} where {expected} was expected "
                  f"with '{message}': {verdict}")
    print(f"eco_derive_faults {'PASS' if not failures else 'FAIL'}: {len(cases) - failures} of {len(cases)} caught")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
