#!/usr/bin/env python3
"""Traces the scan chains of a Bamako-TSU layout netlist, for the shift simulation."""

import argparse
import json
import re
import sys
from pathlib import Path

CHAINS = 9
SCAN_FLOP = re.compile(r"^SDFH")
PLAIN_FLOP = re.compile(r"^DFF")
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(CKINV|INV)")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d*'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1"}


class TraceError(Exception):
    pass


def plain(name):
    return name[1:] if name.startswith("\\") else name


def cell_outputs(model_files):
    """Output pins of every cell, from the simulation models' port declarations."""
    outputs = {}
    for path in model_files:
        module = None
        for line in Path(path).read_text(errors="replace").splitlines():
            match = re.match(r"\s*module\s+(\w+)", line)
            if match:
                module = match.group(1)
                outputs.setdefault(module, set())
                continue
            if module is None:
                continue
            match = re.match(r"\s*output\s+(?:wire\s+|reg\s+|logic\s+)?(?:\[[^\]]*\]\s*)?([\w\s,]+?)\s*[;,)]?\s*$", line)
            if match:
                for name in match.group(1).replace(",", " ").split():
                    if name not in {"wire", "reg", "logic"}:
                        outputs[module].add(name)
            if re.match(r"\s*endmodule", line):
                module = None
    return outputs


def base_cell(cell):
    return re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", cell)


class Netlist:
    """Instances, ports and drivers of one flat structural Verilog module."""

    def __init__(self, text, outputs):
        self.instances = {}
        self.inputs = set()
        self.outputs = set()
        self.driver = {}
        self.loads = {}
        tokens = TOKEN.findall(text)
        statements = []
        current = []
        for token in tokens:
            if token == ";":
                statements.append(current)
                current = []
            else:
                current.append(token)
        for statement in statements:
            self.read_statement(statement, outputs)

    def read_statement(self, words, outputs):
        if not words:
            return
        head = words[0]
        if head == "endmodule" and len(words) > 1:
            words = words[1:]
            head = words[0]
        if head in ("input", "output"):
            self.declare_ports(words)
            return
        if head in KEYWORDS:
            if head == "assign":
                raise TraceError("assign statements are not read: " + " ".join(words[:8]))
            return
        cell, name = head, plain(words[1])
        if words[2] != "(":
            raise TraceError(f"unparsed statement at {cell} {name}")
        pins = {}
        index = 3
        while index < len(words) and words[index] != ")":
            if words[index] == ",":
                index += 1
                continue
            if words[index] != "." or words[index + 2] != "(":
                raise TraceError(f"unparsed connection in {cell} {name}: {' '.join(words[index:index + 6])}")
            pin = words[index + 1]
            if words[index + 3] == ")":
                index += 4
                continue
            if words[index + 3] == "{":
                close = words.index("}", index + 3)
                nets = [plain(word) for word in words[index + 4:close] if word != "," and "'" not in word]
                for bit, net in enumerate(reversed(nets)):
                    pins[f"{pin}[{bit}]"] = net
                index = close + 2
                continue
            if words[index + 4] != ")":
                raise TraceError(f"connection of {name}.{pin} is not a single net")
            pins[pin] = plain(words[index + 3])
            index += 5
        model = outputs.get(base_cell(cell))
        if model is None:
            raise TraceError(f"no simulation model declares cell {cell} ({name})")
        self.instances[name] = (cell, pins)
        for pin, net in pins.items():
            if pin.split("[")[0] in model:
                if net in self.driver:
                    raise TraceError(f"net {net} has two drivers")
                self.driver[net] = (name, pin)
            else:
                self.loads.setdefault(net, []).append((name, pin))

    def declare_ports(self, words):
        direction = words[0]
        width = None
        names = []
        index = 1
        if index < len(words) and words[index] == "[":
            high, low = int(words[index + 1]), int(words[index + 3])
            width = (high, low)
            index += 5
        for word in words[index:]:
            if word != ",":
                names.append(plain(word))
        for name in names:
            bits = [name] if width is None else [f"{name}[{bit}]" for bit in range(min(width), max(width) + 1)]
            target = self.inputs if direction == "input" else self.outputs
            target.update(bits)

    def source(self, net):
        """The first cell or port behind net, skipping buffers and inverters."""
        inversions = 0
        passed = []
        for _ in range(64):
            if net in self.inputs:
                return ("port", net), inversions, passed
            if net not in self.driver:
                return ("undriven", net), inversions, passed
            name, pin = self.driver[net]
            cell, pins = self.instances[name]
            if BUFFER.match(cell) or INVERTER.match(cell):
                if INVERTER.match(cell):
                    inversions += 1
                passed.append(name)
                net = pins.get("A")
                if net is None:
                    raise TraceError(f"{cell} {name} has no A input")
                continue
            return ("cell", name, pin), inversions, passed
        raise TraceError(f"more than 64 buffers in a row before {net}")


