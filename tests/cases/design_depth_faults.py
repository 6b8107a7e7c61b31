#!/usr/bin/env python3
"""Bad inputs of scripts/design_depth.py and of the synthesis step's depth check.

Each case must fail with its own message, and the two parts' descriptions
must pass as they stand."""

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "design_depth.py"


def netlist(depth):
    lines = ["module tsu (clk);", "  input clk;"]
    for entry in range(depth):
        for bit in range(2):
            lines.append(f"  DFFHQNx1_ASAP7_75t_R \\output_stage.g_entry[{entry}].record[{bit}]$_DFF_P_  (.CLK(clk));")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def run(arguments, cwd=ROOT):
    result = subprocess.run(arguments, cwd=cwd, text=True, capture_output=True)
    return result.returncode, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--scratch", required=True)
    args = parser.parse_args()
    scratch = Path(args.scratch).resolve()
    shutil.rmtree(scratch, ignore_errors=True)
    scratch.mkdir(parents=True)

    main_design = json.loads((ROOT / "design.json").read_text())

    def description(name, change):
        design = json.loads(json.dumps(main_design))
        change(design)
        path = scratch / name
        path.write_text(json.dumps(design, indent=2) + "\n")
        return str(path)

    def set_depth(value):
        return lambda design: design["defines"].__setitem__("TSU_OUT_QUEUE_DEPTH", value)

    no_define = description("no_define.json", lambda design: design.pop("defines"))
    too_deep = description("too_deep.json", set_depth("6"))
    not_number = description("not_number.json", set_depth("five"))
    other_bench = description("other_bench.json",
                              lambda design: (set_depth("2")(design), design["bench"].__setitem__("seconds", 41)))
    for depth in (2, 5):
        (scratch / f"depth{depth}.v").write_text(netlist(depth))
    (scratch / "no_queue.v").write_text("module tsu (clk);\n  input clk;\nendmodule\n")

    cases = [
        ("description without the define", [no_define], "defines no TSU_OUT_QUEUE_DEPTH"),
        ("depth outside 2 to 5", [too_deep], "outside 2 to 5"),
        ("depth that is not a number", [not_number], "not a whole number"),
        ("compact description that differs in its bench",
         [other_bench, "--same-as", str(ROOT / "design.json")], "differ in 'bench'"),
        ("depth-5 netlist against the compact description",
         [str(ROOT / "design_compact.json"), "--netlist", str(scratch / "depth5.v")], "has an output queue of 5 entries"),
        ("depth-2 netlist against the main description",
         [str(ROOT / "design.json"), "--netlist", str(scratch / "depth2.v")], "has an output queue of 2 entries"),
        ("netlist without a queue",
         [str(ROOT / "design.json"), "--netlist", str(scratch / "no_queue.v")], "has no output queue entry"),
    ]
    failures = 0
    for label, arguments, says in cases:
        status, output = run([sys.executable, str(SCRIPT)] + arguments)
        caught = status != 0 and says in output
        print(f"design_depth_faults: {'caught' if caught else 'MISSED'}: {label}: {output.strip()[:160]}")
        failures += not caught

    # A depth-5 netlist given to the compact part's synthesis step
    status, output = run(["make", "-s", "--no-print-directory", "synth", "PART=compact", "GIVEN_NETLIST=1",
                          f"NETLIST={scratch / 'depth5.v'}", f"BUILD_DIR={scratch / 'build'}"])
    caught = status != 0 and "has an output queue of 5 entries" in output
    print(f"design_depth_faults: {'caught' if caught else 'MISSED'}: depth-5 netlist in the compact build: "
          f"{output.strip().splitlines()[-1][:160] if output.strip() else 'no output'}")
    failures += not caught

    # The descriptions as they stand
    good = [
        [str(ROOT / "design.json")],
        [str(ROOT / "design_compact.json"), "--same-as", str(ROOT / "design.json")],
        [str(ROOT / "design_compact.json"), "--netlist", str(scratch / "depth2.v")],
    ]
    for arguments in good:
        status, output = run([sys.executable, str(SCRIPT)] + arguments)
        print(f"design_depth_faults: {'passes' if status == 0 else 'FAILED'}: {' '.join(Path(a).name for a in arguments)}")
        failures += status != 0

    print(f"design_depth_faults: {'PASS' if failures == 0 else 'FAIL'}, {len(cases) + 1 + len(good) - failures} "
          f"of {len(cases) + 1 + len(good)} as expected")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
