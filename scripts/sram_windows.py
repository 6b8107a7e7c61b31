#!/usr/bin/env python3
"""SRAM read window and write bounds of a layout, from its SRAM clock reports at SS and FF.

The rule is the plan's (section SRAM clock branch): each path through an
SRAM may lose its slack less what the SRAM's typical-only view leaves out,
and a change of the clock latency L moves a slack by about 1.05 times as much
when L grows and 0.95 times when it shrinks. Lower bounds are taken from the
latest pin of the kind and upper bounds from the earliest, so that the bound
holds for every pin. The read gate target is the SS lower edge plus the
margin that the flow's estimate needs (READ_TARGET_MARGIN).
"""

import argparse
import math
import re
import sys

LEFT_OUT = {"read_setup_SS": 87.0, "read_hold_SS": 0.0, "read_hold_FF": 41.0, "input_hold": 38.0}
LATE, EARLY = 1.05, 0.95
READ_TARGET_MARGIN = 12.0

LATENCY = re.compile(r"^(SS|FF) \S+: read clock ([\d.]+) ps, write clock ([\d.]+) ps$")
READ_DATA = re.compile(r"^(SS|FF) SRAM read data: \d+ endpoints, worst setup slack (-?[\d.]+) ps, "
                       r"worst hold slack (-?[\d.]+) ps$")
INPUTS = re.compile(r"^(SS|FF) SRAM (read|write) inputs: \d+ timed pins, worst hold slack (-?[\d.]+) ps$")


class WindowError(Exception):
    pass


def read_report(path, corner):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise WindowError(f"cannot read {path}: {error}")
    figures = {"read": [], "write": []}
    for line in lines:
        if not line.startswith(corner + " "):
            continue
        if match := LATENCY.match(line):
            figures["read"].append(float(match.group(2)))
            figures["write"].append(float(match.group(3)))
        elif match := READ_DATA.match(line):
            figures["read_setup"] = float(match.group(2))
            figures["read_hold"] = float(match.group(3))
        elif match := INPUTS.match(line):
            figures[f"{match.group(2)}_input_hold"] = float(match.group(3))
    missing = [key for key in ("read_setup", "read_hold", "read_input_hold", "write_input_hold") if key not in figures]
    if len(figures["read"]) != 4:
        missing.append(f"four SRAM latency lines (found {len(figures['read'])})")
    if missing:
        raise WindowError(f"{path} has no {', '.join(missing)} at {corner}")
    return figures


def derive(ss, ff):
    rows = []

    def bound(clock, path, corner, check, slack, left_out, kind, pins):
        spare = slack - left_out
        if kind == "min":
            latency = max(pins)
            value = math.ceil(latency - spare / EARLY)
        else:
            latency = min(pins)
            value = math.floor(latency + spare / LATE)
        rows.append((clock, path, corner, check, slack, left_out, latency, kind, value))
        return value

    read_low_ss = bound("read", "read data into select registers", "SS", "hold", ss["read_hold"],
                        LEFT_OUT["read_hold_SS"], "min", ss["read"])
    read_low_ff = bound("read", "read data into select registers", "FF", "hold", ff["read_hold"],
                        LEFT_OUT["read_hold_FF"], "min", ff["read"])
    setup_high_ss = bound("read", "read data into select registers", "SS", "setup", ss["read_setup"],
                          LEFT_OUT["read_setup_SS"], "max", ss["read"])
    read_high_ss = bound("read", "read address and enable", "SS", "hold", ss["read_input_hold"],
                         LEFT_OUT["input_hold"], "max", ss["read"])
    read_high_ff = bound("read", "read address and enable", "FF", "hold", ff["read_input_hold"],
                         LEFT_OUT["input_hold"], "max", ff["read"])
    write_high_ss = bound("write", "write data, address and enable", "SS", "hold", ss["write_input_hold"],
                          LEFT_OUT["input_hold"], "max", ss["write"])
    write_high_ff = bound("write", "write data, address and enable", "FF", "hold", ff["write_input_hold"],
                          LEFT_OUT["input_hold"], "max", ff["write"])
    windows = {
        "SRAM_READ_WINDOW_SS": (read_low_ss, min(setup_high_ss, read_high_ss)),
        "SRAM_READ_WINDOW_FF": (read_low_ff, read_high_ff),
        "SRAM_WRITE_MAX_SS": write_high_ss,
        "SRAM_WRITE_MAX_FF": write_high_ff,
        "SRAM_READ_CLOCK_TARGET": int(read_low_ss + READ_TARGET_MARGIN),
    }
    for name, value in windows.items():
        if isinstance(value, tuple) and value[0] >= value[1]:
            raise WindowError(f"{name} is empty: {value[0]} to {value[1]} ps")
    return rows, windows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--ss", required=True, help="the SRAM clock report at SS (make sram-clocks' log)")
    parser.add_argument("--ff", required=True, help="the SRAM clock report at FF")
    args = parser.parse_args()
    try:
        rows, windows = derive(read_report(args.ss, "SS"), read_report(args.ff, "FF"))
    except WindowError as error:
        print(f"sram_windows: FAIL, {error}")
        return 1
    print("===== =============================== ====== ===== ========== ======== ========== ==================")
    print("clock path                            corner check slack (ps) left out L now (ps) bound on L (ps)")
    print("===== =============================== ====== ===== ========== ======== ========== ==================")
    for clock, path, corner, check, slack, left_out, latency, kind, value in rows:
        relation = ">=" if kind == "min" else "<="
        print(f"{clock:<5} {path:<31} {corner:<6} {check:<5} {slack:>10.1f} {left_out:>8.0f} {latency:>10.1f} "
              f"L at {corner} {relation} {value}")
    print("===== =============================== ====== ===== ========== ======== ========== ==================")
    for name, value in windows.items():
        text = " ".join(str(item) for item in value) if isinstance(value, tuple) else str(value)
        print(f"{name} = {text}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
