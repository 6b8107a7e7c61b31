#!/usr/bin/env python3
"""Worst setup and hold paths of the final layout by class, with where their time goes, from scripts/worst_paths.tcl."""

import argparse
import json
import math
import re
import sys
from pathlib import Path

from path_classes import classify

# The terms must add up to the timer's slack to this (ps)
TOLERANCE = 0.1
# Our worst slack against the sign-off run's (ps). The timer script takes
# the port budget reference registers from sign-off's constraints, and on
# release 2.1's layout the two agreed within 0.001 ps. The limit stays at the
# hand-off check's 1 ps.
AGREEMENT = 1.0
# The timer keeps single-precision times, which at the 10 ns shift period
# resolve about 1 fs, and prints four decimals, so a printed time may differ
# from the previous one plus the printed delay by this much (ps).
LINE_TOLERANCE = 0.005
# Same figure printed twice at four decimals (ps)
ROUNDING = 0.0002
LIMITS = (0, 20, 50)
SRAM_CELL = "fakeregfile_128x64"

NUMBER = r"(-?\d+\.\d+)"
PIN_LINE = re.compile(rf"^\s*{NUMBER}\s+{NUMBER}\s+([\^v])\s+(\S+)\s+\(([^()\s]+)\)$")
TERM_LINE = re.compile(rf"^\s*{NUMBER}\s+{NUMBER}\s+(?:[\^v]\s+)?([a-z_][a-z_ ()]*[a-z)])$")
TIME_LINE = re.compile(rf"^\s*{NUMBER}\s+data (arrival|required) time$")
SLACK_LINE = re.compile(rf"^\s*{NUMBER}\s+slack \((MET|VIOLATED)\)$")
HEADER_LINE = re.compile(r"^(Startpoint|Endpoint|Path Group|Path Type): \S.*$|^\s+\(.+\)$|^\s*Delay\s+Time\s+Description$|^-+$|^$")
EDGE = re.compile(r"^clock \S+ \((rise|fall) edge\)$")

ARRIVAL_TERMS = {"clock source latency": "launch_latency", "clock network delay (propagated)": "launch_latency",
                 "clock network delay (ideal)": "launch_latency", "input external delay": "input_delay"}
REQUIRED_TERMS = {"clock source latency": "capture_latency", "clock network delay (propagated)": "capture_latency",
                  "clock network delay (ideal)": "capture_latency", "clock uncertainty": "uncertainty",
                  "clock reconvergence pessimism": "crpr", "library setup time": "check",
                  "library hold time": "check", "clock gating setup time": "check",
                  "clock gating hold time": "check", "output external delay": "output_delay",
                  "max_delay": "capture_edge", "min_delay": "capture_edge"}
ARRIVAL_KEYS = ("launch_edge", "launch_latency", "input_delay", "clock_to_output", "cells", "wires")
REQUIRED_KEYS = ("capture_edge", "capture_latency", "uncertainty", "crpr", "check", "output_delay")


