#!/usr/bin/env python3
"""Writes bad copies of a final DEF, one spare-cell fault each, and runs the spare report on every copy and on the DEF
itself, then the same on an ECO layout with its change file when one is given."""

import argparse
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
REPORT = ROOT / "scripts" / "spare_report.py"


class CaseError(Exception):
    pass


def nets_span(text):
    match = re.search(r"^NETS\s+\d+\s*;.*?^END NETS", text, re.M | re.S)
    if match is None:
        raise CaseError("no NETS section")
    return match.span()


def functional_net(text):
    # A net with a driver and loads and no spare or port on it
    start, end = nets_span(text)
    for match in re.finditer(r"^\s*- (_\d+_) ((?:\( \S+ \S+ \) )+)", text[start:end], re.M):
        pins = re.findall(r"\( (\S+) \S+ \)", match.group(2))
        if len(pins) >= 3 and "PIN" not in pins and not any(pin.startswith("spare_") for pin in pins):
            return match.group(1)
    raise CaseError("no functional net found")


def move_pin(text, reference, net):
    """Takes a pin off its net, if it is on one, and puts it on another."""
    start, end = nets_span(text)
    nets = text[start:end]
    if nets.count(reference) > 1:
        raise CaseError(f"{reference} found {nets.count(reference)} times")
    nets = re.sub(re.escape(reference) + " ?", "", nets, count=1)
    nets, count = re.subn(rf"^(\s*- {re.escape(net)} )", rf"\g<1>{reference} ", nets, count=1, flags=re.M)
    if count != 1:
        raise CaseError(f"net {net} not found")
    return text[:start] + nets + text[end:]


def input_on_functional_net(text, spare, pin="A"):
    net = functional_net(text)
    return move_pin(text, f"( {spare} {pin} )", net), f"{spare} {pin} on {net}"


def output_connected(text, spare, pin="Y"):
    net = functional_net(text)
    return move_pin(text, f"( {spare} {pin} )", net), f"{spare} {pin} on {net}"


def tie_drives_functional(text, spare):
    net = spare.replace("_tie_low", "_low")
    start, end = nets_span(text)
    functional = functional_net(text)
    statement = re.search(rf"^\s*- {re.escape(functional)} ((?:\( \S+ \S+ \) )+)", text[start:end], re.M)
    loads = [pin for pin in re.findall(r"\( \S+ \S+ \)", statement.group(1))
             if re.fullmatch(r"\( \S+ (A|B|A1|A2|B1|B2|C|D) \)", pin)]
    if not loads:
        raise CaseError(f"no load pin on {functional}")
    return move_pin(text, loads[0], net), f"{loads[0][2:-2]} moved from {functional} to {net}"


def flop_clock_gated(text, spare):
    start, end = nets_span(text)
    gated = re.search(r"^\s*- (\S+) \( \S+ GCLK \)", text[start:end], re.M)
    if gated is None:
        raise CaseError("no clock gate output net")
    return move_pin(text, f"( {spare} CLK )", gated.group(1)), f"{spare} CLK on {gated.group(1)}"


def moved(text, spare, step=540):
    pattern = re.compile(rf"^(\s*- {spare} \S+ \+ FIXED \( )(-?\d+) (-?\d+)( \) \w+ ;)", re.M)
    match = pattern.search(text)
    if match is None:
        raise CaseError(f"no FIXED component {spare}")
    changed = pattern.sub(lambda found: f"{found.group(1)}{int(found.group(2)) + step} {found.group(3)}{found.group(4)}",
                          text, count=1)
    return changed, f"{spare} {step / 1000:g} um east"


def removed(text, spare):
    changed, count = re.subn(rf"^\s*- {spare} .*\n", "", text, count=1, flags=re.M)
    if count != 1:
        raise CaseError(f"no component {spare}")
    changed = re.sub(r"^COMPONENTS (\d+) ;", lambda found: f"COMPONENTS {int(found.group(1)) - 1} ;", changed,
                     count=1, flags=re.M)
    changed = re.sub(rf"\( {spare} \S+ \) ?", "", changed)
    return changed, f"{spare} and its pins deleted"


