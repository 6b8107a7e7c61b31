#!/usr/bin/env python3
"""Runs the SRAM power budget on bad copies of a sign-off run, one fault each, and on a plain copy."""

import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "power_budget.py"
RUN_FILES = ("report.json", "power/instances.tsv", "power/power.tcl", "power/macro0.lib", "activity/activity.tcl",
             "activity/run.log", "bench/run.test=workload.log")


def copy_case(source_run, source_layout, design, workload, folder):
    """A run, layout and workload of links to the originals, for one file at a time to be replaced."""
    shutil.rmtree(folder, ignore_errors=True)
    run, layout = folder / "run", folder / "layout"
    for name in RUN_FILES:
        target = run / name
        target.parent.mkdir(parents=True, exist_ok=True)
        if (source_run / name).exists():
            target.symlink_to((source_run / name).resolve())
    layout.mkdir(parents=True)
    (layout / f"{design}.def").symlink_to((source_layout / f"{design}.def").resolve())
    (folder / "workload.hex").symlink_to(workload.resolve())
    return run, layout, folder / "workload.hex"


def replace(path, text):
    path.unlink()
    path.write_text(text)


def drop_lines(path, pattern):
    lines = path.read_text().splitlines(keepends=True)
    kept = [line for line in lines if not re.search(pattern, line)]
    if len(kept) != len(lines) - 1:
        raise SystemExit(f"{path}: {len(lines) - len(kept)} lines match {pattern}, one expected")
    replace(path, "".join(kept))


def no_clock_activity(case):
    drop_lines(case["run"] / "activity/activity.tcl", r"copy_b_high\.macro\.wclk\)")
    return "activity.tcl without copy_b_high's wclk", "no activity of pin vertex_buffer.copy_b_high.macro.wclk"


def truncated_table(case):
    lines = (case["run"] / "power/instances.tsv").read_text().splitlines(keepends=True)
    replace(case["run"] / "power/instances.tsv", "".join(lines[:-1000]))
    return "instances.tsv without its last 1,000 lines", "power/instances.tsv sums to"


def cut_line(case):
    text = (case["run"] / "power/instances.tsv").read_text()
    replace(case["run"] / "power/instances.tsv", text[:text.rindex("\t")] + "\n")
    return "instances.tsv with its last line cut short", f"instances.tsv line {text.count(chr(10))}: 5 fields"


def missing_macro(case):
    drop_lines(case["run"] / "power/instances.tsv", r"^vertex_buffer\.copy_a_high\.macro\t")
    return "instances.tsv without copy_a_high", "no power of macro vertex_buffer.copy_a_high.macro"


def no_rclk_power(case):
    path = case["run"] / "power/macro0.lib"
    text = path.read_text()
    start = text.index("pin(rclk)")
    begin = text.index("internal_power()", start)
    end = text.index("\n        }\n", begin) + len("\n        }\n")
    replace(path, text[:begin] + text[end:])
    return "SRAM view without rclk's internal power", "pin rclk of fakeregfile_128x64 has no internal power"


def sloped_rclk_power(case):
    path = case["run"] / "power/macro0.lib"
    text = path.read_text()
    start = text.index("pin(rclk)")
    at = text.index('values ("1.345, 1.345")', start)
    replace(path, text[:at] + 'values ("1.345, 1.545")' + text[at + len('values ("1.345, 1.345")'):])
    return "SRAM view whose rclk rise energy grows with the transition", "moves with the transition"


def heavy_write_enable(case):
    path = case["run"] / "power/macro0.lib"
    text = path.read_text()
    start = text.index("pin(wen_in)")
    at = text.index("internal_power()", start)
    end = text.index("pin(ren_in)", at)
    replace(path, text[:at] + text[at:end].replace('"0.013, 0.013"', '"0.130, 0.130"') + text[end:])
    return "SRAM view with ten times wen_in's energy", "its pins give"


def rare_reads(case):
    path = case["run"] / "activity/activity.tcl"
    text = path.read_text()
    text, count = re.subn(r"(copy_b_(?:low|high)\.macro\.ren_in\)\" \{\S+) 0\.468885\}", r"\1 0.3}", text)
    if count != 2:
        raise SystemExit(f"{path}: {count} ren_in lines of copy B changed, two expected")
    replace(path, text)
    return "activity.tcl with copy B's reads at a duty of 0.3", "copy B reads: 0.3000 a cycle from the activity"