class ReportError(Exception):
    pass


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def parse_path(lines, delay, start, where):
    """Split one full_clock_expanded report into its terms."""
    terms = dict.fromkeys(ARRIVAL_KEYS + REQUIRED_KEYS, 0.0)
    terms["cell_count"] = 0
    terms["sram"] = False
    section = "arrival"
    phase = "clock"
    running = 0.0
    previous_pin = None
    printed = {}
    slack = None

    for number, line in lines:
        def fail(message):
            raise ReportError(f"{where}:{number}: {message}: {line.rstrip()}")

        pin_match = PIN_LINE.match(line)
        term_match = TERM_LINE.match(line)
        time_match = TIME_LINE.match(line)
        slack_match = SLACK_LINE.match(line)
        if section == "summary":
            if time_match:
                continue
            if slack_match:
                slack = float(slack_match.group(1))
                section = "done"
                continue
            if line.strip() == "" or re.match(r"^-+$", line):
                continue
            fail("unread line after the required time")
        if section == "done":
            if line.strip():
                fail("line after the slack")
            continue

        if time_match:
            value, kind = float(time_match.group(1)), time_match.group(2)
            if kind != section:
                fail(f"data {kind} time in the {section} part")
            if abs(value - running) > LINE_TOLERANCE:
                fail(f"running time {running:.4f} does not reach the printed {kind} time")
            printed[kind] = value
            if section == "arrival":
                if phase != "data":
                    fail(f"startpoint {start} not found in the arrival part")
                section, running, previous_pin = "required", 0.0, None
            else:
                section = "summary"
            continue

        if pin_match:
            value, time, _, pin, cell = pin_match.groups()
            value, time = float(value), float(time)
            if cell == SRAM_CELL:
                terms["sram"] = True
        elif term_match:
            value, time, description = term_match.groups()
            value, time = float(value), float(time)
        elif HEADER_LINE.match(line):
            continue
        else:
            fail("unread line")
        running += value
        if abs(running - time) > LINE_TOLERANCE:
            fail(f"running time {running:.4f} differs from the printed time")
        running = time

        if section == "arrival" and pin_match:
            if phase == "clock" and pin == start:
                if cell != "in" and (previous_pin is None or instance(previous_pin) != instance(pin)):
                    fail(f"startpoint {start} does not follow its own clock pin")
                terms["clock_to_output"] += value
                phase = "data"
            elif phase == "clock":
                terms["launch_latency"] += value
            elif phase == "start":
                if pin != start:
                    fail(f"input delay not followed by the startpoint {start}")
                terms["clock_to_output"] += value
                phase = "data"
            elif cell != "out" and previous_pin is not None and instance(previous_pin) == instance(pin):
                terms["cells"] += value
                terms["cell_count"] += 1
            else:
                terms["wires"] += value
            previous_pin = pin
        elif section == "arrival":
            if EDGE.match(description) and phase == "clock":
                terms["launch_edge"] += value
            elif description in ARRIVAL_TERMS and phase == "clock":
                terms[ARRIVAL_TERMS[description]] += value
                if description == "input external delay":
                    phase = "start"
            else:
                fail("unknown term in the arrival part")
        elif pin_match:
            if any(terms[key] for key in ("uncertainty", "crpr", "check", "output_delay")):
                fail("clock pin after the check terms")
            terms["capture_latency"] += value
        elif EDGE.match(description):
            terms["capture_edge"] += value
        elif description in REQUIRED_TERMS:
            terms[REQUIRED_TERMS[description]] += value
        else:
            fail("unknown term in the required part")

    if slack is None or "arrival" not in printed or "required" not in printed:
        raise ReportError(f"{where}: report cut short, no arrival time, required time or slack")
    arrival = sum(terms[key] for key in ARRIVAL_KEYS)
    required = sum(terms[key] for key in REQUIRED_KEYS)
    from_terms = required - arrival if delay == "max" else arrival - required
    for label, ours, theirs in (("arrival", arrival, printed["arrival"]), ("required", required, printed["required"]),
                                ("slack", from_terms, slack)):
        if abs(ours - theirs) > TOLERANCE:
            raise ReportError(f"{where}: terms give {label} {ours:.4f} ps, the timer {theirs:.4f} ps")
    terms.update(arrival=printed["arrival"], required=printed["required"], slack=slack)
    return terms


