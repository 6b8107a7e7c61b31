#!/usr/bin/env python3
"""Compares the empty-box ECO's testbench scripts with release 1.2's."""

import argparse
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

OP_END = 0x00
OP_EXPECT = 0x02
OP_DRAIN = 0x04
OP_CORE_RESET = 0x09
OP_SECTION = 0x0D

REPEAT_SECTION = 100
PAYLOAD_MASK = (1 << 384) - 1
SHOWN = 10


def read_script(path):
    words = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("//") and number == 1:
            continue
        if len(line) != 128:
            raise ValueError(f"{path}:{number}: not a 512-bit word")
        words.append(int(line, 16))
    if not words or words[-1] >> 504 != OP_END:
        raise ValueError(f"{path}: no end operation")
    return words


def operation(word):
    return word >> 504


def alternatives(word):
    """Bit 0: the first alternative expects the record, bit 1: the second."""
    return (word >> 496) & 3


def tag(word):
    return (word >> 464) & 0xFFFFFFFF


def view(word):
    return (word >> 16) & 1


def signed12(value):
    value &= 0xFFF
    return value - 0x1000 if value & 0x800 else value


def box_empty(word):
    xmin, ymin, xmax, ymax = (signed12(word >> low) for low in (336, 348, 360, 372))
    return xmin > xmax or ymin > ymax


class Forks:
    """Records of each alternative since the last drain; a record for one alternative alone marks a fork."""

    def __init__(self):
        self.cases = []
        self.section = 0
        self.open()

    def open(self):
        self.lists = {1: [], 2: []}
        self.forked = False

    def expect(self, word):
        for alternative in (1, 2):
            if alternatives(word) & alternative:
                self.lists[alternative].append(word & PAYLOAD_MASK)
        if alternatives(word) != 3:
            self.forked = True

    @property
    def apart(self):
        return self.lists[1] != self.lists[2]

    def drain(self):
        if self.forked:
            self.cases.append((self.section, self.apart))
        self.open()


