#!/usr/bin/env python3
"""Cells that leakage recovery left at LVT and SLVT, by group and path class, with what holds each one."""

import argparse
import collections
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
from path_classes import classify  # noqa: E402
from power_groups import Design, Fault, assign, cone_units, read_def, read_liberty  # noqa: E402

PLATFORM_DIR = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP|TAPCELL)")
SLOWER = {"SL": "L", "L": "R"}
POWER_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

# Layout buffers by name prefix (as power_groups.py names them)
HOLD_BUFFERS = ("hold",)
REPAIR_BUFFERS = ("rebuffer", "remap", "load_slew", "split")
PORT_BUFFERS = ("input", "output", "scan_en_buffer_", "scan_in_buffer_", "scan_out_buffer_")

# The stage's rules, in its own order: clock gates, dont_touch cells (spares
# and scan input buffers, flow/setup.tcl), the rasterizer link, clock-net
# drivers. Every other cell left fast had its swap taken back, and the retry
# attempt of RECOVER_RETRY tells what takes it back a second time.
HELD = [
    "rule: clock gate",
    "rule: dont_touch",
    "rule: rasterizer link",
    "rule: clock-net driver",
    "no slower footprint",
    "setup at SS",
    "setup at SS, never over the floor",
    "hold at FF",
    "whole batch taken back",
    "swap order and stopping rule",
    "taken back, no retry to tell",
]
OUTCOMES = {
    "kept": "swap order and stopping rule",
    "max": "setup at SS",
    "untried": "setup at SS, never over the floor",
    "min": "hold at FF",
    "no": "whole batch taken back",
}

# One timer session a corner and mode, on a layout netlist and its extraction
TIMING_SCRIPT = """set lib_dir {lib_dir}
foreach vt {{RVT LVT SLVT}} {{
  foreach group {{SEQ INVBUF SIMPLE AO OA}} {{
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${{group}}_${{vt}}_{corner}_nldm_2*.lib*]] 0]
  }}
}}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_verilog {netlist}
link_design tsu
read_spef {spef}
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
source {root}/scripts/layout_timing.tcl
time_gated_registers
read_sdc {sdc}
set_propagated_clock [all_clocks]

proc worst {{pins side}} {{
  set found ""
  foreach pin $pins {{
    set slack [get_property $pin slack_$side]
    if {{[string is double -strict $slack] && abs($slack) < 1e20 && ($found eq "" || $slack < $found)}} {{
      set found $slack
    }}
  }}
  return [expr {{$found eq "" ? "none" : [format %.2f $found]}}]
}}

# Worst setup path through each cell, taken from every endpoint's worst
# path. A query through each cell's pins took about half a second a cell.
set through [dict create]
if {{{paths}}} {{
  foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {{
    set slack [get_property $path slack]
    set ends [list [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
    foreach point [get_property $path points] {{
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {{$cell eq ""}} continue
      set name [get_full_name $cell]
      if {{![dict exists $through $name] || $slack < [lindex [dict get $through $name] 0]}} {{
        dict set through $name [list $slack {{*}}$ends]
      }}
    }}
  }}
}}

set out [open {out} w]
puts $out [format "worst max %.2f" [worst_slack -max]]
puts $out [format "worst min %.2f" [worst_slack -min]]
set names [open {names}]
foreach name [split [read $names] \\n] {{
  if {{$name eq ""}} continue
  set cell [get_cells -quiet $name]
  if {{[llength $cell] != 1}} {{
    puts $out "missing $name"
    continue
  }}
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  set inputs [get_pins -of_objects $cell -filter "direction == input && is_clock == 0"]
  set line [list cell $name [worst $outputs max] [worst $inputs max] [worst $outputs min] [worst $inputs min]]
  set full [get_full_name $cell]
  if {{[dict exists $through $full]}} {{
    lappend line {{*}}[lrange [dict get $through $full] 1 2]
  }}
  puts $out [join $line \\t]
}}
close $names
puts $out "end"
close $out
"""