def read_run(file_name):
    path = Path(file_name)
    if not path.is_file():
        sys.exit(f"worst_paths: no file {file_name}")
    run = {"worst": {}, "endpoints": {"max": [], "min": []}, "total": {}, "paths": {"max": [], "min": []},
           "references": {}}
    current = None
    done = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if current is not None:
                if line.rstrip() == "end path":
                    current = None
                else:
                    current["lines"].append((number, line.rstrip("\n")))
                continue
            fields = line.split()
            if fields[:1] == ["run"] and len(fields) == 3:
                run["corner"], run["mode"] = fields[1], fields[2]
            elif fields[:1] == ["reference"] and len(fields) == 3 and fields[1] not in run["references"]:
                run["references"][fields[1]] = fields[2]
            elif fields[:1] == ["worst"] and len(fields) == 3 and fields[1] in run["endpoints"]:
                run["worst"][fields[1]] = float(fields[2])
            elif fields[:1] == ["endpoint"] and len(fields) == 5 and fields[1] in run["endpoints"]:
                run["endpoints"][fields[1]].append((float(fields[2]), fields[3], fields[4]))
            elif fields[:1] == ["total"] and len(fields) == 3 and fields[1] in run["endpoints"]:
                run["total"][fields[1]] = int(fields[2])
            elif fields[:1] == ["path"] and len(fields) == 6 and fields[1] in run["paths"]:
                current = {"delay": fields[1], "rank": int(fields[2]), "slack": float(fields[3]),
                           "end": fields[4], "start": fields[5], "lines": []}
                run["paths"][fields[1]].append(current)
            elif fields == ["done"]:
                done = True
            else:
                sys.exit(f"worst_paths: {file_name}:{number}: unread line: {line.rstrip()}")
    if current is not None or not done or "corner" not in run:
        sys.exit(f"worst_paths: {file_name} is cut short (no run line, an open path or no done line)")
    # A file without reference lines comes from a session that picked its own
    # port budget registers.
    if not run["references"]:
        sys.exit(f"worst_paths: {file_name} has no reference line")

    for delay in ("max", "min"):
        endpoints = run["endpoints"][delay]
        paths = run["paths"][delay]
        if delay not in run["worst"] or delay not in run["total"]:
            sys.exit(f"worst_paths: {file_name} has no worst or total line for {delay} paths")
        if run["total"][delay] != len(endpoints):
            sys.exit(f"worst_paths: {file_name} lists {len(endpoints)} {delay} endpoints but says {run['total'][delay]}")
        if not paths:
            sys.exit(f"worst_paths: {file_name} has no {delay} paths")
        if len({path['end'] for path in paths}) != len(paths):
            sys.exit(f"worst_paths: {file_name} reports one {delay} endpoint twice")
        worst = run["worst"][delay]
        if abs(paths[0]["slack"] - worst) > ROUNDING:
            sys.exit(f"worst_paths: {file_name}: worst {delay} path {paths[0]['slack']} is not the worst slack {worst}")
        if endpoints and abs(min(slack for slack, _, _ in endpoints) - worst) > ROUNDING:
            sys.exit(f"worst_paths: {file_name}: the {delay} endpoint list misses the worst slack {worst}")
        if not endpoints and worst < max(LIMITS):
            sys.exit(f"worst_paths: {file_name}: no {delay} endpoints listed though the worst slack is {worst}")
        for path in paths:
            where = f"{file_name} {delay} path {path['rank']}"
            try:
                path["terms"] = parse_path(path["lines"], delay, path["start"], where)
            except ReportError as error:
                sys.exit(f"worst_paths: {error}")
            if abs(path["terms"]["slack"] - path["slack"]) > ROUNDING:
                sys.exit(f"worst_paths: {where}: reported slack {path['terms']['slack']} is not the path's {path['slack']}")
            path["class"] = classify(path["end"], path["start"])
    return run


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    def line(cells):
        return "  ".join(f"{cell:<{width}}" if index < 1 or not is_number(cell) else f"{cell:>{width}}"
                         for index, (cell, width) in enumerate(zip(cells, widths))).rstrip()
    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def is_number(text):
    return re.fullmatch(r"[-+]?\d+(\.\d+)?( \(\d+\))?\*?|-", str(text)) is not None


def ps(value):
    return f"{value:.1f}"


def path_tables(title, run, delay, count):
    paths = run["paths"][delay]
    if len(paths) < count:
        sys.exit(f"worst_paths: {title} asks for {count} paths but the run has {len(paths)}")
    paths = paths[:count]
    names = [[str(path["rank"]), path["end"], path["start"], path["class"],
              ps(path["slack"]) + ("*" if path["terms"]["sram"] else "")] for path in paths]
    check = "setup" if delay == "max" else "hold"
    header = ["#", "launch edge", "launch clock", "input delay", "clock to out", "cells (n)", "wires", "arrival",
              "capture edge", "capture clock", "uncertainty", "CRPR", check, "output delay", "required", "slack"]
    rows = []
    for path in paths:
        terms = path["terms"]
        rows.append([str(path["rank"]), ps(terms["launch_edge"]), ps(terms["launch_latency"]), ps(terms["input_delay"]),
                     ps(terms["clock_to_output"]), f"{ps(terms['cells'])} ({terms['cell_count']})", ps(terms["wires"]),
                     ps(terms["arrival"]), ps(terms["capture_edge"]), ps(terms["capture_latency"]),
                     ps(terms["uncertainty"]), ps(terms["crpr"]), ps(terms["check"]), ps(terms["output_delay"]),
                     ps(terms["required"]), ps(terms["slack"])])
    text = [title, "~" * len(title), "",
            table(["#", "endpoint", "startpoint", "class", "slack (ps)"], names), "",
            table(header, rows), ""]
    return "\n".join(text)


