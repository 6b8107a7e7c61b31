#!/usr/bin/env python3
"""Nets on the worst setup paths at SS whose slack-rich loads can move behind a free spare buffer."""

import argparse
import re
import shlex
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
    far = new_net_name(layout, best["def"])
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

def report(args, paths, nets, ranked, spares, free, bar):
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
        rows.append([index, item["def"], cell_of(net["master"]), vt_of(net["master"]), net["count"],
                     net["on_path"], f"{item['path_slack']:+.1f}", len(item["movable"]), item["spare"],
                     f"{item['reach']:.1f}"])
    lines += ["Candidates", "----------", ""]
    if rows:
        lines += table(["rank", "net", "driver", "Vt", "loads", "load on the path", "path slack (ps)",
                        "can move", "spare", "distance (um)"], rows, left=6)
    else:
        lines += [f"No net on these paths has a load with {args.margin:g} ps of slack and a free spare",
                  f"buffer within {bar:g} um."]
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
            rows.append([load["name"], cell_of(load["master"]), f"{load['place'][0]:.1f}, {load['place'][1]:.1f}",
                         slack_text(load["slack"]), role])
        lines += table(["load", "master", "place (um)", "setup SS (ps)", "role"], rows, left=2) + [""]
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--paths", required=True, help="the timer's path file (scripts/eco_candidates.tcl)")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF")
    parser.add_argument("--netlist", required=True, help="final netlist the timer read")
    parser.add_argument("--spef", required=True, help="SS parasitics the timer read")
    parser.add_argument("--margin", type=float, default=150.0, help="setup slack a moved load keeps at least (ps)")
    parser.add_argument("--max-distance", type=float, default=34.0, help="reach bar of the spare pool (um)")
    parser.add_argument("--run", default="-", help="name of the run that made the layout")
    parser.add_argument("--command", help="command to name in the draft change file")
    parser.add_argument("--config", default=str(ROOT / "flow" / "config.mk"))
    parser.add_argument("--out", help="report (reStructuredText)")
    parser.add_argument("--change", help="draft change file of the best candidate")
    args = parser.parse_args()
    command = args.command or shlex.join([Path(sys.argv[0]).name] + sys.argv[1:])

    stale = [Path(path) for path in (args.out, args.change) if path]
    for path in stale:
        path.unlink(missing_ok=True)

    try:
        for label, path in (("DEF", args.def_path), ("netlist", args.netlist), ("SPEF", args.spef),
                            ("path file", args.paths)):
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
    lines = report(args, paths, nets, ranked, spares, free, args.max_distance)

    if ranked:
        text = draft(ranked[0], layout, free, args, command)
        lines += ["Draft change", "------------", "",
                  f"For the first candidate{f', written to ``{args.change}``' if args.change else ''}::", ""]
        lines += ["    " + line for line in text.splitlines()] + [""]
        verdict = (f"eco_candidates PASS: {len(ranked)} candidate{'s' if len(ranked) > 1 else ''} of "
                   f"{len(nets)} nets on {len(paths['paths'])} paths, first {ranked[0]['def']}")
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
    return 0 if ranked else 1


if __name__ == "__main__":
    sys.exit(main())
