#!/usr/bin/env python3
"""Output queue depth of a part, from its design description.

The description's define TSU_OUT_QUEUE_DEPTH sets the RTL's default, and
every script reads the depth from here. With --netlist the depth of a
netlist (its output queue entries) must equal the description's, and with
--same-as two descriptions may differ only in that define.
"""

import argparse
import json
import re
import sys

DEFINE = "TSU_OUT_QUEUE_DEPTH"
ALLOWED = range(2, 6)
ENTRY = re.compile(r"output_stage\.g_entry\[(\d+)\]")


class DepthError(Exception):
    pass


def read_depth(path):
    try:
        with open(path) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        raise DepthError(f"cannot read {path}: {error}")
    defines = design.get("defines")
    if not isinstance(defines, dict) or DEFINE not in defines:
        raise DepthError(f"{path} defines no {DEFINE}")
    text = str(defines[DEFINE])
    if not re.fullmatch(r"\d+", text):
        raise DepthError(f"{path}: {DEFINE} is {text!r}, not a whole number")
    depth = int(text)
    if depth not in ALLOWED:
        raise DepthError(f"{path}: {DEFINE} is {depth}, outside {ALLOWED.start} to {ALLOWED.stop - 1}")
    return design, depth


def netlist_depth(path):
    try:
        with open(path) as handle:
            entries = {int(index) for index in ENTRY.findall(handle.read())}
    except OSError as error:
        raise DepthError(f"cannot read {path}: {error}")
    if not entries:
        raise DepthError(f"{path} has no output queue entry")
    if entries != set(range(len(entries))):
        raise DepthError(f"{path}: output queue entries {sorted(entries)} are not numbered from 0")
    return len(entries)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design")
    parser.add_argument("--define", action="store_true", help="print the simulator's define flag instead")
    parser.add_argument("--netlist", help="a netlist whose queue depth must be the description's")
    parser.add_argument("--same-as", help="a description that may differ from this one only in the depth")
    args = parser.parse_args()
    try:
        design, depth = read_depth(args.design)
        if args.same_as:
            other, _ = read_depth(args.same_as)
            for key in sorted(set(design) | set(other)):
                if key != "defines" and design.get(key) != other.get(key):
                    raise DepthError(f"{args.design} and {args.same_as} differ in {key!r}")
            rest = {name: value for name, value in design["defines"].items() if name != DEFINE}
            other_rest = {name: value for name, value in other["defines"].items() if name != DEFINE}
            if rest != other_rest:
                raise DepthError(f"{args.design} and {args.same_as} differ in other defines")
        if args.netlist:
            found = netlist_depth(args.netlist)
            if found != depth:
                raise DepthError(f"{args.netlist} has an output queue of {found} entries, "
                                 f"{args.design} gives {depth}")
    except DepthError as error:
        print(f"design_depth: FAIL, {error}", file=sys.stderr)
        return 1
    if args.netlist:
        print(f"design_depth: {args.netlist} has {depth} queue entries, as {args.design} gives")
    elif args.same_as:
        print(f"design_depth: {args.design} differs from {args.same_as} only in its depth")
    elif args.define:
        print(f"+define+{DEFINE}={depth}")
    else:
        print(depth)
    return 0


if __name__ == "__main__":
    sys.exit(main())
