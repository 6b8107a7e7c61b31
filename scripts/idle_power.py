#!/usr/bin/env python3
"""Power of a final layout at TT from an activity dump or a sign-off workload activity, by group."""

import argparse
import collections
import json
import os
import re
import subprocess
import sys

import power_groups
from power_groups import Fault

TABLE_HEADER = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
TCL = os.path.join(os.path.dirname(os.path.abspath(__file__)), "idle_power.tcl")
SRAM_CLOCK_PINS = ("rclk", "wclk")

# Sign-off's workload total, against which the analysis half is checked
TOTAL_TOLERANCE_MW = 0.01


def need(path, what):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise Fault(f"missing {what}: {path}")
    return path


def read_figures(run):
    path = need(os.path.join(run, "report.json"), "sign-off report")
    try:
        report = json.load(open(path))
    except ValueError as error:
        raise Fault(f"{path}: {error}")
    figures = report.get("figures", {})
    missing = [name for name in ("power_mw", "macro_power_mw", "period_clk_ns")
               if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise Fault(f"{path}: no figure {', '.join(missing)}")
    return report, figures


# Activity of sign-off's workload: one Tcl set per pin or port, then the loop that applies them
ACTIVITY_LINE = re.compile(r'^set "::so::activity\(((?:[^"\\]|\\.)+)\)" \{(\S+) (\S+)\}$')


def read_workload_activity(path):
    rows = {}
    lines = open(path).read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    trailer = None
    for number, line in enumerate(lines, 1):
        if line.startswith("foreach ") and rows:
            trailer = number
            break
        match = ACTIVITY_LINE.match(line)
        if not match:
            raise Fault(f"{path} line {number}: not an activity line: {line[:120]}")
        try:
            rate, duty = float(match.group(2)), float(match.group(3))
        except ValueError as error:
            raise Fault(f"{path} line {number}: {error}")
        name = match.group(1).replace("\\", "")
        if "." in name:
            instance, pin = name.rsplit(".", 1)
            name = f"{instance}/{pin}"
        rows[name] = (rate, duty)
    # A file cut short loses the closing loop, or ends inside it.
    if trailer is None or lines[-1] != "}" or sum(line.count("{") - line.count("}") for line in lines[trailer - 1:]) != 0:
        raise Fault(f"{path}: the file ends before its closing loop, so it was cut short")
    return rows, {"kind": "sign-off workload activity", "rows": len(rows)}


SAIF_TOKEN = re.compile(r'\(|\)|"[^"]*"|(?:\\.|[^\s()\\])+')


def parse_saif(path):
    text = open(path).read()
    stack = [[]]
    position = 0
    for match in SAIF_TOKEN.finditer(text):
        gap = text[position:match.start()]
        if gap.strip():
            raise Fault(f"{path}: unparsed text {gap.strip()[:60]!r} at character {position}")
        position = match.end()
        token = match.group(0)
        if token == "(":
            stack.append([])
        elif token == ")":
            if len(stack) < 2:
                raise Fault(f"{path}: unbalanced ')' at character {match.start()}")
            done = stack.pop()
            stack[-1].append(done)
        else:
            stack[-1].append(token)
    if text[position:].strip():
        raise Fault(f"{path}: unparsed text at its end")
    if len(stack) != 1 or len(stack[0]) != 1:
        raise Fault(f"{path}: {len(stack) - 1} groups left open at its end, so it was cut short")
    return stack[0][0]


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_saif(path, scope, period_ps, cycles, nets):
    tree = parse_saif(path)
    if not tree or tree[0] != "SAIFILE":
        raise Fault(f"{path}: not a SAIF file")
    header = {item[0]: item[1:] for item in tree[1:] if isinstance(item, list) and item and item[0] != "INSTANCE"}
    try:
        scale = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}
        number, unit = header["TIMESCALE"]
        tick = float(number) * scale[unit]
        duration = float(header["DURATION"][0])
    except (KeyError, ValueError) as error:
        raise Fault(f"{path}: no usable TIMESCALE or DURATION ({error})")
    window = cycles * period_ps * 1e-12
    if abs(duration * tick - window) > 0.5 * period_ps * 1e-12:
        raise Fault(f"{path}: the dump covers {duration * tick * 1e9:.1f} ns, the window is {window * 1e9:.1f} ns "
                    f"({cycles} cycles), so the simulation did not run its window")

    node = tree
    for name in scope:
        found = [item for item in node[1:] if isinstance(item, list) and item[:2] == ["INSTANCE", name]]
        if len(found) != 1:
            raise Fault(f"{path}: no instance {name} in the dump")
        node = found[0]
    counts = {}
    for group in node[2:]:
        if not isinstance(group, list) or group[0] not in ("NET", "PORT"):
            continue
        for entry in group[1:]:
            try:
                values = {item[0]: float(item[1]) for item in entry[1:]}
                counts[unescape(entry[0])] = (values["T0"], values["T1"], values.get("TX", 0.0), values["TC"])
            except (IndexError, KeyError, TypeError, ValueError):
                raise Fault(f"{path}: unparsed net entry {entry!r:.80}")
    if not counts:
        raise Fault(f"{path}: no net under {'/'.join(scope)}")

    rows = {}
    unknown_time = 0
    for net, (pins, _) in nets.items():
        if net not in counts:
            continue
        low, high, unknown, toggles = counts[net]
        rate = toggles / (duration * tick)
        duty = high / (low + high) if low + high > 0 else 0.0
        if unknown > 0:
            unknown_time += 1
        for instance, pin in pins:
            rows[pin if instance == "PIN" else f"{instance}/{pin}"] = (rate, duty)
    clock = counts.get("clk")
    if clock is None or abs(clock[3] - 2 * cycles) > 2:
        raise Fault(f"{path}: clk toggled {clock[3] if clock else 'never'} times in a window of {cycles} cycles")
    summary = {"kind": "simulator activity dump", "rows": len(rows), "nets": len(counts),
               "layout nets": len(nets), "nets not in the layout": len(set(counts) - set(nets)),
               "layout nets with unknown time": unknown_time, "window ns": duration * tick * 1e9}
    return rows, summary


