#!/usr/bin/env python3
"""Rasterizer link of a saved layout stage at SS: each term of the paths from rast_ready to the
output register's clock gates and from the register to the rast_* ports, and where the gates stand."""

import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
HEADER = "Fanout     Cap    Slew   Delay    Time   Description"
PERIOD = 800.0
TOLERANCE = 0.1
STAGE_RULE = """rast-link:
\t@mkdir -p $(BUILD_DIR)/reports $(BUILD_DIR)/logs
\tSTAGE=report FROM_STAGE=$(RAST_STAGE) RAST_LINK_OUT=$(RAST_REPORT) RAST_LINK_SPEF=$(RAST_SPEF) \\
\t  $(PNR_CMD) -log $(BUILD_DIR)/logs/rast_link_$(RAST_STAGE).log scripts/rast_link.tcl > /dev/null
"""

ENABLE_TERMS = ["clock at flops", "input delay", "port", "pin buffer", "logic", "wire",
                "clock at gate", "uncertainty", "CRPR", "gate setup"]
OUTPUT_TERMS = ["clock at gate", "clock at flops", "clock to output", "logic", "wire", "output buffer",
                "clock at reference", "uncertainty", "CRPR", "output delay"]


class ReportError(Exception):
    pass


def number(text):
    text = text.strip()
    return float(text) if text else None


def parse_line(line):
    """Fanout, cap, slew, delay, time, edge and description of one line of the path table."""
    fields = [line[0:6], line[6:14], line[14:22], line[22:30], line[30:38]]
    try:
        fanout, cap, slew, delay, time = (number(field) for field in fields)
    except ValueError as error:
        raise ReportError(f"cannot read the line {line!r}") from error
    rest = line[38:]
    if rest[:1] not in ("", " ") or rest[1:2] not in ("^", "v", " ", "") or time is None:
        raise ReportError(f"cannot read the line {line!r}")
    return {"fanout": fanout, "delay": delay, "time": time, "edge": rest[1:2].strip(), "text": rest[3:].strip()}


def instance_of(text):
    pin = text.split(" (", 1)[0]
    return pin.rsplit("/", 1)[0] if "/" in pin else None