def truncated(text, spare):
    return text[:len(text) // 50], "first 2% of the DEF only"


# Faults of an ECO layout and its change file

def change_pins(change):
    """Pins that the change puts on a net, in file order."""
    pins = []
    for line in change.splitlines():
        words = line.split("#", 1)[0].split()
        if len(words) == 4 and words[0] == "connect":
            pins.append((words[1], words[2], words[3]))
    return pins


def used_pin_moved(text, spare):
    inst, pin = spare.split()
    net = functional_net(text)
    return move_pin(text, f"( {inst} {pin} )", net), f"{spare} moved to {net}"


def change_garbled(change):
    return change + "connect spare_c21_inv_0 A\n", "a connect line without a net"


# name: (writer, spare, expected exit, text that must appear in the output, further options)
CASES = {
    "clean": (None, None, 0, "spare_report PASS"),
    "too_far": (None, None, 1, "um away, over 20 um", ["--max-distance", "20"]),
    "input_on_functional_net": (input_on_functional_net, "spare_c21_nand2_0", 1, "{spare}: input A on _"),
    "output_connected": (output_connected, "spare_c21_nor2_0", 1, "{spare}: output Y connected"),
    "tie_drives_functional": (tie_drives_functional, "spare_c21_tie_low0", 1, "{spare}: drives "),
    "flop_clock_gated": (flop_clock_gated, "spare_c21_sdfh_0", 1, "{spare}: CLK on "),
    "moved": (moved, "spare_c21_inv_0", 1, "{spare}: x "),
    "removed": (removed, "spare_c21_xor2_0", 1, "{spare}: removed since insertion"),
    "unreadable": (truncated, None, 2, "spare_report: cannot read the layout"),
}

# On the ECO layout besides the cases above, each with the change file unless
# it says otherwise
ECO_CASES = {
    "used_pin_moved": (used_pin_moved, "used", 1, "{spare}: on _"),
    "without_change": (None, "used", 1, "{spare}: input {pin} on ", ["--no-change"]),
    "change_on_base": ("base", "used", 1, "{spare}: on spare_c"),
    "change_garbled": (change_garbled, None, 2, "unparsed change line"),
}


def free_spare(text, spare, used):
    """The spare itself if the change leaves it free, else a free one of the same kind."""
    if spare is None or spare.split()[0] not in used:
        return spare
    kind = re.escape(spare.split("_")[2])
    for name in re.findall(rf"^\s*- (spare_c\d+_{kind}_\d+) ", text, re.M):
        if name not in used:
            return name
    raise CaseError(f"no free spare of the kind of {spare}")


def run_case(name, spec, def_path, text, args, change=None, used=()):
    writer, spare, expected, marker, *options = spec
    options = list(options[0]) if options else []
    description = "unchanged" + (f" ({' '.join(options)})" if options else "")
    if "--no-change" in options:
        options.remove("--no-change")
        change, description = None, "unchanged, without the change file"
    pin = None
    if spare == "used":
        # an input of a used spare gate
        pins = [(inst, pin) for inst, pin, _ in change_pins(Path(args.change).read_text())
                if inst.startswith("spare_") and "_sdfh_" not in inst and pin not in ("Y", "H", "L")]
        if not pins:
            raise CaseError("the change puts no input of a spare gate on a net")
        # the report prints its problems sorted and only the first ones, so take the first by name
        spare, pin = min(pins)
        if writer is used_pin_moved or writer == "base":
            spare = f"{spare} {pin}"
    else:
        spare = free_spare(text, spare, used)
    marker = marker.format(spare=spare, pin=pin)
    if writer == "base":
        def_path, description = args.def_path, "the base DEF"
    elif writer is change_garbled:
        garbled, description = change_garbled(Path(change).read_text())
        change = Path(args.out) / f"{name}.chg"
        change.write_text(garbled)
    elif writer is not None:
        changed, description = writer(text, spare)
        def_path = Path(args.out) / f"{name}.def"
        def_path.write_text(changed)
    command = [sys.executable, str(REPORT), "--def", str(def_path), "--insertion", args.insertion,
               "--out", str(Path(args.out) / f"{name}.rst")] + options
    if change:
        command += ["--change", str(change)]
    result = subprocess.run(command, capture_output=True, text=True, timeout=900)
    output = result.stdout + result.stderr
    markers = [marker] + (["used by the change)"] if change and expected == 0 else [])
    found = [part for part in markers if part in output]
    held = result.returncode == expected and len(found) == len(markers)
    quoted = " and ".join(f"'{part}'" for part in markers)
    return held, f"{name}: {description}, exit {result.returncode} (expected {expected}), " \
                  f"{'found' if len(found) == len(markers) else 'missing'} {quoted} {'ok' if held else 'WRONG'}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF whose spares pass the report")
    parser.add_argument("--insertion", required=True, help="DEF of the same build right after spare insertion")
    parser.add_argument("--out", required=True, help="folder for the bad copies and their reports")
    parser.add_argument("--eco-def", help="final DEF of a metal-only change on that build, to run the cases on too")
    parser.add_argument("--change", help="change file of that ECO layout")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    if bool(args.eco_def) != bool(args.change):
        print("spare_faults FAIL: --eco-def and --change go together")
        return 1
    Path(args.out).mkdir(parents=True, exist_ok=True)
    try:
        text = Path(args.def_path).read_text()
        eco_text = Path(args.eco_def).read_text() if args.eco_def else None
        used = {inst for inst, _, _ in change_pins(Path(args.change).read_text())} if args.change else set()
    except OSError as error:
        print(f"spare_faults FAIL: {error}")
        return 1
    runs = {name: (spec, args.def_path, text, None) for name, spec in CASES.items()}
    if args.eco_def:
        runs.update({f"eco_{name}": (spec, args.eco_def, eco_text, args.change)
                     for name, spec in list(CASES.items()) + list(ECO_CASES.items())})
    results = []
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {name: pool.submit(run_case, name, spec, path, source, args, change, used if change else ())
                   for name, (spec, path, source, change) in runs.items()}
        for name, future in futures.items():
            try:
                results.append(future.result())
            except (CaseError, OSError, subprocess.TimeoutExpired) as error:
                results.append((False, f"{name}: cannot run ({error}) WRONG"))
    for _, line in results:
        print(line)
    held = sum(1 for ok, _ in results if ok)
    print(f"spare_faults {'PASS' if held == len(runs) else 'FAIL'}: {held} of {len(runs)} expectations hold")
    return 0 if held == len(runs) else 1


if __name__ == "__main__":
    sys.exit(main())