def cut_view(case):
    path = case["run"] / "power/macro0.lib"
    text = path.read_text()
    replace(path, text[:len(text) // 2])
    return "SRAM view cut in half", "is not closed"


def missing_figure(case):
    report = json.loads((case["run"] / "report.json").read_text())
    del report["figures"]["macro_power_mw"]
    replace(case["run"] / "report.json", json.dumps(report))
    return "report.json without macro_power_mw", "no figure macro_power_mw"


def garbled_activity(case):
    path = case["run"] / "activity/activity.tcl"
    lines = path.read_text().splitlines(keepends=True)
    lines[100] = lines[100].replace("{", "{x", 1)
    replace(path, "".join(lines))
    return "activity.tcl with line 101 garbled", "activity.tcl line 101: could not convert"


def no_gate_activity(case):
    drop_lines(case["run"] / "activity/activity.tcl", r"view_stage\.data_gates\\\[13\\\]\.stage_gate\.icg\.GCLK\)")
    return "activity.tcl without a stage gate's GCLK", "no activity of pin view_stage.data_gates[13].stage_gate.icg.GCLK"


def no_workload_log(case):
    (case["run"] / "activity/run.log").unlink()
    return "no activity/run.log", "activity/run.log: no workload run"


def other_workload(case):
    case["workload"].unlink()
    case["workload"].symlink_to(ROOT / "tests/cases/hazards.hex")
    return "another test's script as the workload", "the run checked 3212 records"


FAULTS = (no_clock_activity, truncated_table, cut_line, missing_macro, no_rclk_power, sloped_rclk_power, heavy_write_enable, cut_view,
          missing_figure, garbled_activity, rare_reads, no_gate_activity, no_workload_log, other_workload)


def run_script(case, design):
    result = subprocess.run([sys.executable, str(SCRIPT), "--run", str(case["run"]), "--layout", str(case["layout"]),
                             "--design", design, "--workload", str(case["workload"])],
                            capture_output=True, text=True, timeout=600)
    message = (result.stderr.strip().splitlines() or ["(nothing on stderr)"])[-1]
    return result.returncode, message


def x_line_cases():
    """The x line's register groups on netlists that hold part of the delay line or of the store. A run's
    files are checked against each other first, so these are given to the selection directly."""
    sys.path.insert(0, str(SCRIPT.parent))
    import power_budget
    store = {name: [] for name in power_budget.X_STORE}
    line = {name: [] for name in power_budget.X_LINE}
    cases = [("a store without its pointer", {"view_stage.x_entry": []}),
             ("a delay line without x7_q", {name: [] for name in power_budget.X_LINE if name != "view_stage.x7_q"}),
             ("both the delay line and the store", {**store, **line}),
             ("neither", {"view_stage.rec_data": []})]
    failed = 0
    for what, groups in cases:
        try:
            power_budget.x_line(groups)
            refused, message = False, "accepted"
        except power_budget.Fault as error:
            message = str(error)
            refused = message.startswith("the x line is neither")
        print(f"{'pass' if refused else 'FAIL'} x line of {what}: {message}")
        failed += not refused
    for what, groups, expected in (("the store", store, power_budget.X_STORE), ("the delay line", line, power_budget.X_LINE)):
        names = power_budget.x_line(groups)[0]
        print(f"{'pass' if names == expected else 'FAIL'} x line of {what}: {len(names)} groups")
        failed += names != expected
    return len(cases) + 2, failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, type=Path)
    parser.add_argument("--layout", required=True, type=Path)
    parser.add_argument("--design", default="tsu")
    parser.add_argument("--workload", default=ROOT / "tests/cases/workload.hex", type=Path)
    parser.add_argument("--scratch", required=True, type=Path)
    args = parser.parse_args()

    failed = 0
    run, layout, workload = copy_case(args.run, args.layout, args.design, args.workload, args.scratch / "plain")
    status, message = run_script({"run": run, "layout": layout, "workload": workload}, args.design)
    print(f"{'pass' if status == 0 else 'FAIL'} plain copy: exit {status}" + ("" if status == 0 else f", {message}"))
    failed += status != 0
    for fault in FAULTS:
        folder = args.scratch / fault.__name__
        run, layout, workload = copy_case(args.run, args.layout, args.design, args.workload, folder)
        case = {"run": run, "layout": layout, "workload": workload, "design": args.design}
        what, expected = fault(case)
        status, message = run_script(case, args.design)
        refused = status == 1 and message.startswith("power_budget: ") and expected in message
        print(f"{'pass' if refused else 'FAIL'} {what}: exit {status}, {message}"
              + ("" if refused else f" (expected '{expected}')"))
        failed += not refused
        shutil.rmtree(folder)
    count, x_failed = x_line_cases()
    failed += x_failed
    total = len(FAULTS) + 1 + count
    print(f"power_budget faults: {total - failed} of {total} as expected")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
