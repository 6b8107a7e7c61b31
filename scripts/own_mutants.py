#!/usr/bin/env python3
"""Runs the mutants and the gate rule faults of tests/cases, each on its own copy of the design."""

import argparse
import json
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
CONFIG = "signoff/tsu_mutant.toml"

# Each bad input of the gate rules must fail the clock gating testbench on the
# gate or rule named here.
GATE_FAULTS = {
    "gate_rule_memory_idle": "write_gate passed an edge it should have held",
    "gate_rule_read_b_schedule": "read_gate passed an edge it should have held",
    "gate_rule_output_group": "gate output_stage.g_output[3].data_gate",
    "gate_rule_record_culled": "gate output_stage.g_entry[",
    "gate_rule_queue_pointer": "gate shared_stage.queue[",
    "gate_rule_cfg_pending": "gate configuration.cfg_gate clocked",
    "gate_rule_shadow_page": "shadow_gate clocked",
    "gate_rule_commit_reload": "gate ring.committed_gate clocked",
    "gate_rule_unruled": "clock gate vertex_buffer.gate_memory_b has no rule",
}


def run(command, log, timeout):
    with open(log, "w") as stream:
        try:
            return subprocess.run(command, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            stream.write(f"\nown_mutants: no end within {timeout} s\n")
            return None


def make_copy(name, patch, out):
    command = [sys.executable, "scripts/eco_copy.py", "--out", str(out)]
    if patch is not None:
        command += ["--extra", str(patch.relative_to(ROOT))]
    out.mkdir(parents=True, exist_ok=True)
    if run(command, out / "copy.log", 300) != 0:
        return f"{name}: the copy could not be made, see {out / 'copy.log'}"
    return None


def top_level(out):
    """Verdict of the top-level testbench through the sign-off command: (caught, text) or (None, error)."""
    report = out / "signoff" / "report.json"
    report.unlink(missing_ok=True)
    status = run(["signoff", "run", CONFIG, "--only", "bench", "-D", f"copy={out.relative_to(ROOT)}",
                  "--out", str((out / "signoff").relative_to(ROOT))], out / "signoff.log", 1800)
    if status is None or not report.is_file():
        return None, f"the sign-off run gave no report, see {out / 'signoff.log'}"
    items = json.loads(report.read_text())["checks"].get("bench", {}).get("items", [])
    runs = [item for item in items if item["name"].startswith("run/")]
    failed = [item for item in runs if item["status"] != "pass"]
    if not runs:
        return None, f"no bench run was judged, see {out / 'signoff.log'}"
    if status == 0 and not failed:
        return False, f"passed {len(runs)} runs"
    if not failed:
        return None, f"the sign-off run failed outside the bench runs, see {out / 'signoff.log'}"
    first = failed[0]["text"].split("; see ")[0]
    return True, f"failed {len(failed)} of {len(runs)} runs, first {failed[0]['name'][4:]}: {first[:160]}"


def gate_bench(out):
    """Verdict of the clock gating testbench: (caught, text, log) or (None, error, log)."""
    status = run(["tools/gate_bench.sh", "--design", str((out / "design.json").relative_to(ROOT)),
                  "--work", str((out / "gate").relative_to(ROOT)), "--threads", "1"], out / "gate.log", 600)
    logs = sorted((out / "gate").glob("seed*.log"))
    text = "".join(log.read_text(errors="replace") for log in logs)
    if status == 0:
        return False, "passed", text
    if "BENCH FAIL" not in text and "did not end" not in (out / "gate.log").read_text():
        return None, f"the gate bench did not run, see {out / 'gate.log'}", text
    errors = [line.split(": ", 1)[1] for line in text.splitlines() if " ERROR " in line]
    assertions = [line for line in text.splitlines() if line.startswith("ERROR:")]
    if errors:
        return True, errors[0], text
    if assertions:
        return True, f"an RTL assertion alone: {assertions[0]}", text
    return True, "no end within the time-out", text


def mutant(patch, work):
    name = patch.stem if patch is not None else "unpatched"
    out = work / name
    error = make_copy(name, patch, out)
    if error:
        return {"name": name, "error": error}
    top, top_text = top_level(out)
    gate, gate_text, _ = gate_bench(out)
    result = {"name": name, "top": top, "top_text": top_text, "gate": gate, "gate_text": gate_text}
    if top is None or gate is None:
        result["error"] = top_text if top is None else gate_text
    return result


def fault(patch, work):
    name = patch.stem
    out = work / name
    error = make_copy(name, patch, out)
    if error:
        return {"name": name, "error": error}
    gate, gate_text, text = gate_bench(out)
    result = {"name": name, "gate": gate, "gate_text": gate_text, "expected": GATE_FAULTS[name]}
    if gate is None:
        result["error"] = gate_text
    else:
        result["named"] = GATE_FAULTS[name] in text
    return result


def verdict(caught):
    return {True: "caught", False: "missed", None: "error"}[caught]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "gates" / "mutants")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--only", nargs="*", help="patch names to run, without .patch")
    arguments = parser.parse_args()
    work = arguments.work if arguments.work.is_absolute() else ROOT / arguments.work
    work.mkdir(parents=True, exist_ok=True)

    patches = sorted(CASES.glob("mutant_*.patch")) + sorted(CASES.glob("eco_mutant_*.patch"))
    faults = [CASES / f"{name}.patch" for name in GATE_FAULTS]
    if arguments.only:
        patches = [patch for patch in patches if patch.stem in arguments.only]
        faults = [patch for patch in faults if patch.stem in arguments.only]
    for patch in faults:
        if not patch.is_file():
            sys.exit(f"own_mutants: FAIL, no {patch.relative_to(ROOT)}")

    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        reference = pool.submit(mutant, None, work)
        mutants = [pool.submit(mutant, patch, work) for patch in patches]
        checks = [pool.submit(fault, patch, work) for patch in faults]
        reference = reference.result()
        mutants = [future.result() for future in mutants]
        checks = [future.result() for future in checks]

    lines = []
    problems = []
    if reference.get("error") or reference["top"] or reference["gate"]:
        problems.append(f"the unpatched copy does not pass: {reference.get('error') or reference['top_text']}; "
                        f"gate bench {reference.get('gate_text')}")
    lines.append(f"unpatched copy: top-level bench {reference.get('top_text')}, gate bench {reference.get('gate_text')}")

    lines.append("")
    lines.append("mutants")
    survivors = 0
    for result in mutants:
        if "error" in result:
            problems.append(f"{result['name']}: {result['error']}")
            lines.append(f"  {result['name']}: ERROR, {result['error']}")
            continue
        caught = result["top"] or result["gate"]
        survivors += 0 if caught else 1
        lines.append(f"  {result['name']}: {'caught' if caught else 'SURVIVED'}")
        lines.append(f"    top-level bench {verdict(result['top'])}: {result['top_text']}")
        lines.append(f"    gate bench {verdict(result['gate'])}: {result['gate_text']}")
    caught_count = len(mutants) - survivors - sum(1 for result in mutants if "error" in result)
    lines.append(f"  {caught_count} of {len(mutants)} mutants caught, "
                 f"{sum(1 for result in mutants if result.get('top'))} by the top-level bench, "
                 f"{sum(1 for result in mutants if result.get('gate'))} by the gate bench")
    if survivors:
        problems.append(f"{survivors} mutants survived")

    lines.append("")
    lines.append("gate rule faults")
    for result in checks:
        if "error" in result:
            problems.append(f"{result['name']}: {result['error']}")
            lines.append(f"  {result['name']}: ERROR, {result['error']}")
        elif not result["gate"]:
            problems.append(f"{result['name']}: the gate bench passed")
            lines.append(f"  {result['name']}: NOT CAUGHT, the gate bench passed")
        elif not result["named"]:
            problems.append(f"{result['name']}: the gate bench failed, but not on '{result['expected']}'")
            lines.append(f"  {result['name']}: WRONG RULE, {result['gate_text']}")
        else:
            lines.append(f"  {result['name']}: caught, {result['gate_text']}")

    text = "\n".join(lines) + "\n"
    (work / "summary.txt").write_text(text)
    sys.stdout.write(text)
    if problems:
        print("own_mutants: FAIL, " + "; ".join(problems))
        sys.exit(1)
    print(f"own_mutants: PASS, {len(mutants)} mutants caught and {len(checks)} gate rule faults failed on their rule")


if __name__ == "__main__":
    main()