def parse_path(block):
    """Terms of one full_clock_expanded path, checked against its own arrival, required time and slack."""
    start = re.search(r"^Startpoint: (\S+)", block, re.M)
    end = re.search(r"^Endpoint: (\S+)", block, re.M)
    slack = re.search(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
    if not (start and end and slack) or HEADER not in block:
        raise ReportError(f"a path without start, end, slack or table:\n{block[:300]}")
    startpoint, endpoint = start.group(1), end.group(1)
    table = block.split(HEADER, 1)[1].splitlines()[2:]
    lines = []
    for line in table:
        if not line.strip():
            continue
        if line.startswith("-----"):
            break
        lines.append(parse_line(line))
    events = [line["text"] for line in lines]
    if "data arrival time" not in events or "data required time" not in events:
        raise ReportError(f"path to {endpoint} has no arrival or required time")
    split = events.index("data arrival time")
    launch, capture = lines[:split], lines[split + 1:events.index("data required time")]
    arrival, required = lines[split]["time"], lines[events.index("data required time")]["time"]

    terms = {}

    def add(name, value):
        terms[name] = terms.get(name, 0.0) + value

    # launch clock, up to the startpoint's clock pin or the input delay
    from_port = not any(instance_of(line["text"]) == startpoint for line in launch)
    index = 0
    launch_clock = 0.0
    gate_clock = None
    gate = None
    while index < len(launch):
        line = launch[index]
        if line["text"] == "input external delay":
            break
        if line["text"] not in ("clock clk (rise edge)", "clock source latency"):
            if line["edge"] == "":
                raise ReportError(f"path to {endpoint}: unknown clock line {line['text']!r}")
            launch_clock = line["time"]
            if re.search(r"/CLK \(ICG", line["text"]):
                gate_clock = line["time"]
                gate = instance_of(line["text"])
        index += 1
        if not from_port and line["text"].startswith(startpoint + "/"):
            break
    for line in launch[index:]:
        text = line["text"]
        if text == "input external delay":
            add("input delay", line["delay"])
        elif line["edge"] == "":
            raise ReportError(f"path to {endpoint}: unknown line {text!r}")
        elif line["fanout"] is None:
            add("wire", line["delay"])
        elif text.endswith("(in)"):
            add("port", line["delay"])
        else:
            inst = instance_of(text)
            if inst == startpoint:
                add("clock to output", line["delay"])
            elif re.fullmatch(r"input\d+", inst or ""):
                add("pin buffer", line["delay"])
            elif re.fullmatch(r"output\d+", inst or ""):
                add("output buffer", line["delay"])
            else:
                add("logic", line["delay"])

    # capture clock and the check
    capture_clock = None
    for line in capture:
        text = line["text"]
        if text in ("clock clk (rise edge)", "clock source latency"):
            continue
        if text == "clock uncertainty":
            add("uncertainty", line["delay"])
        elif text == "clock reconvergence pessimism":
            add("CRPR", line["delay"])
        elif text == "library setup time":
            add("gate setup", line["delay"])
        elif text == "output external delay":
            add("output delay", line["delay"])
        elif line["edge"]:
            capture_clock = line["time"] - PERIOD
        else:
            raise ReportError(f"path to {endpoint}: unknown capture line {text!r}")
    if capture_clock is None:
        raise ReportError(f"path to {endpoint} has no capture clock")

    launched = launch_clock + sum(terms.get(name, 0.0) for name in
                                  ("input delay", "port", "pin buffer", "logic", "wire", "clock to output",
                                   "output buffer"))
    needed = PERIOD + capture_clock + sum(terms.get(name, 0.0) for name in
                                          ("uncertainty", "CRPR", "gate setup", "output delay"))
    reported = float(slack.group(1))
    if abs(launched - arrival) > TOLERANCE or abs(needed - required) > TOLERANCE or \
            abs(required - arrival - reported) > TOLERANCE:
        raise ReportError(f"path to {endpoint}: terms give arrival {launched:.2f} and required {needed:.2f}, "
                          f"the report {arrival:.2f} and {required:.2f}, slack {reported:.2f}")
    if from_port:
        terms["clock at flops"] = launch_clock
        terms["clock at gate"] = capture_clock
    else:
        terms["clock at flops"] = launch_clock
        terms["clock at gate"] = gate_clock if gate_clock is not None else float("nan")
        terms["clock at reference"] = capture_clock
    return {"start": startpoint, "end": endpoint, "slack": reported, "arrival": arrival, "required": required,
            "terms": terms, "gate": gate}


def parse_report(text):
    head, found, body = text.partition("\npaths\n")
    if not found:
        raise ReportError("the report has no paths section")
    gates = {}
    reached = None
    ungated = []
    count = None
    for line in head.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "gates":
            count = int(words[1])
        elif words[0] == "reached":
            reached = set(words[1:])
        elif words[0] == "ungated":
            ungated.append(words[1])
        elif words[0] == "gate":
            match = re.fullmatch(r"gate (\S+) cell (\S+) data ([01]) sinks (\d+) at (\S+) (\S+) farthest (\S+) "
                                 r"buffers (\d+) levels (\d+) clock (\S+) sinks_clock (\S+) (\S+)", line)
            if match is None:
                raise ReportError(f"cannot read the gate line {line!r}")
            name, cell, data, sinks, x, y, farthest, buffers, levels, clock, low, high = match.groups()
            gates[name] = {"cell": cell, "data": data == "1", "sinks": int(sinks), "x": float(x), "y": float(y),
                           "farthest": float(farthest), "buffers": int(buffers), "levels": int(levels),
                           "clock": float(clock), "sinks_clock": (float(low), float(high))}
        else:
            raise ReportError(f"cannot read the line {line!r}")
    if count is None or reached is None or count != len(gates):
        raise ReportError("the report lacks the gate count, the gates rast_ready reaches or a gate line")
    blocks = ["Startpoint:" + block for block in body.split("Startpoint:")[1:]]
    paths = [parse_path(block) for block in blocks]
    return gates, reached, ungated, paths


def table(rows, header):
    widths = [max(len(str(row[index])) for row in rows + [header]) for index in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)), rule]
    lines += [" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)) for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def cell(value):
    return f"{value:.1f}"


def run_stage(build, stage, report, spef):
    command = ["make", "-s", "--no-print-directory", "-f", "Makefile", "-f", "-", "rast-link",
               f"BUILD_DIR={build}", f"RAST_STAGE={stage}", f"RAST_REPORT={report}", f"RAST_SPEF={spef or ''}"]
    result = subprocess.run(command, cwd=ROOT, input=STAGE_RULE, text=True, capture_output=True)
    if result.returncode != 0:
        raise ReportError(f"the timing run failed: {(result.stdout + result.stderr).strip()[-800:]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--build", default="build/tsu", help="the layout's build folder")
    parser.add_argument("--stage", default="4_cts", help="the saved stage to time")
    parser.add_argument("--report", type=Path, help="read this path report instead of timing the stage")
    parser.add_argument("--out", type=Path, help="the term tables, in reStructuredText")
    parser.add_argument("--spef", type=Path, help="extracted parasitics of the stage, in place of the router's estimate")
    parser.add_argument("--min-slack", type=float, default=0.0, help="least slack that each link path must keep (ps)")
    parser.add_argument("--max-reach", type=float, default=15.0,
                        help="farthest a gate of rast_data flops may stand from one of them (um, Manhattan)")
    args = parser.parse_args()

    try:
        report = args.report
        if report is None:
            report = Path(args.build) / "reports" / f"rast_link_{args.stage}.rpt"
            if args.spef is not None and not args.spef.is_file():
                raise ReportError(f"no parasitics file {args.spef}")
            run_stage(args.build, args.stage, report, args.spef)
        gates, reached, ungated, paths = parse_report(Path(report).read_text())
    except (ReportError, OSError, ValueError) as error:
        print(f"rast_link: cannot check: {error}")
        return 2

    failures = []
    enables = [path for path in paths if path["start"] == "rast_ready"]
    outputs = [path for path in paths if path["start"] != "rast_ready"]
    gate_names = set(gates)
    if not gates:
        failures.append("no clock gate above the output register")
    if reached != gate_names:
        failures.append(f"rast_ready reaches the gates {sorted(reached - gate_names)} without output flops, and "
                        f"not {sorted(gate_names - reached)}")
    if ungated:
        failures.append(f"{len(ungated)} output flops without a clock gate, such as {ungated[0]}")
    if len(enables) != len(gates):
        failures.append(f"{len(enables)} paths from rast_ready for {len(gates)} gates")
    if len(outputs) != 385:
        failures.append(f"{len(outputs)} paths to rast_* ports, not 385")
    for name, gate in sorted(gates.items()):
        if gate["buffers"]:
            failures.append(f"gate {name}: {gate['buffers']} tree buffers in {gate['levels']} levels beneath it")
        if gate["data"] and gate["farthest"] > args.max_reach:
            failures.append(f"gate {name}: {gate['farthest']:.1f} um from its farthest flop, more than "
                            f"{args.max_reach} um")
    for path in paths:
        if path["slack"] < args.min_slack:
            failures.append(f"{path['start']} to {path['end']}: slack {path['slack']:.2f} ps, under {args.min_slack:g} ps")

    # tables
    gate_rows = [[name, gate["cell"], "data" if gate["data"] else "read side", gate["sinks"], f"{gate['x']:.1f}, {gate['y']:.1f}", f"{gate['farthest']:.1f}",
                  f"{gate['buffers']} / {gate['levels']}", cell(gate["clock"]),
                  f"{gate['sinks_clock'][0]:.1f} to {gate['sinks_clock'][1]:.1f}"]
                 for name, gate in sorted(gates.items())]
    gate_table = table(gate_rows, ["gate", "cell", "register", "flops", "at (um)", "farthest flop (um)", "buffers / levels",
                                   "clock at gate (ps)", "clock at flops (ps)"])
    enable_rows = [[path["end"]] + [cell(path["terms"].get(name, 0.0)) for name in ENABLE_TERMS] + [cell(path["slack"])]
                   for path in sorted(enables, key=lambda path: path["end"])]
    enable_table = table(enable_rows, ["gate"] + ENABLE_TERMS + ["slack"]) if enable_rows else ""
    output_rows = [[path["end"], path["start"]] + [cell(path["terms"].get(name, 0.0)) for name in OUTPUT_TERMS] +
                   [cell(path["slack"])] for path in outputs]
    output_table = table(output_rows, ["port", "flop"] + OUTPUT_TERMS + ["slack"]) if output_rows else ""

    worst_enable = min(enables, key=lambda path: path["slack"]) if enables else None
    worst_output = min(outputs, key=lambda path: path["slack"]) if outputs else None
    lines = [f"rast_link: {report}: {len(gates)} gates, {len(enables)} enable paths, {len(outputs)} output paths"]
    if worst_enable:
        lines.append(f"rast_link: worst enable {worst_enable['end']} {worst_enable['slack']:.2f} ps")
    if worst_output:
        lines.append(f"rast_link: worst output {worst_output['end']} {worst_output['slack']:.2f} ps")
    if args.out:
        args.out.write_text("\n\n".join(["Rasterizer link at SS, from " + str(report) + ", with " +
                                         (f"the parasitics of {args.spef}" if args.spef else "the router's parasitic estimate"),
                                         gate_table, enable_table,
                                         output_table]) + "\n")
    print("\n".join(lines))
    print(gate_table)
    print(enable_table)
    worst_by_gate = {}
    for path in outputs:
        if path["gate"] not in worst_by_gate or path["slack"] < worst_by_gate[path["gate"]]["slack"]:
            worst_by_gate[path["gate"]] = path
    worst_rows = [[path["end"], path["start"]] + [cell(path["terms"].get(name, 0.0)) for name in OUTPUT_TERMS] +
                  [cell(path["slack"])] for _, path in sorted(worst_by_gate.items(), key=lambda item: str(item[0]))]
    if worst_rows:
        print(table(worst_rows, ["port", "flop"] + OUTPUT_TERMS + ["slack"]))
    for failure in failures:
        print(f"FAIL: {failure}")
    print(f"rast_link: {'FAIL' if failures else 'PASS'} ({len(failures)} failures)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
