#!/usr/bin/env python3
"""Bad copies of the empty-box ECO's testbench scripts, each of which the vector comparison must reject."""

import argparse
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
COMPARE = ROOT / "scripts" / "compare_vectors.py"

OP_EXPECT = 0x02
OP_DRAIN = 0x04
OP_SECTION = 0x0D


def read(path):
    lines = path.read_text().splitlines()
    return lines[0], [int(line, 16) for line in lines[1:]]


def write(path, header, words):
    path.write_text("\n".join([header] + [f"{word:0128x}" for word in words]) + "\n")


def operation(word):
    return word >> 504


def box_empty(word):
    def signed(value):
        value &= 0xFFF
        return value - 0x1000 if value & 0x800 else value
    xmin, ymin, xmax, ymax = (signed(word >> low) for low in (336, 348, 360, 372))
    return xmin > xmax or ymin > ymax


def kept_record(words, old, skip):
    """Index of a record of release 1.2's part that keeps its box, past the first skip operations."""
    records = {word for word in old if operation(word) == OP_EXPECT}
    for index in range(skip, len(words)):
        if words[index] in records and not box_empty(words[index]):
            return index
    raise SystemExit("vector_faults: no record of release 1.2 with a box to break")


def changed_record(words, old):
    index = kept_record(words, old, len(words) // 4)
    words = list(words)
    words[index] ^= 1 << 176
    return words, "changed record"


def dropped_record(words, old):
    index = kept_record(words, old, len(words) // 4)
    return words[:index] + words[index + 1:], "dropped record whose box is not empty"


def case_without_power(words, old, section):
    """The first fork of a section gets the first alternative's records for both."""
    start = words.index(next(word for word in words
                             if operation(word) == OP_SECTION and (word >> 464) & 0xFFFFFFFF == section))
    index = start
    while True:
        first = []
        second = []
        while operation(words[index]) != OP_DRAIN:
            if operation(words[index]) == OP_EXPECT:
                flags = (words[index] >> 496) & 3
                if flags == 1:
                    first.append(index)
                elif flags == 2:
                    second.append(index)
            index += 1
        if first:
            break
        index += 1
    rebuilt = []
    for position, word in enumerate(words):
        if position in second:
            continue
        rebuilt.append(word)
        if position in first:
            rebuilt.append(word ^ 3 << 496)
    return rebuilt, "no longer tells the sets apart"


def compare(old, new):
    result = subprocess.run([sys.executable, str(COMPARE), "--old", str(old), "--new", str(new)],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", type=Path, default=ROOT / "tests" / "cases", help="release 1.2's scripts")
    parser.add_argument("--new", type=Path, default=ROOT / "build" / "eco" / "src" / "tests" / "cases",
                        help="the ECO's scripts, as the patches give them")
    parser.add_argument("--scratch", type=Path, default=ROOT / "build" / "vector-faults")
    arguments = parser.parse_args()

    failed = 0
    status, output = compare(arguments.old, arguments.new)
    if status != 0:
        print(output)
        print("vector_faults: FAIL, the comparison rejects the clean scripts")
        failed += 1
    else:
        print("vector_faults: clean scripts passed")

    faults = [("changed", "culls", changed_record), ("dropped", "ring", dropped_record),
              ("apart", "resets", lambda words, old: case_without_power(words, old, 103))]
    for name, run, fault in faults:
        folder = arguments.scratch / name
        if folder.exists():
            shutil.rmtree(folder)
        folder.mkdir(parents=True)
        for path in arguments.new.glob("*.hex"):
            if path.stem != run:
                shutil.copy(path, folder / path.name)
        header, words = read(arguments.new / f"{run}.hex")
        words, reason = fault(words, read(arguments.old / f"{run}.hex")[1])
        write(folder / f"{run}.hex", header, words)
        status, output = compare(arguments.old, folder)
        if status != 0 and reason in output:
            print(f"vector_faults: {name} ({run}.hex) rejected: {reason}")
        else:
            print(output)
            print(f"vector_faults: FAIL, {name} ({run}.hex) was not rejected for a {reason}")
            failed += 1

    if failed:
        sys.exit(f"vector_faults: FAIL, {failed} of 4 inputs judged wrongly")
    print("vector_faults: PASS, the clean scripts pass and all three bad copies are rejected")


if __name__ == "__main__":
    main()
