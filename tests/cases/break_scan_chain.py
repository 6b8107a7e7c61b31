#!/usr/bin/env python3
"""Writes a copy of a layout netlist with one scan chain broken, as a bad input for the shift check."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from scan_chains import Netlist, TraceError, cell_outputs, trace_chain  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--position", type=int, default=400, help="flop whose SI is moved, counted from scan_in")
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    try:
        netlist = Netlist(text, cell_outputs(args.models))
        flops = trace_chain(netlist, args.chain)["flops"]
    except TraceError as error:
        print(f"break_scan_chain: {error}")
        return 1
    if not 1 <= args.position < len(flops):
        print(f"break_scan_chain: chain {args.chain} has {len(flops)} flops, position {args.position} is not inside")
        return 1

    # The flop takes its predecessor's SI net, so the predecessor drops out of
    # the chain and the chain is one flop shorter.
    target = flops[args.position]
    skipped = flops[args.position - 1]
    old_net = netlist.instances[target][1]["SI"]
    new_net = netlist.instances[skipped][1]["SI"]
    escaped = re.escape("\\" + target + " ") if not re.fullmatch(r"[A-Za-z_]\w*", target) else re.escape(target)
    match = re.search(r"\s" + escaped + r"\s*\(", text)
    if not match:
        print(f"break_scan_chain: instance {target} not found in the text")
        return 1
    end = text.index(";", match.end())
    statement = text[match.start():end]
    moved, count = re.subn(r"\.SI\(\s*" + re.escape(old_net) + r"\s*\)", f".SI({new_net})", statement)
    if count != 1:
        print(f"break_scan_chain: .SI({old_net}) not found once in {target}")
        return 1
    Path(args.out).write_text(text[:match.start()] + moved + text[end:])
    print(f"break_scan_chain: chain {args.chain}, flop {args.position} ({target}) now takes SI from {new_net}, "
          f"skipping {skipped}; written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
