#!/usr/bin/env python3
"""Writes the hand-off's Vt mix and TT leakage report from scripts/vt_mix.py and scripts/leakage.py."""

import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
from leakage import parse as parse_power  # noqa: E402

MIX_LINE = re.compile(r"^cells (\d+): RVT (\d+) \(([\d.]+)%\), LVT (\d+) \(([\d.]+)%\), SLVT (\d+) \(([\d.]+)%\)", re.M)
SPLIT_LINE = re.compile(r"^(functional|spare) cells (\d+): RVT (\d+)(?: \([\d.]+%\))?, LVT (\d+)(?: \([\d.]+%\))?, "
                        r"SLVT (\d+)(?: \([\d.]+%\))?$", re.M)
LIMIT_LINE = re.compile(r"limits: (.+)")
LEAKAGE_LINE = re.compile(r"TT leakage: standard cells ([\d.]+) uW, SRAMs ([\d.]+) uW .*total ([\d.]+) uW")
SPARE_LEAKAGE_LINE = re.compile(r"TT leakage apart: functional cells ([\d.]+) uW, (\d+) spare cells ([\d.]+) uW")
RECOVERY_REPORT = "5_3_recover.rpt"
RECOVERY_KEYS = re.compile(
    r"(netlist|def) (before|after)|margin (setup|hold)|cells (before|after) (R|L|SL)|leakage SS (before|after)"
    r"|swapped (SL_L|SL_R|L_R)|worst (setup|hold) \S+ after|worst (setup|hold) before"
    r"|histogram (before|after) -?\d+|near (before|after) .+|taken back .+|link cell \S+|retry cell \S+")
# A retried cell's target flavour, its outcome and what took it back first
RETRY_VALUE = re.compile(r"(R|L|SL) (kept|max|min|no|untried) (max|min|no|untried)")
LINK_LEAKAGE_LINE = re.compile(r"TT leakage of the rasterizer link: (\d+) cells ([\d.]+) uW")


class ReportError(Exception):
    pass


def run(command):
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT, timeout=900)
    return result.returncode, result.stdout + result.stderr


def vt_mix(def_path):
    status, text = run([sys.executable, "scripts/vt_mix.py", "--def", def_path])
    mix = MIX_LINE.search(text)
    limits = LIMIT_LINE.search(text)
    verdict = re.search(r"^vt_mix (PASS|FAIL)", text, re.MULTILINE)
    if not (mix and limits and verdict):
        raise ReportError(f"vt_mix.py gave no Vt mix (exit {status}): {text.strip()}")
    split = {kind: [int(value) for value in rest] for kind, *rest in SPLIT_LINE.findall(text)}
    if set(split) != {"functional", "spare"}:
        raise ReportError(f"vt_mix.py gave no functional and spare counts (exit {status}): {text.strip()}")
    total, rvt, rvt_pct, lvt, lvt_pct, slvt, slvt_pct = mix.groups()
    rows = [("RVT", rvt, rvt_pct), ("LVT", lvt, lvt_pct), ("SLVT", slvt, slvt_pct)]
    for index, (_, count, _) in enumerate(rows):
        if split["functional"][index + 1] + split["spare"][index + 1] != int(count):
            raise ReportError("vt_mix.py: functional and spare cells do not add up to all cells")
    return int(total), rows, limits.group(1), verdict.group(1), status, split


def leakage(netlist, log, link=None):
    command = [sys.executable, "scripts/leakage.py", "--netlist", netlist, "--log", log]
    if link:
        command += ["--link", link]
    status, text = run(command)
    found = LEAKAGE_LINE.search(text)
    apart = SPARE_LEAKAGE_LINE.search(text)
    linked = LINK_LEAKAGE_LINE.search(text)
    if status != 0 or not found or not apart or (link and not linked):
        raise ReportError(f"leakage.py failed (exit {status}): {text.strip()}")
    if link:
        leakage.link = (int(linked.group(1)), float(linked.group(2)))
    groups = parse_power(Path(log).read_text())
    return [float(value) for value in found.groups()], groups, (float(apart.group(1)), int(apart.group(2)),
                                                                float(apart.group(3)))


def read_recovery(path):
    """Key and value of each line of the recovery stage's report; any other line is an error."""
    values = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line or line.startswith("#"):
            continue
        key, tab, value = line.partition("\t")
        if not tab or not RECOVERY_KEYS.fullmatch(key):
            raise ReportError(f"{path}:{number}: unread line {line!r}")
        if key.startswith("retry cell ") and not RETRY_VALUE.fullmatch(value):
            raise ReportError(f"{path}:{number}: unread retry line {line!r}")
        values[key] = value
    needed = ["netlist before", "def before", "netlist after", "margin setup", "margin hold",
              "leakage SS before", "leakage SS after", "worst setup before", "worst hold before"]
    needed += [f"cells {tag} {flavour}" for tag in ("before", "after") for flavour in ("R", "L", "SL")]
    needed += [f"swapped {move}" for move in ("SL_L", "SL_R", "L_R")]
    missing = [key for key in needed if key not in values]
    if missing:
        raise ReportError(f"{path}: no {', '.join(missing)}")
    if not any(key.startswith("histogram after ") for key in values):
        raise ReportError(f"{path}: no slack histogram")
    return values