def read_sim_log(path):
    text = open(need(path, "simulation log")).read()
    if re.search(r"^(ERROR|FATAL|Error|Fatal)", text, re.M) or not re.search(r"^idle: PASS", text, re.M):
        raise Fault(f"{path}: the simulation ended without its PASS line or with an error")
    return re.findall(r"^idle: .*$", text, re.M)


def sram_clock_energy(path):
    """Energy per transition (pJ) of each SRAM clock pin, from the view's internal power."""
    text = open(path).read()
    energy = {}
    for pin in SRAM_CLOCK_PINS:
        match = re.search(r"pin\(\s*" + pin + r"\s*\)\s*\{(.*?)\n    \}", text, re.S)
        if not match:
            raise Fault(f"{path}: no pin {pin}")
        tables = re.findall(r"(rise_power|fall_power)\([^)]*\)\s*\{[^}]*?values\s*\(\s*\"([^\"]+)\"", match.group(1))
        if sorted(kind for kind, _ in tables) != ["fall_power", "rise_power"]:
            raise Fault(f"{path}: pin {pin} has {len(tables)} power tables, not one rise and one fall")
        values = {kind: sorted({float(value) for value in row.split(",")}) for kind, row in tables}
        if any(len(row) != 1 for row in values.values()):
            raise Fault(f"{path}: the clock energy of {pin} depends on the slew, which this report does not follow")
        energy[pin] = (values["rise_power"][0] + values["fall_power"][0]) / 2
    return energy


def run_timer(args, libraries, activity_tsv, out):
    table = os.path.join(out, "power", "instances.tsv")
    log = os.path.join(out, "power", "power.log")
    environment = dict(os.environ, LIBERTY_FILES=":".join(libraries),
                       NETLIST=os.path.join(args.layout, "final", f"{args.design}.v"),
                       SPEF=os.path.join(args.run, "parasitics", "TT.spef"), ACTIVITY=activity_tsv,
                       POWER_OUT=table, UNANNOTATED_OUT=os.path.join(out, "power", "unannotated.txt"))
    for stale in (table, log):
        if os.path.exists(stale):
            os.remove(stale)
    with open(log, "w") as handle:
        status = subprocess.run(args.timer.split() + ["-threads", str(args.threads), "-no_splash", "-exit", TCL],
                                env=environment, stdout=handle, stderr=subprocess.STDOUT).returncode
    text = open(log).read()
    if status != 0:
        raise Fault(f"the timer exited {status}, see {log}")
    found = {}
    for key, pattern in (("period", r"^idle_power: clk period (\S+) ps$"),
                         ("pins", r"^idle_power: annotated (\d+) of (\d+) pins, (\d+) of (\d+) input ports$"),
                         ("instances", r"^idle_power: (\d+) instances written$"),
                         ("done", r"^idle_power: (done)$")):
        matches = re.findall(pattern, text, re.M)
        if len(matches) != 1:
            raise Fault(f"{log}: {len(matches)} lines of the {key} section")
        found[key] = matches[0]
    return table, found


def mw(value):
    return f"{value * 1e3:.3f}"


