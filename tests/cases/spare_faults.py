#!/usr/bin/env python3
"""Writes bad copies of a final DEF, one spare-cell fault each, and runs the spare report on every copy and on the DEF itself."""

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


def input_on_functional_net(text, spare="spare_c21_nand2_0", pin="A"):
    net = functional_net(text)
    return move_pin(text, f"( {spare} {pin} )", net), f"{spare} {pin} on {net}"


def output_connected(text, spare="spare_c21_nor2_0", pin="Y"):
    net = functional_net(text)
    return move_pin(text, f"( {spare} {pin} )", net), f"{spare} {pin} on {net}"


def tie_drives_functional(text, net="spare_c21_low0"):
    start, end = nets_span(text)
    functional = functional_net(text)
    statement = re.search(rf"^\s*- {re.escape(functional)} ((?:\( \S+ \S+ \) )+)", text[start:end], re.M)
    loads = [pin for pin in re.findall(r"\( \S+ \S+ \)", statement.group(1))
             if re.fullmatch(r"\( \S+ (A|B|A1|A2|B1|B2|C|D) \)", pin)]
    if not loads:
        raise CaseError(f"no load pin on {functional}")
    return move_pin(text, loads[0], net), f"{loads[0][2:-2]} moved from {functional} to {net}"


def flop_clock_gated(text, spare="spare_c21_sdfh_0"):
    start, end = nets_span(text)
    gated = re.search(r"^\s*- (\S+) \( \S+ GCLK \)", text[start:end], re.M)
    if gated is None:
        raise CaseError("no clock gate output net")
    return move_pin(text, f"( {spare} CLK )", gated.group(1)), f"{spare} CLK on {gated.group(1)}"


def moved(text, spare="spare_c21_inv_0", step=540):
    pattern = re.compile(rf"^(\s*- {spare} \S+ \+ FIXED \( )(-?\d+) (-?\d+)( \) \w+ ;)", re.M)
    match = pattern.search(text)
    if match is None:
        raise CaseError(f"no FIXED component {spare}")
    changed = pattern.sub(lambda found: f"{found.group(1)}{int(found.group(2)) + step} {found.group(3)}{found.group(4)}",
                          text, count=1)
    return changed, f"{spare} {step / 1000:g} um east"


def removed(text, spare="spare_c21_xor2_0"):
    changed, count = re.subn(rf"^\s*- {spare} .*\n", "", text, count=1, flags=re.M)
    if count != 1:
        raise CaseError(f"no component {spare}")
    changed = re.sub(r"^COMPONENTS (\d+) ;", lambda found: f"COMPONENTS {int(found.group(1)) - 1} ;", changed,
                     count=1, flags=re.M)
    changed = re.sub(rf"\( {spare} \S+ \) ?", "", changed)
    return changed, f"{spare} and its pins deleted"


def truncated(text):
    return text[:len(text) // 50], "first 2% of the DEF only"


# name: (writer, expected exit, text that must appear in the output, further options)
CASES = {
    "clean": (None, 0, "spare_report PASS"),
    "too_far": (None, 1, "um away, over 20 um", ["--max-distance", "20"]),
    "input_on_functional_net": (input_on_functional_net, 1, "spare_c21_nand2_0: input A on _"),
    "output_connected": (output_connected, 1, "spare_c21_nor2_0: output Y connected"),
    "tie_drives_functional": (tie_drives_functional, 1, "spare_c21_tie_low0: drives "),
    "flop_clock_gated": (flop_clock_gated, 1, "spare_c21_sdfh_0: CLK on "),
    "moved": (moved, 1, "spare_c21_inv_0: x "),
    "removed": (removed, 1, "spare_c21_xor2_0: removed since insertion"),
    "unreadable": (truncated, 2, "spare_report: cannot read the layout"),
}


def run_case(name, args, text):
    writer, expected, marker, *options = CASES[name]
    if writer is None:
        path, change = Path(args.def_path), "unchanged" + (f" ({' '.join(options[0])})" if options else "")
    else:
        changed, change = writer(text)
        path = Path(args.out) / f"{name}.def"
        path.write_text(changed)
    result = subprocess.run([sys.executable, str(REPORT), "--def", str(path), "--insertion", args.insertion,
                             "--out", str(Path(args.out) / f"{name}.rst")] + (options[0] if options else []),
                            capture_output=True, text=True, timeout=900)
    output = result.stdout + result.stderr
    held = result.returncode == expected and marker in output
    return held, f"{name}: {change}, exit {result.returncode} (expected {expected}), " \
                  f"{'found' if marker in output else 'missing'} '{marker}' {'ok' if held else 'WRONG'}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF whose spares pass the report")
    parser.add_argument("--insertion", required=True, help="DEF of the same build right after spare insertion")
    parser.add_argument("--out", required=True, help="folder for the bad copies and their reports")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    Path(args.out).mkdir(parents=True, exist_ok=True)
    try:
        text = Path(args.def_path).read_text()
    except OSError as error:
        print(f"spare_faults FAIL: {error}")
        return 1
    results = []
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {name: pool.submit(run_case, name, args, text) for name in CASES}
        for name, future in futures.items():
            try:
                results.append(future.result())
            except (CaseError, OSError, subprocess.TimeoutExpired) as error:
                results.append((False, f"{name}: cannot run ({error}) WRONG"))
    for _, line in results:
        print(line)
    held = sum(1 for ok, _ in results if ok)
    print(f"spare_faults {'PASS' if held == len(CASES) else 'FAIL'}: {held} of {len(CASES)} expectations hold")
    return 0 if held == len(CASES) else 1


if __name__ == "__main__":
    sys.exit(main())