def trace_chain(netlist, chain):
    """Walks back from scan_out[chain] through SI pins to scan_in[chain]."""
    flops = []
    inversions = 0
    buffers = 0
    seen = set()
    net = f"scan_out[{chain}]"
    if net not in netlist.outputs:
        raise TraceError(f"the netlist has no output {net}")
    while True:
        found, flipped, passed = netlist.source(net)
        inversions += flipped
        buffers += len(passed)
        if found[0] == "port":
            if found[1] != f"scan_in[{chain}]":
                raise TraceError(f"chain {chain} starts at port {found[1]}, not scan_in[{chain}]")
            break
        if found[0] == "undriven":
            raise TraceError(f"chain {chain}: net {found[1]} has no driver (after {len(flops)} flops from the end)")
        _, name, pin = found
        cell, pins = netlist.instances[name]
        if not SCAN_FLOP.match(cell) or pin != "QN":
            raise TraceError(f"chain {chain}: reached {cell} {name} pin {pin}, not a scan flop's QN "
                             f"(after {len(flops)} flops from the end)")
        if name in seen:
            raise TraceError(f"chain {chain} runs in a loop through {name}")
        seen.add(name)
        flops.append(name)
        inversions += 1
        if "SI" not in pins:
            raise TraceError(f"chain {chain}: scan flop {name} has no SI connection")
        net = pins["SI"]
    flops.reverse()
    return {"chain": chain, "length": len(flops), "inverting": inversions % 2 == 1,
            "buffers": buffers, "first": flops[0] if flops else None, "last": flops[-1] if flops else None,
            "flops": flops}


def check_enables(netlist, flops):
    """Every scan flop's SE must come from scan_en through buffers, without inversion."""
    wrong = []
    for name in flops:
        _, pins = netlist.instances[name]
        net = pins.get("SE")
        found, inversions, _ = netlist.source(net) if net else (("undriven", None), 0, [])
        if found != ("port", "scan_en") or inversions % 2:
            wrong.append(name)
    return wrong


def flow_lengths(log):
    lengths = {}
    for line in Path(log).read_text(errors="replace").splitlines():
        match = re.match(r"scan chain (\d+): (\d+) flops", line)
        if match:
            lengths[int(match.group(1))] = int(match.group(2))
    return lengths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro simulation models")
    parser.add_argument("--flow-log", help="placement log whose 'scan chain N: M flops' lines must agree")
    parser.add_argument("--json", help="write the chains here")
    parser.add_argument("--plusargs", help="write the bench's +chain plusargs here")
    args = parser.parse_args()

    try:
        for path in [args.netlist] + args.models + ([args.flow_log] if args.flow_log else []):
            if not Path(path).is_file():
                raise TraceError(f"missing file {path}")
        outputs = cell_outputs(args.models)
        netlist = Netlist(Path(args.netlist).read_text(), outputs)
        chains = [trace_chain(netlist, chain) for chain in range(CHAINS)]
    except TraceError as error:
        print(f"scan_chains: FAIL: {error}")
        return 1

    problems = []
    on_chain = {}
    for chain in chains:
        for name in chain["flops"]:
            if name in on_chain:
                problems.append(f"{name} is on chains {on_chain[name]} and {chain['chain']}")
            on_chain[name] = chain["chain"]
        if chain["length"] == 0:
            problems.append(f"chain {chain['chain']} holds no flop")
    scan_flops = [name for name, (cell, _) in netlist.instances.items() if SCAN_FLOP.match(cell)]
    plain_flops = sorted(name for name, (cell, _) in netlist.instances.items() if PLAIN_FLOP.match(cell))
    stray = sorted(set(scan_flops) - set(on_chain))
    for name in stray[:10]:
        problems.append(f"scan flop {name} is on no chain")
    if len(stray) > 10:
        problems.append(f"... and {len(stray) - 10} more scan flops on no chain")
    wrong_enable = check_enables(netlist, scan_flops)
    for name in wrong_enable[:10]:
        problems.append(f"SE of {name} is not scan_en through buffers")
    if len(wrong_enable) > 10:
        problems.append(f"... and {len(wrong_enable) - 10} more with a wrong SE")

    if args.flow_log:
        expected = flow_lengths(args.flow_log)
        if sorted(expected) != list(range(CHAINS)):
            problems.append(f"{args.flow_log} gives lengths for chains {sorted(expected)}, not 0 to {CHAINS - 1}")
        for chain in chains:
            length = expected.get(chain["chain"])
            if length is not None and length != chain["length"]:
                problems.append(f"chain {chain['chain']}: traced {chain['length']} flops, the flow stitched {length}")

    print(f"{'chain':>5} {'flops':>6} {'inverting':>9} {'buffers':>7}  first .. last")
    for chain in chains:
        print(f"{chain['chain']:>5} {chain['length']:>6} {'yes' if chain['inverting'] else 'no':>9} "
              f"{chain['buffers']:>7}  {chain['first']} .. {chain['last']}")
    print(f"scan flops {len(scan_flops)}, on chains {len(on_chain)}, plain flops {len(plain_flops)}: "
          + ", ".join(plain_flops))

    summary = {"netlist": args.netlist, "chains": [{key: value for key, value in chain.items() if key != "flops"}
                                                   for chain in chains],
               "scan_flops": len(scan_flops), "plain_flops": plain_flops, "problems": problems}
    if args.json:
        Path(args.json).write_text(json.dumps(summary, indent=1) + "\n")
    if args.plusargs and not problems:
        lines = [f"+chain{chain['chain']}={chain['length']},{int(chain['inverting'])}" for chain in chains]
        Path(args.plusargs).write_text("\n".join(lines) + "\n")

    if problems:
        for problem in problems:
            print(f"scan_chains: {problem}")
        print(f"scan_chains: FAIL, {len(problems)} problems in {args.netlist}")
        return 1
    print(f"scan_chains: PASS, {CHAINS} chains traced in {args.netlist}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
