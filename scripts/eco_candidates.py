#!/usr/bin/env python3
"""Nets on the worst setup paths at SS whose slack-rich loads can move behind a spare buffer, each change timed."""

import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
from spare_report import Checker, Pool, ReadError, centre, table, vt_of  # noqa: E402
from utilization import LayoutError, flow_settings, read_layout  # noqa: E402

SCAN_PINS = {"SI", "SE"}
NAME = r"(\S+)"
NUMBER = r"(-?\d+(?:\.\d+)?)"
LINES = {
    "run": re.compile(rf"^run (SS) {NAME} {NAME}$"),
    "annotation": re.compile(r"^annotation (\d+) (\d+) (\d+)$"),
    "worst": re.compile(rf"^worst {NUMBER}$"),
    "path": re.compile(rf"^path (\d+) {NUMBER} {NAME} {NAME}$"),
    "net": re.compile(rf"^net {NAME} {NAME} {NAME} {NAME} (\d+)$"),
    "load": re.compile(rf"^load (pin|port) {NAME} {NAME} (data|clock) (untimed|{NUMBER})$"),
    "end": re.compile(r"^end path$"),
    "done": re.compile(r"^done$"),
}


class Fault(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def split_pin(name):
    inst, _, pin = name.rpartition("/")
    return inst, pin


# Timer's path file

def read_paths(path):
    try:
        text = Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise Fault(f"cannot read the timer's paths: {error}")
    result = {"paths": [], "worst": None, "run": None, "annotation": None}
    current = None
    net = None
    finished = False
    for number, line in enumerate(text.splitlines(), 1):
        where = f"{path}:{number}"
        kind = line.split(" ", 1)[0]
        match = LINES.get(kind if kind != "end" else "end", None)
        match = match.match(line) if match else None
        if match is None or finished:
            raise Fault(f"{where}: unparsed line: {line.strip() or '(empty)'}")
        if kind == "run":
            result["run"] = match.groups()
        elif kind == "annotation":
            result["annotation"] = tuple(int(value) for value in match.groups())
        elif kind == "worst":
            result["worst"] = float(match.group(1))
        elif kind == "path":
            if current is not None:
                raise Fault(f"{where}: path {match.group(1)} starts inside path {current['rank']}")
            current = {"rank": int(match.group(1)), "slack": float(match.group(2)), "end": match.group(3),
                       "start": match.group(4), "nets": []}
        elif kind == "net":
            if current is None or (net is not None and len(net["loads"]) != net["count"]):
                raise Fault(f"{where}: net line out of place: {line}")
            net = {"name": match.group(1), "driver": match.group(2), "master": match.group(3),
                   "on_path": match.group(4), "count": int(match.group(5)), "loads": []}
            current["nets"].append(net)
        elif kind == "load":
            if net is None or len(net["loads"]) == net["count"]:
                raise Fault(f"{where}: load line out of place: {line}")
            slack = None if match.group(5) == "untimed" else float(match.group(5))
            net["loads"].append({"kind": match.group(1), "name": match.group(2), "master": match.group(3),
                                 "clock": match.group(4) == "clock", "slack": slack})
        elif kind == "end":
            if current is None or (net is not None and len(net["loads"]) != net["count"]):
                raise Fault(f"{where}: path ends early: {line}")
            result["paths"].append(current)
            current = None
            net = None
        else:
            finished = True
    if not finished:
        raise Fault(f"{path}: cut short, no 'done' line")
    if result["run"] is None or result["annotation"] is None or result["worst"] is None:
        raise Fault(f"{path}: no run, annotation or worst line")
    if not result["paths"]:
        raise Fault(f"{path}: no path")
    return result


# Spare pool of the DEF

def free_buffers(layout, lef, pool):
    spares = sorted(name for name in layout.components if name.startswith("spare_"))
    if not spares:
        raise Fault("no spare cells in the DEF")
    for name in spares:
        if name not in pool.expected:
            raise Fault(f"{name}: not a cell of the spare pool, so it cannot be classified")
        if layout.components[name]["master"] != pool.expected[name][0]:
            raise Fault(f"{name}: master {layout.components[name]['master']}, "
                        f"the pool's is {pool.expected[name][0]}")

    # A spare is free while every input sits on a low tie net of its own
    # cluster and its output drives nothing.
    checker = Checker(layout, lef, pool)
    low = checker.tie_nets()
    free = {}
    for name in spares:
        master, cluster, role = pool.expected[name]
        if role != "gate" or name.split("_")[2] != "buf":
            continue
        inputs = checker.netlist.inputs(name)
        output = checker.netlist.output(name)
        out_net = checker.net(name, output)
        if all(checker.net(name, pin) in low[cluster] for pin in inputs) and \
                (out_net is None or len(layout.nets[out_net]) <= 1):
            free[name] = {"master": master, "place": centre(layout.components[name], lef),
                          "input": inputs[0], "output": output}
    return spares, free


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def cell_of(master):
    return master.split("_ASAP7")[0]


# Nets

def judge(paths, layout, lef, free, margin, bar):
    def_names = {plain(name): name for name in layout.nets}
    components = {plain(name): name for name in layout.components}
    nets = {}
    for path in paths["paths"]:
        for net in path["nets"]:
            if net["name"] in nets:
                nets[net["name"]]["paths"] += 1
                continue
            def_net = def_names.get(plain(net["name"]))
            if def_net is None:
                raise Fault(f"net {net['name']} of the netlist is not in the DEF")
            timer_loads = set()
            places = []
            for load in net["loads"]:
                if load["kind"] == "port":
                    pin = layout.pins.get(load["name"]) or layout.pins.get(plain(load["name"]))
                    if pin is None or pin["x"] is None:
                        raise Fault(f"port {load['name']} of net {net['name']} has no place in the DEF")
                    timer_loads.add(("PIN", load["name"]))
                    load["def"] = None
                    load["place"] = (pin["x"], pin["y"])
                else:
                    inst, pin = split_pin(load["name"])
                    def_inst = components.get(plain(inst))
                    if def_inst is None:
                        raise Fault(f"load {load['name']} of net {net['name']} is not in the DEF")
                    timer_loads.add((def_inst, pin))
                    load["def"] = (def_inst, pin)
                    load["place"] = centre(layout.components[def_inst], lef)
                places.append(load["place"])
            def_loads = set()
            for inst, pin in layout.nets[def_net]:
                if inst == "PIN":
                    if layout.pins.get(pin, {}).get("direction") == "OUTPUT":
                        def_loads.add(("PIN", pin))
                elif lef.master(layout.components[inst]["master"])["pins"].get(pin, ("INPUT",))[0] == "INPUT":
                    def_loads.add((inst, pin))
            if {(inst, plain(pin)) for inst, pin in def_loads} != {(inst, plain(pin)) for inst, pin in timer_loads}:
                raise Fault(f"net {net['name']}: the netlist's {len(timer_loads)} loads differ from the "
                            f"DEF's {len(def_loads)}, so the netlist and the DEF are not one layout")

            # Scan inputs stay, since their slack here is that of the functional
            # mode and says nothing of shift.
            movable = [load for load in net["loads"]
                       if load["kind"] == "pin" and not load["clock"] and load["name"] != net["on_path"]
                       and split_pin(load["name"])[1] not in SCAN_PINS
                       and load["slack"] is not None and load["slack"] >= margin]
            middle = (sum(x for x, _ in places) / len(places), sum(y for _, y in places) / len(places))
            spare, reach = None, None
            if free:
                spare = min(free, key=lambda name: (distance(free[name]["place"], middle), name))
                reach = distance(free[spare]["place"], middle)
            driver_inst = split_pin(net["driver"])[0]
            driver_place = None
            if net["master"] != "port" and plain(driver_inst) in components:
                driver_place = centre(layout.components[components[plain(driver_inst)]], lef)
            on_path = next((load for load in net["loads"] if load["name"] == net["on_path"]), None)
            if on_path is None:
                raise Fault(f"net {net['name']}: the path's load {net['on_path']} is not among its loads")
            if not movable:
                verdict = f"no load with {margin:g} ps"
            elif spare is None:
                verdict = "no free spare buffer"
            elif reach > bar:
                verdict = "spare beyond the bar"
            else:
                verdict = "candidate"
            nets[net["name"]] = {
                "net": net, "def": def_net, "rank": path["rank"], "path_slack": path["slack"], "paths": 1,
                "end": path["end"], "movable": movable, "centre": middle, "spare": spare, "reach": reach,
                "driver_place": driver_place, "on_path": on_path, "verdict": verdict,
            }
    return nets


# Wire estimate
# A changed net is routed again by the ECO stage, so its wire is estimated
# from the placed cell centres: a rectilinear spanning tree from the driver,
# with capacitance and resistance per um and a resistance per pin (the via
# stack down to the pin) fitted to the SPEF of the same layout.

def spanning_tree(points):
    """Prim's tree over Manhattan distance, rooted at points[0]; gives (parent, length) per point."""
    count = len(points)
    parent = [None] * count
    best = [float("inf")] * count
    best[0] = 0.0
    inside = [False] * count
    for _ in range(count):
        node = min((index for index in range(count) if not inside[index]), key=lambda index: best[index])
        inside[node] = True
        for other in range(count):
            if not inside[other]:
                length = distance(points[node], points[other])
                if length < best[other]:
                    best[other], parent[other] = length, node
    return [(parent[index], best[index]) for index in range(count)]


def spef_totals(path):
    """Total capacitance (fF) and summed resistance (ohm) of every net of a SPEF."""
    names = {}
    totals = {}
    units = {"C": None, "R": None}
    current = None
    section = None
    try:
        with open(path) as handle:
            for line in handle:
                if line.startswith("*D_NET"):
                    words = line.split()
                    if len(words) != 3 or units["C"] is None or units["R"] is None:
                        raise Fault(f"{path}: unparsed net header or no units before it: {line.strip()}")
                    current = [float(words[2]) * units["C"], 0.0]
                    totals[names.get(words[1], words[1])] = current
                    section = None
                elif current is None:
                    unit = re.match(r"^\*([CR])_UNIT\s+(\S+)\s+(\S+)", line)
                    if unit:
                        scale = {"PF": 1e3, "FF": 1.0, "OHM": 1.0, "KOHM": 1e3}.get(unit.group(3).upper())
                        if scale is None:
                            raise Fault(f"{path}: unknown unit {line.strip()}")
                        units[unit.group(1)] = float(unit.group(2)) * scale
                    elif re.match(r"^\*\d+\s", line):
                        key, name = line.split(None, 1)
                        names[key] = name.strip()
                elif line.startswith("*RES"):
                    section = "res"
                elif line.startswith("*END"):
                    current = None
                elif line.startswith("*"):
                    section = None
                elif section == "res" and line.strip():
                    words = line.split()
                    current[1] += float(words[3]) * units["R"]
    except (OSError, UnicodeDecodeError, IndexError, ValueError) as error:
        raise Fault(f"cannot read the SPEF {path}: {error}")
    return totals


def fit_wires(layout, lef, spef):
    totals = spef_totals(spef)
    rows = []
    for name, (cap, ohms) in totals.items():
        pins = layout.nets.get(name)
        if pins is None:
            pins = layout.nets.get(name.replace("\\", ""))
        if not pins or not 2 <= len(pins) <= 40 or plain(name).startswith("clknet"):
            continue
        places = []
        for inst, pin in pins:
            if inst == "PIN":
                place = layout.pins.get(pin)
                if place is None or place["x"] is None:
                    break
                places.append((place["x"], place["y"]))
            elif inst in layout.components:
                places.append(centre(layout.components[inst], lef))
            else:
                break
        else:
            length = sum(step for _, step in spanning_tree(places))
            if length > 0.0:
                rows.append((length, len(places), cap, ohms))
    if len(rows) < 100:
        raise Fault(f"only {len(rows)} nets of {spef} match the DEF, too few to fit the wire estimate")

    # Capacitance per um through the origin, resistance per um and per pin
    # by least squares.
    cap_um = sum(length * cap for length, _, cap, _ in rows) / sum(length * length for length, _, _, _ in rows)
    sll = sum(length * length for length, _, _, _ in rows)
    sln = sum(length * pins for length, pins, _, _ in rows)
    snn = sum(pins * pins for _, pins, _, _ in rows)
    slr = sum(length * ohms for length, _, _, ohms in rows)
    snr = sum(pins * ohms for _, pins, _, ohms in rows)
    determinant = sll * snn - sln * sln
    ohm_um = (slr * snn - snr * sln) / determinant
    ohm_pin = (sll * snr - sln * slr) / determinant
    if cap_um <= 0.0 or ohm_um <= 0.0 or ohm_pin < 0.0:
        raise Fault(f"wire fit over {len(rows)} nets of {spef} is not physical: {cap_um:.4f} fF/um, "
                    f"{ohm_um:.2f} ohm/um, {ohm_pin:.2f} ohm per pin")
    length_sum = sum(length for length, _, _, _ in rows)
    return {"cap_um": cap_um, "ohm_um": ohm_um, "ohm_pin": ohm_pin, "nets": len(rows),
            "cap_ratio": sum(cap for _, _, cap, _ in rows) / length_sum,
            "ohm_ratio": sum(ohms for _, _, _, ohms in rows) / length_sum}


def tree_lines(state, net, driver, pins, wires):
    """Tree of one net for the timer, from the driver's pin: each pin hangs behind its via
    resistance from a junction at its cell centre, and each wire splits its capacitance
    between the junctions at its ends."""
    tree = spanning_tree([place for _, place in pins])
    junction_cap = [0.0] * len(pins)
    for index, (parent, length) in enumerate(tree):
        if parent is not None:
            junction_cap[index] += wires["cap_um"] * length / 2
            junction_cap[parent] += wires["cap_um"] * length / 2
    lines = [f"tree {state} {net} {driver}", f"node 1 - 0 0 {pins[0][0]}",
             f"node 0 1 {wires['ohm_pin']:.4f} {junction_cap[0]:.5f} -"]
    for index, (parent, length) in enumerate(tree[1:], 1):
        lines.append(f"node {2 * index} {2 * parent} {wires['ohm_um'] * length:.4f} {junction_cap[index]:.5f} -")
        lines.append(f"node {2 * index + 1} {2 * index} {wires['ohm_pin']:.4f} 0 {pins[index][0]}")
    return lines


def estimate_job(ranked, layout, free, wires):
    lines = []
    for index, item in enumerate(ranked, 1):
        net = item["net"]
        item["new_net"] = new_net_name(layout, item["def"])
        if net["master"] == "port" or any(load["kind"] == "port" for load in net["loads"]):
            item["estimate"] = {"skipped": "a port on the net"}
            continue
        spare = free[item["spare"]]
        moved = {load["name"] for load in item["movable"]}
        lines.append(f"candidate {index} {net['name']}")
        lines.append(f"edit net {item['new_net']}")
        lines.append(f"edit disconnect {item['spare']} {spare['input']}")
        lines.append(f"edit connect {item['spare']} {spare['input']} {net['name']}")
        lines.append(f"edit connect {item['spare']} {spare['output']} {item['new_net']}")
        for load in sorted(item["movable"], key=lambda entry: entry["name"]):
            inst, pin = split_pin(load["name"])
            lines += [f"edit disconnect {inst} {pin}", f"edit connect {inst} {pin} {item['new_net']}"]
        lines.append(f"watch path {net['on_path']}")
        for load in net["loads"]:
            if load["name"] != net["on_path"]:
                lines.append(f"watch {'moved' if load['name'] in moved else 'stays'} {load['name']}")
        driver = (net["driver"], item["driver_place"])
        everyone = [(load["name"], load["place"]) for load in net["loads"]]
        staying = [(load["name"], load["place"]) for load in net["loads"] if load["name"] not in moved]
        spare_in = (f"{item['spare']}/{spare['input']}", spare["place"])
        spare_out = (f"{item['spare']}/{spare['output']}", spare["place"])
        lines += tree_lines("before", net["name"], net["driver"], [driver] + everyone, wires)
        lines += tree_lines("after", net["name"], net["driver"], [driver] + staying + [spare_in], wires)
        lines += tree_lines("after", item["new_net"], spare_out[0],
                            [spare_out] + [(load["name"], load["place"]) for load in item["movable"]], wires)
        lines.append("end candidate")
    return "\n".join(lines + ["done"]) + "\n"


ESTIMATE_LINES = {
    "run": re.compile(rf"^run (SS|FF) (setup|hold) {NAME} {NAME} {NAME}$"),
    "worst": re.compile(rf"^worst (untimed|{NUMBER})$"),
    "candidate": re.compile(rf"^candidate (\d+) {NAME}$"),
    "pin": re.compile(rf"^pin (path|moved|stays) {NAME} (untimed|{NUMBER}) (untimed|{NUMBER}) (untimed|{NUMBER})$"),
    "design": re.compile(rf"^design (untimed|{NUMBER}) (untimed|{NUMBER}) (untimed|{NUMBER})$"),
    "end": re.compile(r"^end candidate$"),
    "done": re.compile(r"^done$"),
}


def number_or_none(text):
    return None if text == "untimed" else float(text)


def read_estimates(path, corner, job_path, expected):
    try:
        text = Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise Fault(f"cannot read the estimate {path}: {error}")
    result = {}
    run = None
    current = None
    finished = False
    for number, line in enumerate(text.splitlines(), 1):
        where = f"{path}:{number}"
        kind = line.split(" ", 1)[0]
        pattern = ESTIMATE_LINES.get(kind)
        match = pattern.match(line) if pattern else None
        if match is None or finished:
            raise Fault(f"{where}: unparsed line: {line.strip() or '(empty)'}")
        if kind == "run":
            run = match.groups()
            try:
                same_job = Path(run[4]).read_text() == Path(job_path).read_text()
            except (OSError, UnicodeDecodeError):
                same_job = False
            if run[0] != corner or not same_job:
                raise Fault(f"{where}: estimate at {run[0]} of job {run[4]}, not at {corner} of this job "
                            f"({job_path})")
        elif kind == "worst":
            pass
        elif kind == "candidate":
            if current is not None or run is None:
                raise Fault(f"{where}: candidate line out of place")
            current = {"rank": int(match.group(1)), "net": match.group(2), "pins": [], "design": None}
        elif kind == "pin":
            if current is None:
                raise Fault(f"{where}: pin line out of place")
            current["pins"].append({"role": match.group(1), "name": match.group(2),
                                    "laid": number_or_none(match.group(3)),
                                    "before": number_or_none(match.group(5)),
                                    "after": number_or_none(match.group(7))})
        elif kind == "design":
            if current is None:
                raise Fault(f"{where}: design line out of place")
            current["design"] = {"laid": number_or_none(match.group(1)), "before": number_or_none(match.group(3)),
                                 "after": number_or_none(match.group(5))}
        elif kind == "end":
            if current is None or current["design"] is None or \
                    sum(pin["role"] == "path" for pin in current["pins"]) != 1:
                raise Fault(f"{where}: candidate ends without its path pin or design line")
            result[current["rank"]] = current
            current = None
        else:
            finished = True
    if not finished or current is not None:
        raise Fault(f"{path}: cut short, no 'done' line")
    if set(result) != set(expected):
        raise Fault(f"{path}: estimates for candidates {sorted(result)}, the job has {sorted(expected)}")
    for rank, item in result.items():
        if item["net"] != expected[rank]:
            raise Fault(f"{path}: candidate {rank} is net {item['net']}, the job's is {expected[rank]}")
    return result


def run_timer(args, corner, spef, job, out):
    log = Path(out).with_suffix(".log")
    env = dict(os.environ, NETLIST=args.netlist, SPEF=spef, CORNER=corner, ESTIMATE_JOB=str(job),
               ESTIMATE_OUT=str(out))
    Path(out).unlink(missing_ok=True)
    command = shlex.split(args.timer) + [str(ROOT / "scripts" / "eco_estimate.tcl")]
    try:
        result = subprocess.run(command, env=env, cwd=ROOT, capture_output=True, text=True)
    except OSError as error:
        raise Fault(f"cannot start the timer ({args.timer}): {error}")
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        failure = [line for line in (result.stdout + result.stderr).splitlines() if line.startswith("eco_estimate FAIL")]
        raise Fault(failure[0] if failure else f"the timer ended with exit {result.returncode} at {corner}, see {log}")


def worse(after, laid):
    """A slack that fails after the change and did not fail as badly before."""
    return after is not None and after < 0.0 and (laid is None or after < min(laid, 0.0) - 0.005)


def judge_estimate(item, setup, hold):
    path = next(pin for pin in setup["pins"] if pin["role"] == "path")
    if path["before"] is None or path["after"] is None:
        return {"verdict": "path untimed"}
    gain = path["after"] - path["before"]
    moved = [pin for pin in hold["pins"] if pin["role"] == "moved"]
    hold_after = [pin["after"] for pin in moved if pin["after"] is not None]
    failures = [f"setup {pin['name']}" for pin in setup["pins"] if worse(pin["after"], pin["laid"])]
    failures += [f"hold {pin['name']}" for pin in hold["pins"] if worse(pin["after"], pin["laid"])]
    if worse(setup["design"]["after"], setup["design"]["laid"]):
        failures.append("design setup")
    if worse(hold["design"]["after"], hold["design"]["laid"]):
        failures.append("design hold")
    if failures:
        verdict = "new failure: " + ", ".join(failures)
    elif gain > 0.0:
        verdict = "gains"
    else:
        verdict = "loses"
    loads = {pin["name"]: {"setup": pin["after"]} for pin in setup["pins"]}
    for pin in hold["pins"]:
        loads.setdefault(pin["name"], {}).update({"hold laid": pin["laid"], "hold": pin["after"]})
    return {"verdict": verdict, "gain": gain, "laid": path["laid"], "before": path["before"], "after": path["after"],
            "loads": loads,
            "hold": min(hold_after) if hold_after else None, "design_after": setup["design"]["after"],
            "hold_design_after": hold["design"]["after"]}


def new_net_name(layout, net):
    base = "eco_" + re.sub(r"[^A-Za-z0-9_]", "_", plain(net)).strip("_") + "_far"
    name, index = base, 1
    while name in layout.nets:
        index += 1
        name = f"{base}{index}"
    return name


def draft(best, layout, free, args, command):
    net = best["net"]
    spare = best["spare"]
    far = best["new_net"]
    moved = sorted(best["movable"], key=lambda load: load["def"])
    lines = [
        "# Draft metal-only change, generated by scripts/eco_candidates.py and not yet run",
        f"# through the ECO stage. Command: {command}",
        f"# Run {args.run}: netlist {args.netlist}, parasitics {args.spef}, layout {args.def_path}.",
        f"# Net {best['def']} ({cell_of(net['master'])} driver) is on setup path {best['rank']} at SS, "
        f"{best['path_slack']:+.1f} ps into {best['end']}.",
        f"# Its {len(moved)} loads with {args.margin:g} ps or more of setup slack at SS move behind "
        f"{spare} ({cell_of(free[spare]['master'])}, {vt_of(free[spare]['master'])}),",
        f"# {best['reach']:.1f} um from the centre of the net's loads.",
        f"# The timer's estimate with wires from the placed distances: path slack at SS "
        f"{best['estimate']['before']:+.1f} to {best['estimate']['after']:+.1f} ps ({best['estimate']['gain']:+.1f} ps).",
        f"net {far}",
        f"disconnect {spare} {free[spare]['input']}",
        f"connect {spare} {free[spare]['input']} {best['def']}",
        f"connect {spare} {free[spare]['output']} {far}",
    ]
    for load in moved:
        inst, pin = load["def"]
        lines += [f"disconnect {inst} {pin}", f"connect {inst} {pin} {far}"]
    return "\n".join(lines) + "\n"


def slack_text(value):
    return "untimed" if value is None else f"{value:+.1f}"


# Report

def report(args, paths, nets, ranked, spares, free, bar, wires):
    drivers, unannotated, partial = paths["annotation"]
    lines = ["Candidate nets of a metal-only setup fix", "=========================================", "",
             f"Run {args.run}. Netlist ``{args.netlist}``, parasitics ``{args.spef}`` (SS),",
             f"layout ``{args.def_path}``.", "",
             f"The timer took the {len(paths['paths'])} worst setup endpoints at SS (worst slack "
             f"{paths['worst']:+.1f} ps) and walked one path into each.",
             f"The SPEF annotated {drivers - unannotated:,} of {drivers:,} driver pins.",
             f"A load can move behind a buffer when it is a data pin of a cell (not a scan input), off the path, with",
             f"{args.margin:g} ps or more of setup slack at SS. The spare is the nearest free buffer",
             f"of the pool to the centre of the net's loads (Manhattan, cell centres), and the bar is",
             f"{bar:g} um. The layout holds {len(spares)} spares, {len(free)} of them free buffers.", ""]

    rows = []
    for index, item in enumerate(ranked, 1):
        net = item["net"]
        estimate = item["estimate"]
        if "gain" in estimate:
            figures = [f"{estimate['before']:+.1f}", f"{estimate['after']:+.1f}", f"{estimate['gain']:+.1f}",
                       slack_text(estimate["hold"])]
        else:
            figures = ["-", "-", "-", "-"]
        rows.append([index, item["def"], cell_of(net["master"]), net["count"], net["on_path"],
                     f"{item['path_slack']:+.1f}", len(item["movable"]), item["spare"], f"{item['reach']:.1f}"]
                    + figures + [estimate.get("verdict", estimate.get("skipped", "-"))])
    lines += ["Candidates", "----------", ""]
    if rows:
        lines += [f"The estimate makes each change in the timer with the wires below and gives the setup slack at SS",
                  f"through the load on the path with the net estimated as laid (before) and as changed (after),",
                  f"and the worst hold slack at FF of the moved loads after the change. A candidate is proposed",
                  f"only when it gains and leaves no new setup or hold failure.", ""]
        lines += table(["rank", "net", "driver", "loads", "load on the path", "path slack (ps)", "can move",
                        "spare", "distance (um)", "before (ps)", "after (ps)", "gain (ps)", "moved hold FF (ps)",
                        "estimate"], rows, left=5)
    else:
        lines += [f"No net on these paths has a load with {args.margin:g} ps of slack and a free spare",
                  f"buffer within {bar:g} um."]
    lines.append("")

    if wires:
        errors = [item["estimate"]["before"] - item["estimate"]["laid"] for item in ranked
                  if "gain" in item["estimate"] and item["estimate"]["laid"] is not None]
        lines += ["Wire estimate", "-------------", "",
                  f"A changed net is estimated as a rectilinear spanning tree over the cell centres from its driver,",
                  f"with {wires['cap_um']:.4f} fF and {wires['ohm_um']:.2f} ohm per um of tree and {wires['ohm_pin']:.1f} ohm "
                  f"at every pin.",
                  f"These are fitted to the parasitics ``{args.spef}`` over {wires['nets']:,} signal nets of 2 to 40 pins",
                  f"(total capacitance against tree length through the origin, summed resistance against tree",
                  f"length and pin count). The plain ratios are {wires['cap_ratio']:.4f} fF/um and "
                  f"{wires['ohm_ratio']:.2f} ohm/um.",
                  f"The timer reduces each tree to a pi model and Elmore delays with the pin capacitances of its corner."]
        if errors:
            lines.append(f"On the candidates' nets as laid, the estimate moved the path slack by {min(errors):+.2f} to "
                         f"{max(errors):+.2f} ps against the SPEF (before against as laid).")
        lines.append("")

    lines += ["Nets on the paths", "-----------------", "",
              "Every net with more than one load on the walked paths, by the first (worst) path",
              "that passes it.", ""]
    rows = []
    for item in sorted(nets.values(), key=lambda entry: (entry["rank"], entry["def"])):
        net = item["net"]
        rows.append([item["rank"], f"{item['path_slack']:+.1f}", item["def"], net["master"], net["count"],
                     net["on_path"], len(item["movable"]), item["spare"] or "-",
                     "-" if item["reach"] is None else f"{item['reach']:.1f}",
                     "yes" if item["reach"] is not None and item["reach"] <= bar else "no", item["verdict"]])
    lines += table(["path", "slack", "net", "driver", "loads", "load on the path", "can move", "spare",
                    "um", "within bar", "verdict"], rows, left=6)
    lines.append("")

    for index, item in enumerate(ranked, 1):
        net = item["net"]
        title = f"{index}. ``{item['def']}``"
        lines += [title, "-" * len(title), ""]
        text = (f"Driven by ``{net['driver']}`` ({net['master']}), on path {item['rank']} into "
                f"``{item['end']}`` at {item['path_slack']:+.1f} ps")
        if item["paths"] > 1:
            text += f" and on {item['paths'] - 1} more of the walked paths"
        lines += [text + ".",
                  f"The loads' centre is at ({item['centre'][0]:.1f}, {item['centre'][1]:.1f}) um and "
                  f"``{item['spare']}`` at ({free[item['spare']]['place'][0]:.1f}, "
                  f"{free[item['spare']]['place'][1]:.1f}) um."]
        if item["driver_place"]:
            lines.append(f"The spare is {distance(free[item['spare']]['place'], item['driver_place']):.1f} um "
                         f"from the driver.")
        lines.append("")
        rows = []
        moving = {load["name"] for load in item["movable"]}
        for load in sorted(net["loads"], key=lambda entry: (entry["slack"] is None, entry["slack"] or 0)):
            role = "path" if load["name"] == net["on_path"] else ("moves" if load["name"] in moving else "stays")
            estimate = item["estimate"].get("loads", {}).get(load["name"], {})
            rows.append([load["name"], cell_of(load["master"]), f"{load['place'][0]:.1f}, {load['place'][1]:.1f}",
                         slack_text(load["slack"]), slack_text(estimate.get("setup")),
                         slack_text(estimate.get("hold laid")), slack_text(estimate.get("hold")), role])
        lines += table(["load", "master", "place (um)", "setup SS (ps)", "after (ps)", "hold FF (ps)", "after (ps)",
                        "role"], rows, left=2) + [""]
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--paths", required=True, help="the timer's path file (scripts/eco_candidates.tcl)")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF")
    parser.add_argument("--netlist", required=True, help="final netlist the timer read")
    parser.add_argument("--spef", required=True, help="SS parasitics the timer read")
    parser.add_argument("--ff-spef", required=True, help="FF parasitics of the same sign-off run, for hold")
    parser.add_argument("--timer", help="timer command without its script, for the estimate")
    parser.add_argument("--estimates", nargs=2, metavar=("SS", "FF"),
                        help="estimates the timer wrote before for the same job, in place of a timer run")
    parser.add_argument("--work", help="folder for the estimate's job, results and logs (beside --out by default)")
    parser.add_argument("--margin", type=float, default=150.0, help="setup slack a moved load keeps at least (ps)")
    parser.add_argument("--max-distance", type=float, default=34.0, help="reach bar of the spare pool (um)")
    parser.add_argument("--run", default="-", help="name of the run that made the layout")
    parser.add_argument("--command", help="command to name in the draft change file")
    parser.add_argument("--config", default=str(ROOT / "flow" / "config.mk"))
    parser.add_argument("--out", help="report (reStructuredText)")
    parser.add_argument("--change", help="draft change file of the best candidate")
    args = parser.parse_args()
    command = args.command or shlex.join([Path(sys.argv[0]).name] + sys.argv[1:])
    if not args.timer and not args.estimates:
        parser.error("give --timer, or --estimates from an earlier run")
    work = Path(args.work or (Path(args.out).parent if args.out else Path.cwd()))

    stale = [Path(path) for path in (args.out, args.change) if path]
    for path in stale:
        path.unlink(missing_ok=True)

    try:
        for label, path in (("DEF", args.def_path), ("netlist", args.netlist), ("SPEF", args.spef),
                            ("FF SPEF", args.ff_spef), ("path file", args.paths)):
            if not Path(path).is_file():
                raise Fault(f"no {label} {path}")
        paths = read_paths(args.paths)
        if plain(paths["run"][1]) != plain(args.netlist) or plain(paths["run"][2]) != plain(args.spef):
            raise Fault(f"{args.paths} was timed from {paths['run'][1]} and {paths['run'][2]}, "
                        f"not from {args.netlist} and {args.spef}")
        drivers, unannotated, partial = paths["annotation"]
        settings = flow_settings(args.config)
        pool = Pool(settings)
        layout, lef = read_layout(args.def_path, settings)
        spares, free = free_buffers(layout, lef, pool)
        nets = judge(paths, layout, lef, free, args.margin, args.max_distance)
    except (Fault, LayoutError, ReadError, KeyError) as error:
        print(f"eco_candidates FAIL: {error}")
        return 1

    if not nets:
        print(f"eco_candidates FAIL: no net with more than one load on the {len(paths['paths'])} paths")
        return 1
    ranked = sorted((item for item in nets.values() if item["verdict"] == "candidate"),
                    key=lambda item: (item["path_slack"], -len(item["movable"]), item["reach"], item["def"]))

    # Estimate
    wires = None
    if ranked:
        try:
            wires = fit_wires(layout, lef, args.spef)
            job = work / "eco_candidates.job"
            work.mkdir(parents=True, exist_ok=True)
            job.write_text(estimate_job(ranked, layout, free, wires))
            expected = {index: item["net"]["name"] for index, item in enumerate(ranked, 1)
                        if "skipped" not in item.get("estimate", {})}
            if args.estimates:
                results = args.estimates
            else:
                results = [work / "eco_estimate_SS.txt", work / "eco_estimate_FF.txt"]
                for corner, spef, out in (("SS", args.spef, results[0]), ("FF", args.ff_spef, results[1])):
                    run_timer(args, corner, spef, job, out)
            setup = read_estimates(results[0], "SS", job, expected)
            hold = read_estimates(results[1], "FF", job, expected)
        except (Fault, OSError) as error:
            print(f"eco_candidates FAIL: {error}")
            return 1
        for index, item in enumerate(ranked, 1):
            if index in expected:
                item["estimate"] = judge_estimate(item, setup[index], hold[index])
    gaining = [item for item in ranked if item["estimate"].get("verdict") == "gains"]
    proposed = min(gaining, key=lambda item: (item["path_slack"], -item["estimate"]["gain"], ranked.index(item)),
                   default=None)
    lines = report(args, paths, nets, ranked, spares, free, args.max_distance, wires)

    if proposed:
        text = draft(proposed, layout, free, args, command)
        lines += ["Draft change", "------------", "",
                  f"For candidate {ranked.index(proposed) + 1}, the one on the worst path with the largest estimated "
                  f"gain{f', written to ``{args.change}``' if args.change else ''}::", ""]
        lines += ["    " + line for line in text.splitlines()] + [""]
        verdict = (f"eco_candidates PASS: {len(gaining)} of {len(ranked)} candidates predicted to gain "
                   f"({len(nets)} nets on {len(paths['paths'])} paths), proposed candidate "
                   f"{ranked.index(proposed) + 1}, {proposed['def']} ({proposed['estimate']['gain']:+.1f} ps on its path)")
    elif ranked:
        text = (f"# No change is proposed: none of the {len(ranked)} candidates of {args.def_path}\n"
                f"# is predicted to gain setup slack at SS on its path without a new setup or hold failure\n"
                f"# (scripts/eco_candidates.py, command: {command}).\n")
        lines += ["Draft change", "------------", "", "No candidate is predicted to gain, so the draft holds no edit.", ""]
        verdict = (f"eco_candidates FAIL: none of {len(ranked)} candidates is predicted to gain "
                   f"({len(nets)} nets on {len(paths['paths'])} paths)")
    else:
        verdict = (f"eco_candidates FAIL: no candidate among {len(nets)} nets on {len(paths['paths'])} paths "
                   f"(margin {args.margin:g} ps, bar {args.max_distance:g} um)")
    lines += [verdict]
    report_text = "\n".join(lines) + "\n"

    candidates_end = report_text.index("Nets on the paths")
    sys.stdout.write(report_text[:candidates_end] + verdict + "\n")
    try:
        if args.out:
            Path(args.out).parent.mkdir(parents=True, exist_ok=True)
            Path(args.out).write_text(report_text)
        if args.change and ranked:
            Path(args.change).parent.mkdir(parents=True, exist_ok=True)
            Path(args.change).write_text(text)
    except OSError as error:
        print(f"eco_candidates FAIL: cannot write: {error}")
        return 1
    return 0 if proposed else 1


if __name__ == "__main__":
    sys.exit(main())