def analyse(args):
    # inputs
    netlist = need(os.path.join(args.layout, "final", f"{args.design}.v"), "netlist")
    layout_def = need(os.path.join(args.layout, "final", f"{args.design}.def"), "DEF")
    need(os.path.join(args.run, "parasitics", "TT.spef"), "TT SPEF")
    need(args.activity, "activity")
    report, figures = read_figures(args.run)
    libraries = power_groups.liberty_files(args.run)
    for library in libraries:
        need(library, "Liberty")
    period_ps = figures["period_clk_ns"] * 1e3

    components, ports, nets, digest = power_groups.read_def(layout_def)
    with open(args.activity) as handle:
        saif = handle.read(64).lstrip().startswith("(SAIFILE")
    if saif:
        if not args.sim_log or not args.window_cycles:
            raise Fault("an activity dump needs --sim-log and --window-cycles")
        sim_lines = read_sim_log(args.sim_log)
        rows, summary = read_saif(args.activity, args.scope.split("/"), period_ps, args.window_cycles, nets)
    else:
        sim_lines = []
        rows, summary = read_workload_activity(args.activity)

    # annotated share of the layout's connected pins, before the timer
    layout_pins = {pin if instance == "PIN" else f"{instance}/{pin}"
                   for pins, _ in nets.values() for instance, pin in pins}
    share = len(layout_pins & set(rows)) / len(layout_pins)
    if share < args.min_share:
        raise Fault(f"{args.activity}: annotates {100 * share:.1f}% of the layout's {len(layout_pins)} connected pins, "
                    f"under the {100 * args.min_share:.0f}% required")

    os.makedirs(os.path.join(args.out, "power"), exist_ok=True)
    activity_tsv = os.path.join(args.out, "power", "activity.tsv")
    with open(activity_tsv, "w") as handle:
        for name, (rate, duty) in sorted(rows.items()):
            handle.write(f"{name}\t{rate!r}\t{duty!r}\n")

    # timer
    table, found = run_timer(args, libraries, activity_tsv, args.out)
    if abs(float(found["period"]) - period_ps) > 1e-3:
        raise Fault(f"the timer ran clk at {found['period']} ps, the run's workload at {period_ps} ps")
    annotated, pins, annotated_ports, input_ports = (int(value) for value in found["pins"])
    if annotated / pins < args.timer_share:
        raise Fault(f"the timer annotated {annotated} of {pins} pins, under {100 * args.timer_share:.0f}%")
    power = power_groups.read_power(args.out)
    if len(power) != int(found["instances"]):
        raise Fault(f"{table}: {len(power)} instances, the timer wrote {found['instances']}")

    # groups, as the workload split makes them
    cells = power_groups.read_liberty(libraries)
    if set(power) != set(components):
        raise Fault(f"instances of {table} and of {layout_def} differ")
    design = power_groups.Design(components, ports, nets, cells)
    traced = {port: design.trace_clock(port) for port in ("clk", "ring_clk")}
    groups = power_groups.assign(power, design, traced)
    macros = sorted(inst for inst, group in groups.items() if power_groups.GROUP_KIND[group] == "macro")

    # The run adds a fixed SRAM figure to its total, not to its table; we take it from the run's own pair.
    run_power = power_groups.read_power(args.run)
    added = figures["macro_power_mw"] * 1e-3 - sum(run_power[inst][4] for inst in macros)
    if not macros or added < -1e-9:
        raise Fault(f"the run's SRAM figure is {added * 1e3:.3f} mW above its table's {len(macros)} SRAMs")

    sums = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for inst, group in groups.items():
        entry = sums[group]
        entry[0] += 1
        for index in range(4):
            entry[index + 1] += power[inst][index + 1]
    sums["SRAMs, added by the run (estimate)"] = [len(macros), 0.0, 0.0, 0.0, added]
    table_total = sum(values[4] for values in power.values())
    whole = table_total + added

    # SRAM clock pins
    energy = sram_clock_energy(libraries[-1])
    clock_power = 0.0
    for inst in macros:
        for pin in SRAM_CLOCK_PINS:
            key = f"{inst}/{pin}"
            if key not in rows:
                raise Fault(f"no activity for the SRAM clock pin {key}")
            clock_power += rows[key][0] * energy[pin] * 1e-12
    sram_internal = sum(power[inst][1] for inst in macros)
    if clock_power > sram_internal * (1 + 1e-6):
        raise Fault(f"the SRAM clock pins take {mw(clock_power)} mW, more than the SRAMs' internal {mw(sram_internal)} mW")

    label = args.label or os.path.basename(os.path.normpath(args.out))
    title = f"Power by group, {label}"
    lines = [title, "=" * len(title), "",
             f"Layout {os.path.abspath(args.layout)} (DEF digest {digest[:12]}), parasitics and SRAM view of run "
             f"folder {os.path.abspath(args.run)}, TT Liberty of {len(libraries) - 1} cell libraries and the SRAM, "
             f"clk at {period_ps:g} ps. Activity: {summary['kind']}, {os.path.abspath(args.activity)}. "
             "Every figure that holds the SRAMs is an estimate (abstract view).", ""]
    if sim_lines:
        lines += ["Simulation:", ""] + [f"    {line}" for line in sim_lines] + [""]
    lines += ["Activity", "--------", "",
              power_groups.table([[key, f"{value:.1f}" if isinstance(value, float) else value]
                                  for key, value in summary.items()], ["item", "value"]), "",
              f"The timer annotated {annotated} of {pins} pins ({100 * annotated / pins:.1f}%) and "
              f"{annotated_ports} of {input_ports} input ports (at least {100 * args.timer_share:.0f}% of pins required). Of the layout's {len(layout_pins)} connected pins "
              f"and ports, the activity names {100 * share:.1f}% (at least {100 * args.min_share:.0f}% required).", ""]

    rows_out = []
    for group, _ in power_groups.GROUPS:
        count, internal, switching, leakage, total = sums[group]
        fixed = group == "SRAMs, added by the run (estimate)"
        rows_out.append([group, count, "-" if fixed else mw(internal), "-" if fixed else mw(switching),
                         "-" if fixed else mw(leakage), mw(total), f"{100 * total / whole:.1f}"])
    rows_out.append(["total (estimate)", len(groups), mw(sum(v[1] for v in sums.values())),
                     mw(sum(v[2] for v in sums.values())), mw(sum(v[3] for v in sums.values())), mw(whole), "100.0"])
    lines += ["By group", "--------", "",
              power_groups.table(rows_out, ["group", "instances", "internal mW", "switching mW", "leakage mW",
                                            "total mW", "%"]), "",
              f"Groups are those of the workload split (scripts/power_groups.py). The run adds {mw(added)} mW "
              f"({mw(added / len(macros))} mW to each of its {len(macros)} SRAMs) to its total and not to its "
              "instance table, and so does this report.", ""]

    lines += ["SRAM clock pins", "---------------", "",
              power_groups.table([
                  ["SRAM clock pins, rclk and wclk (estimate)", mw(clock_power), f"{100 * clock_power / whole:.1f}"],
                  ["rest of the SRAMs' table power (estimate)", mw(sum(power[inst][4] for inst in macros) - clock_power),
                   f"{100 * (sum(power[inst][4] for inst in macros) - clock_power) / whole:.1f}"],
                  ["SRAMs, added by the run (estimate)", mw(added), f"{100 * added / whole:.1f}"]],
                  ["part", "mW", "% of total"]), "",
              "The clock pins' part is each pin's toggle rate times the view's energy per transition "
              f"({', '.join(f'{pin} {value:g} pJ' for pin, value in energy.items())}).", ""]

    total_mw = whole * 1e3
    lines += ["Total", "-----", "", f"idle_power: total {total_mw:.3f} mW (estimate), {label}"]
    if args.check_total:
        difference = total_mw - figures["power_mw"]
        lines.append(f"idle_power: against the run's power_mw {figures['power_mw']:.3f} mW: {difference:+.4f} mW "
                     f"(tolerance {TOTAL_TOLERANCE_MW} mW)")
        if abs(difference) > TOTAL_TOLERANCE_MW:
            print("\n".join(lines))
            raise Fault(f"the total of {total_mw:.3f} mW differs from the run's {figures['power_mw']:.3f} mW "
                        f"by {difference:+.4f} mW")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", required=True, help="layout folder with final/DESIGN.v and final/DESIGN.def")
    parser.add_argument("--run", required=True, help="full sign-off run of that layout")
    parser.add_argument("--activity", required=True, help="activity dump (SAIF) or a sign-off activity.tcl")
    parser.add_argument("--sim-log", help="log of the simulation that wrote the dump")
    parser.add_argument("--window-cycles", type=int, help="clk cycles of the dump's window")
    parser.add_argument("--scope", default="idle_tb/dut", help="instance path of the design in the dump")
    parser.add_argument("--out", required=True)
    parser.add_argument("--design", default="tsu")
    parser.add_argument("--label", default="")
    parser.add_argument("--min-share", type=float, default=0.95,
                        help="least share of the layout's connected pins that the activity must name")
    parser.add_argument("--timer-share", type=float, default=0.95,
                        help="least share of the timer's pins, internal pins left out, that it must annotate")
    parser.add_argument("--check-total", action="store_true", help="fail unless the total equals the run's power_mw")
    parser.add_argument("--timer", default="sta")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    try:
        lines = analyse(args)
    except (Fault, OSError) as error:
        print(f"idle_power: FAIL, {error}")
        return 1
    text = "\n".join(lines)
    print(text)
    with open(os.path.join(args.out, "idle_power.rst"), "w") as handle:
        handle.write(text + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
