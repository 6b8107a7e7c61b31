#!/usr/bin/env python3
"""Writes runs/signoff.csv, the main figures that sign-off's record check compares, from a run's report.json."""

import argparse
import json
import sys

FIGURES = [
    "bench_latency_cycles", "bench_view_records_per_cycle", "cell_area_um2", "core_area_um2",
    "die_area_um2", "excepted_endpoints", "exceptions", "hold_slack_ns", "max_delays_ns",
    "period_ns", "power_mw", "setup_slack_ns", "synth_cells", "timed_endpoints", "wire_length_um",
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="report.json of a whole sign-off run")
    parser.add_argument("--out", default="runs/signoff.csv")
    args = parser.parse_args()
    try:
        with open(args.report) as handle:
            report = json.load(handle)
        name = report["name"]
        figures = report["figures"]
        missing = [figure for figure in FIGURES if figure not in figures]
    except (OSError, ValueError, KeyError) as error:
        print(f"record_figures: cannot read {args.report}: {error}")
        return 2
    if missing:
        print(f"record_figures: {args.report} lacks {', '.join(missing)}")
        return 1
    with open(args.out, "w") as handle:
        handle.write("name,figure,value\n")
        for figure in FIGURES:
            value = figures[figure]
            text = f"{value:g}" if isinstance(value, float) and not value.is_integer() else f"{int(value)}"
            if figure in ("cell_area_um2", "core_area_um2", "die_area_um2", "power_mw", "wire_length_um"):
                text = f"{value:.6g}"
            handle.write(f"{name},{figure},{text}\n")
    print(f"record_figures: {len(FIGURES)} figures of {name} written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
