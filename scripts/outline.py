#!/usr/bin/env python3
"""Core outline of Bamako-TSU on the site and row grid from a routed cell area, against a die-area budget."""

import argparse
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from utilization import LayoutError, flow_settings, read_layout, utilization  # noqa: E402

SITE = "asap7sc7p5t"


def site_grid(settings):
    """Width and height of the core site, as the kit's LEF gives them."""
    for path in settings["TECH_LEF"].split() + settings["SC_LEFS"].split():
        text = Path(path).read_text()
        match = re.search(rf"^SITE\s+{SITE}\b(.*?)^END\s+{SITE}", text, re.M | re.S)
        if match:
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(1))
            if size is None:
                raise LayoutError(f"site {SITE} in {path} has no SIZE")
            return float(size.group(1)), float(size.group(2))
    raise LayoutError(f"no LEF names the site {SITE}")


def areas_from_log(path):
    """Standard cells and SRAMs from the output of scripts/utilization.py."""
    text = Path(path).read_text()
    match = re.search(r"standard cells ([\d.]+) um2, SRAMs ([\d.]+) um2", text)
    if match is None:
        raise LayoutError(f"{path} has no line of standard cells and SRAMs")
    return float(match.group(1)), float(match.group(2))


def outline(cells, srams, target, aspect, site_width, row_height, margin):
    core = (cells + srams) / target
    sites = round(math.sqrt(core / aspect) / site_width)
    rows = round(math.sqrt(core * aspect) / row_height)
    width = sites * site_width
    height = rows * row_height
    margin = round(margin / row_height) * row_height
    return {"sites": sites, "rows": rows, "width": width, "height": height, "margin": margin,
            "die_width": width + 2 * margin, "die_height": height + 2 * margin,
            "utilization": (cells + srams) / (width * height), "aspect": height / width}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--def", dest="def_path", help="a routed DEF, measured as scripts/utilization.py does")
    source.add_argument("--log", help="the output of scripts/utilization.py on a routed DEF")
    source.add_argument("--cells", type=float, help="routed standard-cell area (um2), taps in, fill and decap out")
    parser.add_argument("--sram", type=float, help="SRAM area (um2) beside --cells; SRAM_AREA by default")
    parser.add_argument("--max-die", type=float, required=True, help="die-area budget (um2)")
    parser.add_argument("--config", default="flow/config.mk")
    args = parser.parse_args()

    try:
        settings = flow_settings(args.config)
        if args.def_path:
            cells, srams, _, _ = utilization(*read_layout(args.def_path, settings))
        elif args.log:
            cells, srams = areas_from_log(args.log)
        else:
            cells = args.cells
            srams = args.sram if args.sram is not None else float(settings["SRAM_AREA"])
        site_width, row_height = site_grid(settings)
        result = outline(cells, srams, float(settings["TARGET_UTILIZATION"]), float(settings["ASPECT_RATIO"]),
                         site_width, row_height, float(settings["DIE_MARGIN"]))
    except (LayoutError, OSError, KeyError, ValueError) as error:
        print(f"outline: cannot derive: {error}")
        return 2

    die = result["die_width"] * result["die_height"]
    print(f"outline: standard cells {cells:.1f} um2, SRAMs {srams:.1f} um2, "
          f"site {site_width} x {row_height} um, margin {result['margin']:.2f} um")
    print(f"CORE_WIDTH = {result['width']:.3f}")
    print(f"CORE_HEIGHT = {result['height']:.3f}")
    print(f"outline: core {result['sites']} sites by {result['rows']} rows, {result['width'] * result['height']:.1f} um2, "
          f"aspect {result['aspect']:.3f}, utilization {100 * result['utilization']:.2f}%")
    print(f"outline: die {result['die_width']:.3f} x {result['die_height']:.3f} um, {die:.1f} um2 "
          f"(budget {args.max_die:.0f} um2)")
    if die > args.max_die:
        print(f"outline: FAIL, the die is {die - args.max_die:.1f} um2 over the budget")
        return 1
    print("outline: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