def compare_run(name, old, new, totals, failures):
    """Aligns release 1.2's part of a script with the new one; returns the new part's index where additions start."""
    problems = []
    i = 0
    j = 0
    compared = 0
    dropped = 0
    before = Forks()
    after = Forks()
    cases = defaultdict(list)
    end = len(old) - 1
    while i < end:
        word = old[i]
        other = new[j] if j < len(new) - 1 else None
        code = operation(word)
        if other == word:
            if code == OP_EXPECT:
                compared += 1
                before.expect(word)
                after.expect(word)
                if box_empty(word):
                    problems.append(f"operation {i + 1}: a record with an empty box is still expected "
                                    f"(tag {tag(word)}, view {view(word)})")
            elif code == OP_DRAIN:
                # The case is release 1.2's fork, whether or not any of its records is left
                if before.forked:
                    cases[before.section].append(after.apart)
                before.drain()
                after.open()
            elif code == OP_CORE_RESET:
                before.open()
                after.open()
            elif code == OP_SECTION:
                before.section = (word >> 464) & 0xFFFFFFFF
            i += 1
            j += 1
            continue
        if code != OP_EXPECT:
            problems.append(f"operation {i + 1} of release 1.2's script is changed or missing; comparison stopped")
            break
        compared += 1
        before.expect(word)
        if box_empty(word):
            dropped += 1
        elif other is not None and operation(other) == OP_EXPECT and tag(other) == tag(word) \
                and view(other) == view(word):
            problems.append(f"operation {i + 1}: changed record (tag {tag(word)}, view {view(word)})")
            after.expect(other)
            j += 1
        else:
            problems.append(f"operation {i + 1}: dropped record whose box is not empty (tag {tag(word)}, "
                            f"view {view(word)})")
        i += 1

    # Additions after release 1.2's part
    added = Forks()
    added.section = before.section
    added_records = 0
    for index in range(j, len(new) - 1):
        word = new[index]
        code = operation(word)
        if code == OP_EXPECT:
            added_records += 1
            added.expect(word)
            if box_empty(word):
                problems.append(f"added operation {index + 1}: a record with an empty box is expected")
        elif code == OP_DRAIN:
            added.drain()
        elif code == OP_CORE_RESET:
            added.open()
        elif code == OP_SECTION:
            added.section = (word >> 464) & 0xFFFFFFFF
        elif code == OP_END:
            problems.append(f"operation {index + 1}: an end before the last word")

    # Configuration cases: each fork of release 1.2 must still tell its sets apart, in its
    # place or through the case of the same number in its section plus REPEAT_SECTION
    in_place = 0
    repeated = 0
    repeats = defaultdict(list)
    for section, apart in added.cases:
        repeats[section].append(apart)
    for section, aparts in sorted(cases.items()):
        repeat = repeats.get(REPEAT_SECTION + section, [])
        if repeat and len(repeat) != len(aparts):
            problems.append(f"section {REPEAT_SECTION + section} holds {len(repeat)} configuration cases for the "
                            f"{len(aparts)} of section {section}")
        for number, apart in enumerate(aparts):
            if apart:
                in_place += 1
            elif number < len(repeat) and repeat[number]:
                repeated += 1
            else:
                problems.append(f"configuration case {number} of section {section} no longer tells the sets apart, "
                                f"and no repeat in section {REPEAT_SECTION + section} does")
    for section, aparts in sorted(repeats.items()):
        for number, apart in enumerate(aparts):
            if not apart:
                problems.append(f"added configuration case {number} of section {section} does not tell the sets apart")

    totals["compared"] += compared
    totals["dropped"] += dropped
    totals["added"] += added_records
    totals["cases"] += len(before.cases)
    totals["in_place"] += in_place
    totals["repeated"] += repeated
    totals["added_cases"] += len(added.cases)
    text = (f"{name}: {compared} records compared, {dropped} dropped, {added_records} added "
            f"in {len(new) - 1 - j} operations")
    if before.cases or added.cases:
        text += (f"; {len(before.cases)} configuration cases, {in_place} apart in place, {repeated} through "
                 f"their repeat; {len(added.cases)} added cases")
    print(f"compare_vectors: {text}")
    for problem in problems[:SHOWN]:
        print(f"compare_vectors: FAIL {name}: {problem}")
    if len(problems) > SHOWN:
        print(f"compare_vectors: FAIL {name}: {len(problems) - SHOWN} more")
    failures += [(name, problem) for problem in problems]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", type=Path, default=ROOT / "tests" / "cases", help="release 1.2's scripts")
    parser.add_argument("--new", type=Path, default=ROOT / "build" / "eco" / "src" / "tests" / "cases",
                        help="the ECO's scripts")
    arguments = parser.parse_args()

    old_names = sorted(path.stem for path in arguments.old.glob("*.hex"))
    new_names = sorted(path.stem for path in arguments.new.glob("*.hex"))
    failures = []
    if not old_names:
        failures.append(("-", f"no scripts in {arguments.old}"))
    totals = defaultdict(int)
    for name in sorted(set(old_names) | set(new_names)):
        if name not in new_names:
            failures.append((name, f"no {name}.hex in {arguments.new}"))
            print(f"compare_vectors: FAIL {name}: missing from {arguments.new}")
            continue
        try:
            new = read_script(arguments.new / f"{name}.hex")
            old = read_script(arguments.old / f"{name}.hex") if name in old_names else [OP_END << 504]
        except ValueError as error:
            failures.append((name, str(error)))
            print(f"compare_vectors: FAIL {name}: {error}")
            continue
        compare_run(name, old, new, totals, failures)

    verdict = "FAIL" if failures else "PASS"
    print(f"compare_vectors: {verdict}: {totals['compared']} records compared, {totals['dropped']} dropped, "
          f"{totals['added']} added; {totals['cases']} configuration cases checked ({totals['in_place']} apart in "
          f"place, {totals['repeated']} through their repeat), {totals['added_cases']} added cases"
          + (f"; {len(failures)} problems" if failures else ""))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
