#!/usr/bin/env python3
"""Power of the spare cells and of the clock buffers that serve only spare flops, from sign-off's instance power."""

import argparse
import re
import sys

SPARE_FLOP = re.compile(r"^spare_c\d\d_sdfh_\d+$")


def read_power(path):
    power = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            raise ValueError(f"{path}: not an instance power table")
        total = header.index("total_w")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise ValueError(f"{path} line {number}: {len(fields)} fields")
            power[fields[0]] = (fields[1], float(fields[total]))
    return power


def read_outputs(path):
    """Loads of each cell output in the DEF, as (instance, pin) pairs."""
    text = open(path).read()
    if "\nNETS" not in text:
        raise ValueError(f"{path}: no NETS section")
    loads = {}
    for match in re.finditer(r"\n    - (\S+)((?:\s+\( \S+ \S+ \))+)", text[text.index("\nNETS"):]):
        pins = re.findall(r"\( (\S+) (\S+) \)", match.group(2))
        drivers = [pin for pin in pins if pin[1] in ("Y", "GCLK")]
        if drivers:
            loads[drivers[0][0]] = [pin for pin in pins if pin not in drivers]
    return loads


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--power", required=True, help="power/instances.tsv of a sign-off run")
    parser.add_argument("--def", dest="def_file", required=True, help="the layout that run judged")
    args = parser.parse_args()
    try:
        power = read_power(args.power)
        loads = read_outputs(args.def_file)
    except (OSError, ValueError) as error:
        print(f"spare_power: {error}", file=sys.stderr)
        return 2

    flops = {name for name in power if SPARE_FLOP.match(name)}
    if not flops:
        print("spare_power: no spare flop in the power table", file=sys.stderr)
        return 2
    served = set(flops)
    grew = True
    while grew:
        grew = False
        for buffer, pins in loads.items():
            if buffer in served or not buffer.startswith("clkbuf") or not pins:
                continue
            if all(inst in served and pin in ("CLK", "A") for inst, pin in pins):
                served.add(buffer)
                grew = True
    buffers = sorted(served - flops)
    spares = [name for name in power if name.startswith("spare_")]
    total = sum(value for _, value in power.values())
    flop_power = sum(power[name][1] for name in flops)
    buffer_power = sum(power[name][1] for name in buffers)
    print(f"spare cells: {len(spares)}, {sum(power[name][1] for name in spares) * 1e6:.1f} uW, "
          f"of which {len(flops)} flops {flop_power * 1e6:.1f} uW")
    print(f"clock buffers serving only spare flops: {len(buffers)}, {buffer_power * 1e6:.1f} uW ({', '.join(buffers)})")
    print(f"spare flops with their own clock buffers: {(flop_power + buffer_power) * 1e6:.1f} uW "
          f"of the table's {total * 1e3:.2f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