def recovery(path, mix_after, log_dir):
    """Figures before and after leakage recovery: the stage's own, and the project's scripts on its input."""
    values = read_recovery(path)
    stage_after = {flavour: int(values[f"cells after {flavour}"]) for flavour in ("R", "L", "SL")}
    handed = {"R": int(mix_after[1][0][1]), "L": int(mix_after[1][1][1]), "SL": int(mix_after[1][2][1])}
    if stage_after != handed:
        raise ReportError(f"{path} leaves RVT/LVT/SLVT {stage_after['R']}/{stage_after['L']}/{stage_after['SL']} cells, "
                          f"but the layout has {handed['R']}/{handed['L']}/{handed['SL']}: it is not the recovered layout")
    mix_before = vt_mix(values["def before"])
    log = Path(log_dir) / "leakage_before.log"
    power_before = leakage(values["netlist before"], str(log))
    return values, mix_before, power_before


def recovery_lines(path, values, mix_before, power_before, mix_after, power_after):
    def share(mix, index):
        rows = mix[1]
        return f"{rows[index][1]} ({rows[index][2]}%)"

    (cells_before, srams_before, _), _, _ = power_before
    (cells_after, srams_after, _), _, _ = power_after
    leakage_ss = [float(values[f"leakage SS {tag}"]) * 1e6 for tag in ("before", "after")]
    rows = [
        ("RVT cells", share(mix_before, 0), share(mix_after, 0)),
        ("LVT cells", share(mix_before, 1), share(mix_after, 1)),
        ("SLVT cells", share(mix_before, 2), share(mix_after, 2)),
        ("TT leakage, standard cells (uW)", f"{cells_before:.1f}", f"{cells_after:.1f}"),
        ("TT leakage, SRAMs (uW, estimate)", f"{srams_before:.1f}", f"{srams_after:.1f}"),
        ("SS leakage, standard cells (uW)", f"{leakage_ss[0]:.1f}", f"{leakage_ss[1]:.1f}"),
        ("worst setup slack, SS (ps)", values["worst setup before"],
         min((value for key, value in values.items() if key.startswith("worst setup ") and key.endswith(" after")),
             key=float, default="-")),
        ("worst hold slack, FF (ps)", values["worst hold before"],
         min((value for key, value in values.items() if key.startswith("worst hold ") and key.endswith(" after")),
             key=float, default="-")),
    ]
    lines = [
        "Leakage recovery",
        "----------------",
        "",
        "The recovery stage swapped cells with slack to a slower Vt flavour of the",
        f"same footprint, keeping {values['margin setup']} ps of setup and {values['margin hold']} ps of hold slack "
        "in hand in",
        f"both modes. Its report is ``{path}``. The Vt mix and the TT leakage before",
        f"are from ``scripts/vt_mix.py`` and ``scripts/leakage.py`` on ``{values['def before']}``",
        f"and ``{values['netlist before']}``, those after from the hand-off layout above. The SS",
        "leakage and the slacks are the stage's own, on its extracted wires.",
        "",
    ]
    lines += table(("figure", "before", "after"), rows)
    link = {key[len("link cell "):]: value for key, value in values.items() if key.startswith("link cell ")}
    if link:
        flavours = {tag: sum(1 for master in link.values() if master.endswith(f"_ASAP7_75t_{suffix}"))
                    for tag, suffix in (("RVT", "R"), ("LVT", "L"), ("SLVT", "SL"))}
        count, link_leakage = getattr(leakage, "link", (0, 0.0))
        if count != len(link):
            raise ReportError(f"{len(link)} link cells in {path}, but leakage.py measured {count}")
        lines += ["", f"The rasterizer link's {len(link)} cells (the cone from ``rast_ready`` to the output",
                  "register's clock gate enables, the output flops and the logic and buffers to",
                  "the ``rast_*`` ports) stay out of recovery with the flavour that timing",
                  f"repair gave them: RVT {flavours['RVT']}, LVT {flavours['LVT']}, SLVT {flavours['SLVT']}. "
                  f"They leak {link_leakage:.3f} uW at TT."]
    lines += ["", "Cells swapped, by flavour:", ""]
    lines += table(("from", "to", "cells"), [("SLVT", "LVT", values["swapped SL_L"]), ("SLVT", "RVT", values["swapped SL_R"]),
                                           ("LVT", "RVT", values["swapped L_R"])])
    worst_rows = [(key.split()[2], key.split()[1], value) for key, value in values.items()
                  if key.startswith("worst ") and key.endswith(" after")]
    if worst_rows:
        lines += ["", "Worst slack after recovery, by scene (ps):", ""]
        lines += table(("scene", "check", "slack"), worst_rows)
    bins = sorted({int(key.split()[2]) for key in values if key.startswith("histogram ")})
    if bins:
        top = bins[-1]
        lines += ["", "Setup slack of the endpoints at SS in the func mode, by bin (the last bin",
                  "holds every endpoint from its start up):", ""]
        lines += table(("slack from (ps)", "before", "after"),
                       [(f"{start}" if start < top else f">= {start}", values.get(f"histogram before {start}", "0"),
                         values.get(f"histogram after {start}", "0")) for start in bins])
    near = [(key[len("near after "):], value) for key, value in values.items() if key.startswith("near after ")]
    if near:
        lines += ["", "Endpoints close to the setup margin after recovery, by path group:", ""]
        lines += table(("path group", "endpoints"), sorted(near, key=lambda item: -int(item[1])))
    lines.append("")
    return lines


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def write_report(path, def_path, netlist, mix, power, recovered=None):
    total, rows, limits, verdict, _, split = mix
    (cells, srams, whole), groups, (functional_leakage, spare_count, spare_leakage) = power
    lines = [
        ".. generated by scripts/vt_report.py",
        "",
        "Bamako-TSU Vt mix and leakage",
        "=============================",
        "",
        f"The figures are of the routed layout, read from ``{def_path}`` and",
        f"``{netlist}``.",
        "",
        "Vt mix",
        "------",
        "",
        "Standard cells with logic, counted by ``scripts/vt_mix.py`` (fill, decap and",
        f"tap cells left out). The specification's limits are {limits},",
        f"and the layout {'meets' if verdict == 'PASS' else 'does not meet'} them.",
        "",
    ]
    functional, spares = split["functional"], split["spare"]
    lines += table(("flavour", "cells", "share", "functional cells", "spare cells"),
                   [(name, count, f"{share}%", functional[index + 1], spares[index + 1])
                    for index, (name, count, share) in enumerate(rows)]
                   + [("all", total, "100%", functional[0], spares[0])])
    lines += [
        "",
        "The limits apply to every cell, the spare cells included. The spare cells",
        "are the instances named ``spare_``, the unused gates and flops placed for",
        "metal changes.",
    ]
    lines += [
        "",
        "Leakage",
        "-------",
        "",
        "Leakage at TT (0.7 V, 25 C), from ``scripts/leakage.py`` on the netlist. The",
        "SRAM figure comes from the SRAM's abstract Liberty view and is an estimate,",
        "and so is the total.",
        "",
    ]
    group_rows = [(name, f"{groups[name] * 1e6:.2f}") for name in ("Sequential", "Combinational", "Clock", "Macro")]
    lines += table(("group", "leakage (uW)"), group_rows + [("Total", f"{groups['Total'] * 1e6:.2f}")])
    lines += [
        "",
        f"Standard cells leak {cells:.1f} uW and the SRAMs {srams:.1f} uW (estimate),",
        f"{whole:.1f} uW in all (estimate). Of the standard cells, the functional cells",
        f"leak {functional_leakage:.1f} uW and the {spare_count} spare cells {spare_leakage:.2f} uW.",
        "",
    ]
    if recovered:
        lines += recovery_lines(*recovered, mix, power)
    else:
        lines += [
            "Leakage recovery",
            "----------------",
            "",
            "No report of the leakage recovery stage was found beside this layout, so",
            "no figures before and after recovery are given.",
            "",
        ]
    Path(path).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--recovery", help="report of the leakage recovery stage; default "
                        f"reports/{RECOVERY_REPORT} of the build folder that holds the DEF's folder, if there is one")
    args = parser.parse_args()
    recovery_path = args.recovery
    if recovery_path is None:
        default = Path(args.def_path).parent.parent / "reports" / RECOVERY_REPORT
        recovery_path = str(default) if default.is_file() else None
    try:
        mix = vt_mix(args.def_path)
        link = recovery_path if recovery_path and "link cell " in Path(recovery_path).read_text() else None
        power = leakage(args.netlist, args.log, link)
        recovered = None
        if recovery_path:
            recovered = (recovery_path, *recovery(recovery_path, mix, Path(args.log).parent))
    except (ReportError, OSError, ValueError, subprocess.TimeoutExpired) as error:
        print(f"vt_report FAIL: {error}")
        return 1
    write_report(args.out, args.def_path, args.netlist, mix, power, recovered)
    if recovered:
        print(f"vt_report: leakage recovery figures from {recovery_path}")
    else:
        print("vt_report: no leakage recovery report found, figures after recovery left out")
    print(f"vt_report: {args.out} written, Vt mix {mix[3]}")
    return 0 if mix[3] == "PASS" and mix[4] == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
