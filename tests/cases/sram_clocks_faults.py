#!/usr/bin/env python3
"""Runs make sram-clocks on bad copies of a layout and its parasitics, one fault each, and on a plain copy."""

import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]


def run_check(build, spef_dir, extra, log):
    command = ["make", "--no-print-directory", "sram-clocks", f"BUILD_DIR={build}", f"PORT_CLOCKS_SPEF_DIR={spef_dir}"]
    command += extra
    result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=900)
    log.write_text(result.stdout)
    return result.returncode, result.stdout


def layout_copy(source, folder, netlist_text=None):
    """A build folder with the final netlist, linked or replaced, and a logs folder of its own."""
    shutil.rmtree(folder, ignore_errors=True)
    (folder / "final").mkdir(parents=True)
    (folder / "logs").mkdir()
    target = folder / "final" / "tsu.v"
    if netlist_text is None:
        target.symlink_to((source / "final" / "tsu.v").resolve())
    else:
        target.write_text(netlist_text)
    return folder


def spef_copy(source, folder, missing=()):
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    for corner in ("SS", "FF"):
        if corner not in missing:
            (folder / f"{corner}.spef").symlink_to((source / f"{corner}.spef").resolve())
    return folder


def hold_buffer_on_input(text):
    """Renames the cell that drives copy_a_low's wen_in to a hold buffer's name."""
    macro = re.search(r"fakeregfile_128x64 \\vertex_buffer\.copy_a_low\.macro .*?\);", text, re.S)
    if not macro:
        raise SystemExit("sram_clocks_faults: FAIL, copy_a_low's macro is not in the netlist")
    net = re.search(r"\.wen_in\(([^)]+)\)", macro.group(0))
    if not net:
        raise SystemExit("sram_clocks_faults: FAIL, copy_a_low's wen_in is not connected")
    name = re.escape(net.group(1).strip())
    driver = re.search(r"\n (\w+) (\\?\S+)\s+\([^;]*?\.Y\(" + name + r"\)", text)
    if not driver:
        raise SystemExit(f"sram_clocks_faults: FAIL, no cell drives {net.group(1)} from a Y pin")
    start = driver.start(2)
    return text[:start] + "hold_fault_0" + text[driver.end(2):]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", type=Path, required=True, help="layout build folder with final/tsu.v")
    parser.add_argument("--spef", type=Path, required=True, help="folder of the sign-off run's SS and FF parasitics")
    parser.add_argument("--scratch", type=Path, required=True)
    arguments = parser.parse_args()
    build = arguments.build.resolve()
    spef = arguments.spef.resolve()
    scratch = (ROOT / arguments.scratch).resolve() if not arguments.scratch.is_absolute() else arguments.scratch
    scratch.mkdir(parents=True, exist_ok=True)
    text = (build / "final" / "tsu.v").read_text()

    cases = [
        ("plain copy", None, (), [], None),
        ("write bound under the write clock", None, (), ["SRAM_WRITE_MAX_SS=150"],
         "write clock latency up to"),
        ("read window above the read clock", None, (), ["SRAM_READ_WINDOW_FF=130 200"],
         "read clock latency"),
        ("hold buffer driving copy_a_low's wen_in", hold_buffer_on_input(text), (), [],
         "hold buffers stand in the SRAM input cones"),
        ("read setup short of what the view leaves out", None, (), ["SRAM_LEFT_OUT=LEFT_OUT_READ_SETUP=900 "
         "LEFT_OUT_READ_HOLD=41 LEFT_OUT_INPUT_HOLD=38"], "read setup slack"),
        ("no FF parasitics", None, ("FF",), [], None),
    ]
    failures = 0
    for index, (label, netlist, missing, extra, expected) in enumerate(cases):
        folder = scratch / f"case{index}"
        layout = layout_copy(build, folder / "build", netlist)
        spef_dir = spef_copy(spef, folder / "spef", missing)
        status, output = run_check(layout, spef_dir, extra, folder / "check.log")
        if index == 0:
            good = status == 0 and output.count("sram_clocks PASS") == 2
            print(f"{label}: {'passed' if good else 'FAILED'} (exit {status})")
            failures += 0 if good else 1
            continue
        caught = status != 0
        named = expected is None or expected in output
        if caught and named:
            print(f"{label}: failed as expected (exit {status})")
        else:
            failures += 1
            print(f"{label}: NOT CAUGHT (exit {status}{'' if named else ', without: ' + expected})")
    if failures:
        print(f"sram_clocks_faults: FAIL, {failures} of {len(cases)} cases wrong, logs in {scratch}")
        sys.exit(1)
    print(f"sram_clocks_faults: PASS, {len(cases)} of {len(cases)} cases as expected")


if __name__ == "__main__":
    main()
