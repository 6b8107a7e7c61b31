#!/usr/bin/env python3
"""Vt mix of a placed Bamako-TSU layout: SLVT and RVT shares of the standard cells."""

import argparse
import re
import sys
import tempfile
from pathlib import Path

# The specification's limits: SLVT at most 25% of cells, RVT at least 35%.
SLVT_MAX = 0.25
RVT_MIN = 0.35

# Physical-only cells carry no logic and are left out of the count.
PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP|TAPCELL)")
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
SPARE = re.compile(r"^spare_")


def read_components(def_path):
    """Instance name and master of every component."""
    masters = []
    inside = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside and line.lstrip().startswith("- "):
                fields = line.split()
                masters.append((fields[1], fields[2]))
    if not inside:
        raise ValueError(f"{def_path}: no COMPONENTS section")
    return masters


def count_mix(components):
    """Cells by flavour, all of them and the spare cells alone."""
    counts = {"R": 0, "L": 0, "SL": 0}
    spares = {"R": 0, "L": 0, "SL": 0}
    for name, master in components:
        if PHYSICAL_ONLY.match(master):
            continue
        match = FLAVOUR.search(master)
        if match:
            counts[match.group(1)] += 1
            if SPARE.match(name):
                spares[match.group(1)] += 1
        elif not master.startswith("fakeregfile"):
            raise ValueError(f"cell {master} has no known Vt flavour")
    return counts, spares


def shares(label, counts):
    total = sum(counts.values())

    def share(flavour):
        return f" ({100 * counts[flavour] / total:.1f}%)" if total else ""

    return (f"{label} {total}: RVT {counts['R']}{share('R')}, LVT {counts['L']}{share('L')}, "
            f"SLVT {counts['SL']}{share('SL')}")


def judge(mix):
    # The limits hold for every cell, spares included; the split is for the record.
    counts, spares = mix
    total = sum(counts.values())
    if total == 0:
        raise ValueError("no standard cells found")
    slvt = counts["SL"] / total
    rvt = counts["R"] / total
    functional = {flavour: counts[flavour] - spares[flavour] for flavour in counts}
    lines = [
        f"cells {total}: RVT {counts['R']} ({100 * rvt:.1f}%), "
        f"LVT {counts['L']} ({100 * counts['L'] / total:.1f}%), "
        f"SLVT {counts['SL']} ({100 * slvt:.1f}%)",
        shares("functional cells", functional),
        shares("spare cells", spares),
    ]
    ok = slvt <= SLVT_MAX and rvt >= RVT_MIN
    lines.append(f"limits: SLVT at most {100 * SLVT_MAX:.0f}%, RVT at least {100 * RVT_MIN:.0f}%")
    return ok, lines


def self_test():
    # A layout with too many SLVT cells must fail, and one within the limits pass.
    # Spare cells count towards the limits: the functional cells of "spares_count"
    # alone hold 28.6% SLVT, all cells 25%.
    cases = {
        "too_fast": (["BUFx2_ASAP7_75t_SL"] * 30 + ["BUFx2_ASAP7_75t_R"] * 40 + ["BUFx2_ASAP7_75t_L"] * 30, False, None),
        "within": (["BUFx2_ASAP7_75t_SL"] * 20 + ["BUFx2_ASAP7_75t_R"] * 60 + ["BUFx2_ASAP7_75t_L"] * 20 + ["TAPCELL_ASAP7_75t_SL"] * 50, True, None),
        "spares_count": (["BUFx2_ASAP7_75t_SL"] * 20 + ["BUFx2_ASAP7_75t_R"] * 50 + ["spare:INVx1_ASAP7_75t_R"] * 8
                         + ["spare:BUFx4_ASAP7_75t_L"] * 2, True, "spare cells 10: RVT 8 (80.0%), LVT 2 (20.0%), SLVT 0 (0.0%)"),
    }
    failures = 0
    with tempfile.TemporaryDirectory() as folder:
        for name, (masters, expected, line) in cases.items():
            path = Path(folder) / f"{name}.def"
            body = "".join(f"- {'spare_c00_' if master.startswith('spare:') else 'u'}{index} {master.split(':')[-1]} "
                           "+ PLACED ( 0 0 ) N ;\n" for index, master in enumerate(masters))
            path.write_text(f"COMPONENTS {len(masters)} ;\n{body}END COMPONENTS\n")
            ok, lines = judge(count_mix(read_components(path)))
            if ok != expected:
                print(f"self-test {name}: judged {'pass' if ok else 'fail'}, expected the opposite")
                failures += 1
            if line and line not in lines:
                print(f"self-test {name}: no line '{line}'")
                failures += 1
    print("self-test PASS" if failures == 0 else "self-test FAIL")
    return failures == 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        return 0 if self_test() else 1
    if not args.def_path:
        parser.error("--def is needed")
    try:
        ok, lines = judge(count_mix(read_components(args.def_path)))
    except (OSError, ValueError) as error:
        print(f"vt_mix FAIL: {error}")
        return 1
    for line in lines:
        print(line)
    print("vt_mix PASS" if ok else "vt_mix FAIL")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