def class_counts(title, run, delay):
    # worst path of each endpoint over all path groups
    endpoints = {}
    for slack, end, start in run["endpoints"][delay]:
        if end not in endpoints or slack < endpoints[end][0]:
            endpoints[end] = (slack, end, start)
    counts = {}
    for slack, end, start in endpoints.values():
        label = classify(end, start)
        row = counts.setdefault(label, [0] * len(LIMITS) + [math.inf])
        for index, limit in enumerate(LIMITS):
            if slack < limit:
                row[index] += 1
        row[-1] = min(row[-1], slack)
    rows = [[label] + [str(value) for value in row[:-1]] + [ps(row[-1]) + ("*" if label.startswith("SRAM") else "")]
            for label, row in sorted(counts.items(), key=lambda item: item[1][-1]) if row[-2] > 0]
    totals = [sum(1 for slack, _, _ in endpoints.values() if slack < limit) for limit in LIMITS]
    rows.append(["all"] + [str(value) for value in totals] + [ps(run["worst"][delay])])
    header = ["class"] + [f"under {limit} ps" for limit in LIMITS] + ["worst (ps)"]
    return "\n".join([title, "~" * len(title), "", table(header, rows), ""])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="folder with SS_func.paths, SS_shift.paths, FF_func.paths and FF_shift.paths")
    parser.add_argument("--report", required=True, help="report.json of the sign-off run that made the parasitics")
    parser.add_argument("--setup-count", type=int, default=10)
    parser.add_argument("--shift-setup-count", type=int, default=5)
    parser.add_argument("--hold-count", type=int, default=10)
    arguments = parser.parse_args()

    runs = {}
    for corner in ("SS", "FF"):
        for mode in ("func", "shift"):
            run = read_run(Path(arguments.folder) / f"{corner}_{mode}.paths")
            if (run["corner"], run["mode"]) != (corner, mode):
                sys.exit(f"worst_paths: {corner}_{mode}.paths holds run {run['corner']} {run['mode']}")
            runs[corner, mode] = run

    report_path = Path(arguments.report)
    if not report_path.is_file():
        sys.exit(f"worst_paths: no file {arguments.report}")
    figures = json.loads(report_path.read_text()).get("figures", {})

    # sign-off figures in ns against our worst in ps
    compare = [("setup_slack_ns", min(runs["SS", mode]["worst"]["max"] for mode in ("func", "shift"))),
               ("hold_slack_ns", min(runs["FF", mode]["worst"]["min"] for mode in ("func", "shift")))]
    for (corner, mode), run in runs.items():
        compare.append((f"setup_slack_{mode}_{corner}_ns", run["worst"]["max"]))
        compare.append((f"hold_slack_{mode}_{corner}_ns", run["worst"]["min"]))
    rows = []
    disagree = []
    for name, ours in compare:
        if name not in figures:
            sys.exit(f"worst_paths: {arguments.report} has no figure {name}")
        theirs = float(figures[name]) * 1000
        difference = ours - theirs
        rows.append([name, f"{theirs:.3f}", f"{ours:.3f}", f"{difference:+.4f}"])
        if abs(difference) > AGREEMENT:
            disagree.append(name)

    print(path_tables("Setup at SS, functional mode", runs["SS", "func"], "max", arguments.setup_count))
    print(path_tables("Setup at SS, shift mode", runs["SS", "shift"], "max", arguments.shift_setup_count))
    print(path_tables("Hold at FF, functional mode", runs["FF", "func"], "min", arguments.hold_count))
    print(path_tables("Hold at FF, shift mode", runs["FF", "shift"], "min", arguments.hold_count))
    print(class_counts("Setup endpoints at SS by class, functional mode", runs["SS", "func"], "max"))
    print(class_counts("Setup endpoints at SS by class, shift mode", runs["SS", "shift"], "max"))
    print(class_counts("Hold endpoints at FF by class, functional mode", runs["FF", "func"], "min"))
    print(class_counts("Hold endpoints at FF by class, shift mode", runs["FF", "shift"], "min"))
    title = "Port budget reference registers"
    print("\n".join([title, "~" * len(title), "",
                     table(["corner", "mode", "clock", "register clock pin"],
                           [[corner, mode, clock, pin] for (corner, mode), run in runs.items()
                            for clock, pin in sorted(run["references"].items())]), ""]))
    title = "Worst slack against the sign-off run"
    print("\n".join([title, "~" * len(title), "",
                     table(["figure", "sign-off (ps)", "here (ps)", "difference (ps)"], rows), ""]))

    if disagree:
        sys.exit(f"worst_paths FAIL: {', '.join(disagree)} differ from the sign-off run by more than {AGREEMENT} ps")
    print(f"worst_paths PASS: every path's terms add up to its slack within {TOLERANCE} ps, "
          f"and the worst slacks agree with the sign-off run within {AGREEMENT} ps")


if __name__ == "__main__":
    main()