# Leakage of every instance at TT, as scripts/leakage.py measures the whole
LEAKAGE_SCRIPT = """source {root}/scripts/leakage.tcl
set cells [get_cells *]
puts "instances [llength $cells]"
report_power -instances $cells -digits 9
puts "end of instances"
"""
INSTANCE_ROW = re.compile(r"^\s*([-+.0-9eE]+)\s+([-+.0-9eE]+)\s+([-+.0-9eE]+)\s+([-+.0-9eE]+)\s+(\S+)\s*$")


def plain(name):
    return name.replace("\\", "")


def flavour(master):
    match = FLAVOUR.search(master)
    return match.group(1) if match else None


def fail(message):
    print(f"leakage_trace FAIL: {message}")
    sys.exit(1)


def read_tsv(path, header):
    try:
        handle = open(path)
    except OSError as error:
        raise Fault(str(error))
    rows = {}
    with handle:
        first = handle.readline().rstrip("\n").split("\t")
        if first != header:
            raise Fault(f"{path}: header {first}, expected {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise Fault(f"{path}:{number}: {len(fields)} fields, expected {len(header)}")
            rows[plain(fields[0])] = fields
    if not rows:
        raise Fault(f"{path}: no rows")
    return rows


def read_leakage(path):
    rows = read_tsv(path, POWER_HEADER)
    try:
        return {name: float(fields[4]) for name, fields in rows.items()}
    except ValueError as error:
        raise Fault(f"{path}: {error}")


def read_recovery(path):
    """Margins and link cells of a recovery report, and from a run with the retry attempt each
    retried cell's outcome and what took it back in the first attempt, by target flavour."""
    margins, link, retry = {}, set(), {}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Fault(str(error))
    for number, line in enumerate(lines, 1):
        key, tab, value = line.partition("\t")
        if key.startswith("margin "):
            margins[key.split()[1]] = float(value)
        elif key.startswith("link cell "):
            link.add(plain(key[len("link cell "):]))
        elif key.startswith("retry cell "):
            fields = value.split()
            if len(fields) != 3 or fields[0] not in ("L", "R") or fields[1] not in OUTCOMES \
                    or fields[2] not in OUTCOMES:
                raise Fault(f"{path}:{number}: unread retry line {line!r}")
            retry[(plain(key[len("retry cell "):]), fields[0])] = (fields[1], fields[2])
    if set(margins) != {"setup", "hold"}:
        raise Fault(f"{path}: no setup and hold margin lines, so it is no recovery report")
    if not link:
        raise Fault(f"{path}: no link cell lines")
    return margins, link, retry


def read_twins(paths):
    """Masters that have a slower flavour of the same footprint, as the stage judges it: the
    same size, pins and pin shapes, and the same obstructions on the routing layers."""
    tech = Path(paths[0]).read_text()
    routing = set(re.findall(r"^LAYER (\S+)\s*\n\s*TYPE ROUTING", tech, re.M))
    if not routing:
        raise Fault(f"{paths[0]}: no routing layer")
    keys = {}
    for path in paths[1:]:
        text = Path(path).read_text()
        for master, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1", text, re.M | re.S):
            key, layer, in_obs = [], None, False
            for line in body.splitlines():
                words = line.split()
                if not words or words[0] in ("FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE"):
                    continue
                if words[0] == "OBS":
                    in_obs = True
                elif words[0] == "LAYER":
                    layer = words[1]
                if in_obs and words[0] != "OBS" and layer not in routing:
                    continue
                key.append(" ".join(words))
            keys[master] = tuple(key)
    if not keys:
        raise Fault("no MACRO in the cell LEFs")
    twins = {}
    for master, key in keys.items():
        tag = flavour(master)
        if tag in SLOWER:
            other = FLAVOUR.sub(f"_ASAP7_75t_{SLOWER[tag]}", master)
            twins[master] = other in keys and keys[other] == key
    return twins


def read_timing(path):
    """Slack of each cell from the four timer sessions: setup at SS through its outputs (the
    stage's measure) and inputs, hold at FF, and the endpoints of its worst setup path."""
    cells = collections.defaultdict(dict)
    worst = {}
    for run in ("SS_func", "SS_shift", "FF_func", "FF_shift"):
        file = Path(path) / f"{run}.cells"
        try:
            lines = file.read_text().splitlines()
        except OSError as error:
            raise Fault(str(error))
        if not lines or lines[-1] != "end":
            raise Fault(f"{file}: cut short (no end line)")
        for number, line in enumerate(lines[:-1], 1):
            fields = line.split("\t") if line.startswith("cell\t") else line.split()
            if fields[:2] in (["worst", "max"], ["worst", "min"]) and len(fields) == 3:
                worst[(run, fields[1])] = float(fields[2])
            elif fields[0] == "missing":
                raise Fault(f"{file}:{number}: the timer has no cell {fields[1]}")
            elif fields[0] == "cell" and len(fields) in (6, 8):
                values = [None if value == "none" else float(value) for value in fields[2:6]]
                entry = cells[plain(fields[1])]
                entry[run] = values
                if len(fields) == 8:
                    entry["path"] = (plain(fields[6]), plain(fields[7]))
            else:
                raise Fault(f"{file}:{number}: unread line {line[:100]!r}")
    return cells, worst


def minimum(*values):
    present = [value for value in values if value is not None]
    return min(present) if present else None


def group_of(inst, master, groups, units, link, port_gates):
    if inst in link:
        return "rasterizer link"
    if inst.startswith("spare_"):
        return "spares"
    if inst in port_gates:
        return "SRAM port gates and branch buffer"
    group = groups.get(inst, "")
    if group.startswith("clock"):
        return "clock tree and clock gates"
    if group == "registers":
        return "registers"
    if inst.startswith(HOLD_BUFFERS):
        return "hold buffers"
    if inst.startswith(REPAIR_BUFFERS):
        return "timing repair buffers"
    if inst.startswith(PORT_BUFFERS):
        return "port and scan buffers"
    if group == "logic from synthesis":
        return f"synthesized logic, {units.get(inst, '(unloaded)')}"
    if group == "tie cells":
        return "tie cells"
    raise Fault(f"instance {inst} ({master}) fits no group")


def sram_port_gates(design):
    """The clock gates that drive an SRAM clock pin, and the buffer that feeds them."""
    found = set()
    for net, (inst, _) in design.drivers.items():
        if inst == "PIN" or design.kind(inst) != "gate":
            continue
        if any(design.kind(load) == "macro" for load, _ in design.loads[net]):
            found.add(inst)
    for gate in list(found):
        for pin, net in design.inputs[gate]:
            driver = design.drivers.get(net)
            if driver and driver[0] != "PIN" and design.kind(driver[0]) == "logic" and net in design.clock_nets:
                if all(design.kind(load) == "gate" for load, _ in design.loads[net]):
                    found.add(driver[0])
    return found


def held_by(inst, master, twins, link, design, retry):
    if master.startswith("ICG"):
        return "rule: clock gate", ""
    if inst.startswith(("spare_", "scan_in_buffer_")):
        return "rule: dont_touch", ""
    if inst in link:
        return "rule: rasterizer link", ""
    if any(net in design.clock_nets for net in design.outputs.get(inst, [])):
        return "rule: clock-net driver", ""
    if not twins.get(master, False):
        return "no slower footprint", ""
    if retry is None:
        return "taken back, no retry to tell", ""
    key = (inst, SLOWER[flavour(master)])
    if key not in retry:
        raise Fault(f"the retry report has no outcome of {inst} towards {key[1]}")
    outcome, first = retry[key]
    return OUTCOMES[outcome], OUTCOMES[first]


def rows_table(rows, header):
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    out = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    out += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    out.append(rule)
    return "\n".join(out)


def uw(value):
    return f"{value * 1e6:.3f}"


def tables(args):
    components_before, _, _, _ = read_def(args.before)
    components, ports, nets, _ = read_def(args.after)
    if set(components_before) != set(components):
        raise Fault("the two DEFs hold different instances, so they are not one stage's input and output")
    margins, link, _ = read_recovery(args.report)
    retry = None
    if args.retry_report:
        _, _, retry = read_recovery(args.retry_report)
        if not retry:
            raise Fault(f"{args.retry_report}: no retry cell lines")
    missing_link = sorted(link - set(components))
    if missing_link:
        raise Fault(f"link cell {missing_link[0]} is not in {args.after}")
    liberty = sorted(str(path) for path in Path(PLATFORM_DIR, "lib", "NLDM").glob("asap7sc7p5t_*_TT_nldm_2*.lib*")
                     if "SRAM" not in path.name)
    cells = read_liberty(liberty + [str(Path(PLATFORM_DIR, "lib", "NLDM", "fakeregfile_128x64.lib"))])
    for inst, master in components.items():
        if master not in cells and not PHYSICAL_ONLY.match(master):
            raise Fault(f"instance {inst}: no Liberty cell {master}")
    design = Design(components, ports, nets, cells)
    traced = {port: design.trace_clock(port) for port in ("clk", "ring_clk")}
    power = {inst: (master, 0.0, 0.0, 0.0, 0.0) for inst, master in components.items()}
    groups = assign(power, design, traced)
    units = cone_units(design, groups)
    port_gates = sram_port_gates(design)
    twins = read_twins([args.tech_lef] + args.cell_lef)
    leakage = read_leakage(args.leakage)
    signoff = read_leakage(args.signoff_power) if args.signoff_power else None
    timing, worst = read_timing(args.timing)

    fast = {inst: master for inst, master in components.items()
            if flavour(master) in ("L", "SL") and not PHYSICAL_ONLY.match(master)}
    for inst in fast:
        if inst not in leakage:
            raise Fault(f"{args.leakage}: no leakage of {inst}")
        if inst not in timing or set(timing[inst]) < {"SS_func", "SS_shift", "FF_func", "FF_shift"}:
            raise Fault(f"{args.timing}: no slack of {inst} in every session")

    records = []
    for inst, master in sorted(fast.items()):
        entry = timing[inst]
        group = group_of(inst, master, groups, units, link, port_gates)
        held, first = held_by(inst, master, twins, link, design, retry)
        end, start = entry.get("path", ("", ""))
        path_class = classify(end, start) if end else "no setup path"
        records.append({
            "inst": inst, "master": master, "flavour": flavour(master),
            "before": flavour(components_before[inst]), "group": group, "held": held, "first": first,
            "class": path_class,
            "leakage": leakage[inst], "signoff": signoff.get(inst, 0.0) if signoff else None,
            "setup": minimum(entry["SS_func"][0], entry["SS_shift"][0]),
            "hold": minimum(*(entry[run][index] for run in ("FF_func", "FF_shift") for index in (2, 3))),
        })

    label = args.label
    lines = [f"Cells left at LVT and SLVT after recovery, {label}", ""]
    total_std = sum(value for inst, value in leakage.items()
                    if not components.get(inst, "fakeregfile").startswith("fakeregfile"))
    lines.append(f"{len(records)} cells, {uw(sum(r['leakage'] for r in records))} uW of the standard cells' "
                 f"{uw(total_std)} uW at TT (timer, no activity). Margins: setup {margins['setup']:g} ps at SS, "
                 f"hold {margins['hold']:g} ps at FF. Worst on this timing: setup SS func "
                 f"{worst[('SS_func', 'max')]:.2f}, shift {worst[('SS_shift', 'max')]:.2f}, hold FF func "
                 f"{worst[('FF_func', 'min')]:.2f}, shift {worst[('FF_shift', 'min')]:.2f} ps.")
    lines.append("")

    def summary(key, title):
        buckets = collections.defaultdict(list)
        for record in records:
            buckets[record[key]].append(record)
        used = [name for name in HELD if any(r["held"] == name for r in records)]
        rows = []
        for name, items in sorted(buckets.items(), key=lambda item: -sum(r["leakage"] for r in item[1])):
            lvt = [r for r in items if r["flavour"] == "L"]
            slvt = [r for r in items if r["flavour"] == "SL"]
            row = [name, len(lvt), len(slvt), uw(sum(r["leakage"] for r in lvt)), uw(sum(r["leakage"] for r in slvt))]
            if signoff is not None:
                row.append(uw(sum(r["signoff"] for r in items)))
            row += [sum(1 for r in items if r["held"] == held) or "" for held in used]
            rows.append(row)
        every = records
        row = ["all", sum(1 for r in every if r["flavour"] == "L"), sum(1 for r in every if r["flavour"] == "SL"),
               uw(sum(r["leakage"] for r in every if r["flavour"] == "L")),
               uw(sum(r["leakage"] for r in every if r["flavour"] == "SL"))]
        if signoff is not None:
            row.append(uw(sum(r["signoff"] for r in every)))
        row += [sum(1 for r in every if r["held"] == held) for held in used]
        rows.append(row)
        header = [title, "LVT", "SLVT", "LVT uW", "SLVT uW"] + (["sign-off uW"] if signoff is not None else [])
        header += [f"({index + 1})" for index in range(len(used))]
        legend = [f"({index + 1}) {name}" for index, name in enumerate(used)]
        return [rows_table(rows, header), ""] + legend + [""]

    lines += ["By group", "--------", ""] + summary("group", "group")
    lines += ["By path class", "-------------", "",
              "Class of the cell's worst setup path at SS in the func mode (scripts/path_classes.py).", ""]
    lines += summary("class", "path class")

    # the SLVT cells by what they were before, and their setup slack
    bins = [(None, 0), (0, 10), (10, 20), (20, 50), (50, 100), (100, None)]
    rows = []
    for low, high in bins:
        pick = [r for r in records if r["setup"] is not None and (low is None or r["setup"] >= low)
                and (high is None or r["setup"] < high)]
        name = f"{'' if low is None else low} to {'' if high is None else high} ps".replace(" to  ps", "").strip()
        rows.append([name if low is not None else f"under {high} ps" if high is not None else "all",
                     sum(1 for r in pick if r["flavour"] == "L"), sum(1 for r in pick if r["flavour"] == "SL"),
                     uw(sum(r["leakage"] for r in pick))])
    rows[-1][0] = "100 ps and more"
    nopath = [r for r in records if r["setup"] is None]
    rows.append(["no setup path", sum(1 for r in nopath if r["flavour"] == "L"),
                 sum(1 for r in nopath if r["flavour"] == "SL"), uw(sum(r["leakage"] for r in nopath))])
    lines += ["By setup slack at SS", "--------------------", "",
              "The stage's own measure: the worst setup slack through the cell's outputs, both modes.", "",
              rows_table(rows, ["slack", "LVT", "SLVT", "uW"]), ""]

    if retry is not None:
        rows = []
        for name in HELD:
            pick = [r for r in records if r["first"] == name]
            if pick:
                rows.append([name, sum(1 for r in pick if r["flavour"] == "L"),
                             sum(1 for r in pick if r["flavour"] == "SL"), uw(sum(r["leakage"] for r in pick))])
        lines += ["First attempt", "-------------", "",
                  "What took each swap back in the first attempt, for the cells that the rules let through.", "",
                  rows_table(rows, ["first taken back by", "LVT", "SLVT", "uW"]), ""]

    if args.cells:
        with open(args.cells, "w") as handle:
            handle.write("instance\tmaster\tbefore\tgroup\tpath_class\theld_by\tfirst\tsetup_ss_ps\thold_ff_ps\tleakage_w\n")
            for r in records:
                handle.write("\t".join([r["inst"], r["master"], r["before"], r["group"], r["class"], r["held"], r["first"],
                                        "none" if r["setup"] is None else f"{r['setup']:.2f}",
                                        "none" if r["hold"] is None else f"{r['hold']:.2f}",
                                        f"{r['leakage']:.6g}"]) + "\n")
    print("\n".join(lines))


def run_timer(script_text, log, timeout, environment=None):
    with tempfile.TemporaryDirectory() as folder:
        script = Path(folder) / "session.tcl"
        script.write_text(script_text)
        run = subprocess.run(["sta", "-threads", "1", "-no_splash", "-exit", str(script)],
                             capture_output=True, text=True, timeout=timeout, cwd=ROOT, env=environment)
    Path(log).write_text(run.stdout + run.stderr)
    if run.returncode != 0:
        raise Fault(f"the timer exited with {run.returncode}, see {log}")
    return run.stdout


def timing(args):
    components, _, _, _ = read_def(args.def_path)
    names = sorted(name for name, master in components.items()
                   if flavour(master) in ("L", "SL") and not PHYSICAL_ONLY.match(master))
    if not names:
        raise Fault(f"{args.def_path}: no LVT or SLVT cell")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    listed = out / "cells.txt"
    # The timer's patterns want the DEF's escaped brackets.
    escaped = {}
    inside = False
    for line in Path(args.def_path).read_text().splitlines():
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside and line.lstrip().startswith("- "):
            escaped[plain(line.split()[1])] = line.split()[1]
    listed.write_text("".join(escaped[name] + "\n" for name in names))
    sessions = []
    for run in args.runs:
        corner, mode = run.split("_")
        sdc = ROOT / ("constraints/tsu_func.sdc" if mode == "func" else "constraints/tsu_shift.sdc")
        text = TIMING_SCRIPT.format(lib_dir=f"{PLATFORM_DIR}/lib/NLDM", corner=corner, netlist=args.netlist,
                                    spef=args.spef, root=ROOT, sdc=sdc, out=out / f"{run}.cells", names=listed,
                                    paths=int(run == "SS_func"))
        sessions.append((run, text))
    for run, text in sessions:
        run_timer(text, out / f"{run}.log", args.timeout)
        lines = (out / f"{run}.cells").read_text().splitlines()
        if not lines or lines[-1] != "end":
            raise Fault(f"{out}/{run}.cells is cut short")
        print(f"leakage_trace timing {run}: {len(lines) - 3} cells, {lines[0]}, {lines[1]}")


def leakage_table(args):
    if not Path(args.netlist).is_file():
        raise Fault(f"no netlist {args.netlist}")
    environment = dict(os.environ, NETLIST=str(Path(args.netlist).resolve()), PLATFORM_DIR=PLATFORM_DIR)
    report = run_timer(LEAKAGE_SCRIPT.format(root=ROOT), args.log, args.timeout, environment)
    count = re.search(r"^instances (\d+)$", report, re.M)
    end = report.find("end of instances")
    if count is None or end < 0:
        raise Fault("the power report lacks its instance section")
    rows = {}
    for line in report[count.end():end].splitlines():
        match = INSTANCE_ROW.match(line)
        if match:
            rows[match.group(5)] = float(match.group(3))
    if len(rows) != int(count.group(1)):
        raise Fault(f"{count.group(1)} instances but {len(rows)} power rows")
    netlist = Path(args.netlist).read_text()
    masters = {plain(name): master for master, name in
               re.findall(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", netlist, re.M)}
    with open(args.out, "w") as handle:
        handle.write("\t".join(POWER_HEADER) + "\n")
        for name, value in sorted(rows.items()):
            if plain(name) not in masters:
                raise Fault(f"power row {name} is not an instance of {args.netlist}")
            handle.write(f"{plain(name)}\t{masters[plain(name)]}\t0\t0\t{value:.9g}\t{value:.9g}\n")
    print(f"leakage_trace leakage: {len(rows)} instances, {sum(rows.values()) * 1e6:.3f} uW at TT in {args.out}")


def faults(args):
    """The tables command on bad copies of its inputs, each of which it must refuse."""
    scratch = Path(args.scratch)
    scratch.mkdir(parents=True, exist_ok=True)
    base = ["--before", args.before, "--after", args.after, "--report", args.report, "--timing", args.timing,
            "--leakage", args.leakage] + (["--retry-report", args.retry_report] if args.retry_report else [])

    def copy_timing(name, edit):
        folder = scratch / name
        folder.mkdir(exist_ok=True)
        for file in Path(args.timing).glob("*.cells"):
            lines = file.read_text().splitlines()
            if file.name == "SS_func.cells":
                lines = edit(lines)
            (folder / file.name).write_text("\n".join(lines) + "\n")
        return str(folder)

    def edited(name, source, edit):
        path = scratch / name
        path.write_text("\n".join(edit(Path(source).read_text().splitlines())) + "\n")
        return str(path)

    def swap(option, value):
        changed = list(base)
        changed[changed.index(option) + 1] = value
        return changed

    first_fast = next(line.split("\t")[1] for line in Path(args.timing, "SS_func.cells").read_text().splitlines()
                      if line.startswith("cell\t"))
    cases = [
        ("timing cut short", swap("--timing", copy_timing("cut", lambda lines: lines[:len(lines) // 2]))),
        ("unread timing line", swap("--timing", copy_timing("unread", lambda lines: lines[:5] + ["cell x 1.0"] + lines[5:]))),
        ("no cell in the timing", swap("--timing", copy_timing("gone", lambda lines: [line for line in lines
                                                                                   if not line.startswith(f"cell\t{first_fast}\t")]))),
        ("report without margins", swap("--report", edited("report.rpt", args.report,
                                                           lambda lines: [l for l in lines if not l.startswith("margin ")]))),
        ("leakage row missing", swap("--leakage", edited("leakage.tsv", args.leakage,
                                                         lambda lines: [l for l in lines if plain(l.split("\t")[0]) != plain(first_fast)]))),
        ("leakage not a number", swap("--leakage", edited("leakage_text.tsv", args.leakage,
                                                          lambda lines: lines[:1] + [lines[1].rsplit("\t", 2)[0] + "\tlots\tlots"] + lines[2:]))),
        ("missing DEF", swap("--after", str(scratch / "none.def"))),
    ]
    if args.retry_report:
        cases.append(("unread retry line", swap("--retry-report", edited(
            "retry.rpt", args.retry_report, lambda lines: [l.replace(" max ", " maybe ", 1) if l.startswith("retry cell ")
                                                           else l for l in lines]))))
        cases.append(("retry outcome missing", swap("--retry-report", edited(
            "retry_gone.rpt", args.retry_report, lambda lines: [l for l in lines if not l.startswith("retry cell ")
                                                                or not l.endswith(tuple(f" {o} max" for o in OUTCOMES))]))))
    failures = 0
    for label, arguments in cases:
        run = subprocess.run([sys.executable, __file__, "tables"] + arguments, capture_output=True, text=True,
                             timeout=600)
        last = (run.stdout.strip().splitlines() or [""])[-1]
        refused = run.returncode != 0 and last.startswith("leakage_trace FAIL")
        failures += not refused
        print(f"{'refused' if refused else 'MISS'} {label}: exit {run.returncode}, {last[:160]}")
    print(f"leakage_trace faults: {len(cases) - failures} of {len(cases)} bad inputs refused")
    if failures:
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("timing", help="slack of every LVT and SLVT cell, SS and FF, both modes")
    command.add_argument("--def", dest="def_path", required=True)
    command.add_argument("--netlist", required=True)
    command.add_argument("--spef", required=True)
    command.add_argument("--out", required=True, help="folder for the four sessions' cell files")
    command.add_argument("--runs", nargs="+", default=["SS_func", "SS_shift", "FF_func", "FF_shift"])
    command.add_argument("--timeout", type=int, default=3600)

    command = commands.add_parser("leakage", help="TT leakage of every instance of a netlist")
    command.add_argument("--netlist", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("--log", required=True)
    command.add_argument("--timeout", type=int, default=900)

    command = commands.add_parser("tables", help="the cells left fast by group, path class and what holds them")
    command.add_argument("--before", required=True, help="DEF of the stage's input")
    command.add_argument("--after", required=True, help="DEF of the stage's output")
    command.add_argument("--report", required=True, help="the stage's report (5_3_recover.rpt)")
    command.add_argument("--timing", required=True, help="folder of the timing command")
    command.add_argument("--leakage", required=True, help="instance table of the leakage command")
    command.add_argument("--signoff-power", help="sign-off's power/instances.tsv of the same layout")
    command.add_argument("--retry-report", help="report of a run with RECOVER_RETRY=1 from the same input")
    command.add_argument("--tech-lef", default=f"{PLATFORM_DIR}/lef/asap7_tech_1x_201209.lef")
    command.add_argument("--cell-lef", nargs="+", default=[f"{PLATFORM_DIR}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef"
                                                           for vt in ("R", "L", "SL")])
    command.add_argument("--cells", help="write one line a cell to this file")
    command.add_argument("--label", default="")

    command = commands.add_parser("faults", help="the tables command on bad copies of its inputs")
    for option in ("--before", "--after", "--report", "--timing", "--leakage", "--scratch"):
        command.add_argument(option, required=True)
    command.add_argument("--retry-report")

    args = parser.parse_args()
    try:
        {"timing": timing, "leakage": leakage_table, "tables": tables, "faults": faults}[args.command](args)
    except (Fault, OSError, subprocess.TimeoutExpired) as error:
        fail(error)
    return 0


if __name__ == "__main__":
    sys.exit(main())
