#!/usr/bin/env python3
"""Layer digests of a GDS: writes them, or checks a GDS against a digest file on every layer or below M1 only."""

import argparse
import hashlib
import multiprocessing
import sys
import time
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

import klayout
import klayout.db as db

sys.path.insert(0, str(Path(__file__).resolve().parent))
from gds_xor import PLATFORM, CheckError, read_layer_map  # noqa: E402

GENERATOR = "scripts/gds_digest.py"

# Kit layer numbers below M1, bottom up, then the markers that only an
# instance or the outline can change. The markers go with the base layers
# because a metal-only change must leave them alone as well.
BELOW_M1 = {
    1: "well", 3: "substrate", 2: "fin", 11: "active", 12: "N select", 13: "P select",
    97: "SLVT", 98: "LVT", 110: "SRAM Vt", 88: "SDT", 7: "gate", 8: "dummy gate", 10: "gate cut",
    16: "LIG", 17: "LISD", 18: "V0", 29: "V0 label",
    99: "SRAM marker", 100: "cell boundary", 101: "cell text", 235: "die area",
}
METAL = {
    19: "M1", 21: "V1", 20: "M2", 25: "V2", 30: "M3", 35: "V3", 40: "M4", 45: "V4", 50: "M5",
    55: "V5", 60: "M6", 65: "V6", 70: "M7", 75: "V7", 80: "M8", 85: "V8", 90: "M9", 95: "V9",
}
PURPOSES = {0: "drawing", 2: "label", 3: "net", 4: "blockage", 251: "pin"}


def place(key, layer_map):
    """Stack class of a layer/datatype, 'base' or 'metal'; None if it has no place."""
    number, datatype = key
    if datatype not in PURPOSES and key not in layer_map:
        return None
    if number in BELOW_M1:
        return "base"
    if number in METAL:
        return "metal"
    return None


def layer_name(key, layer_map):
    names = layer_map.get(key)
    if names:
        return names[0]
    number, datatype = key
    stack = BELOW_M1.get(number) or METAL.get(number)
    return f"{stack} {PURPOSES.get(datatype, datatype)}"


def label(key):
    return f"{key[0]}/{key[1]}"


# Digest of one layer
#
# Polygons are merged flat in database units, so neither the hierarchy, the
# cell names nor the way a shape is cut into pieces enters the digest. Each
# merged polygon is taken in KLayout's normal form (hull clockwise from its
# lowest-leftmost point) with its holes sorted. Texts enter as string and
# position. The sorted items are hashed with SHA-256.

LAYOUT = {}


def open_layout(path):
    if not Path(path).is_file():
        raise CheckError(f"{path}: no such file")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise CheckError(f"{path}: {error}") from None
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CheckError(f"{path}: {len(tops)} top cells ({' '.join(cell.name for cell in tops[:5])})")
    return layout, tops[0]


def polygon_items(region):
    text = region.to_s(region.count() + 1)
    if not text:
        return []
    items = text[1:-1].split(");(")
    for index, item in enumerate(items):
        if "/" in item:
            hull, *holes = item.split("/")
            items[index] = "/".join([hull] + sorted(holes))
    return items


def digest_layer(key):
    layout, top = LAYOUT["layout"], LAYOUT["top"]
    index = layout.find_layer(*key)
    started = time.monotonic()
    region = db.Region(top.begin_shapes_rec(index))
    region.remove_properties()
    items = ["P(" + item + ")" for item in polygon_items(region.merged())]
    texts = db.Texts(top.begin_shapes_rec(index))
    items += [f"T{text.string!r} {text.x} {text.y}" for text in texts.each()]
    items.sort()
    digest = hashlib.sha256("\n".join(items).encode()).hexdigest()
    return key, len(items), digest, time.monotonic() - started


def layers_of(layout, top):
    """Layer/datatype pairs that hold a shape under the top cell."""
    present = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if not top.begin_shapes_rec(index).at_end():
            present.append((info.layer, info.datatype))
    return sorted(present)


def flat_counts(layout, top):
    """Shapes of each layer in the flattened top cell, to hand out the largest layers first."""
    occurrences = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        if index not in occurrences:
            continue
        for instance in layout.cell(index).each_inst():
            child = instance.cell_index
            occurrences[child] = occurrences.get(child, 0) + occurrences[index] * instance.size()
    counts = {}
    for index, times in occurrences.items():
        cell = layout.cell(index)
        for layer in layout.layer_indexes():
            counts[layer] = counts.get(layer, 0) + times * cell.shapes(layer).size()
    return counts


def digests(keys, jobs, layout, top):
    counts = flat_counts(layout, top)
    order = sorted(keys, key=lambda key: -counts[layout.find_layer(*key)])
    LAYOUT["layout"], LAYOUT["top"] = layout, top
    if jobs <= 1:
        results = [digest_layer(key) for key in order]
    else:
        # Forked workers share the layout already read.
        with ProcessPoolExecutor(max_workers=jobs, mp_context=multiprocessing.get_context("fork")) as pool:
            results = list(pool.map(digest_layer, order))
    return {key: (count, digest, seconds) for key, count, digest, seconds in results}


# Digest file

def read_digest_file(path, layer_map):
    try:
        lines = Path(path).read_text().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise CheckError(f"{path}: {error}") from None
    if not lines or GENERATOR not in lines[0]:
        raise CheckError(f"{path}: first line does not name {GENERATOR}")
    header = {}
    entries = {}
    for number, line in enumerate(lines[1:], start=2):
        if line.startswith("#"):
            words = line[1:].split()
            if len(words) == 2 and words[0] in ("dbu", "top", "klayout"):
                header[words[0]] = words[1]
            continue
        words = line.split(maxsplit=4)
        try:
            layer, datatype = (int(value) for value in words[0].split("/"))
            stack, count, digest = words[1], int(words[2]), words[3]
        except (ValueError, IndexError):
            raise CheckError(f"{path}:{number}: unparsed line: {line}") from None
        key = (layer, datatype)
        if len(digest) != 64 or any(character not in "0123456789abcdef" for character in digest):
            raise CheckError(f"{path}:{number}: not a SHA-256 digest: {digest}")
        if key in entries:
            raise CheckError(f"{path}:{number}: layer {label(key)} twice")
        if place(key, layer_map) != stack:
            raise CheckError(f"{path}:{number}: layer {label(key)} is {place(key, layer_map) or 'not in the stack'}, "
                             f"the file says {stack}")
        entries[key] = (count, digest)
    if "dbu" not in header:
        raise CheckError(f"{path}: no '# dbu' line")
    if not entries:
        raise CheckError(f"{path}: no layers")
    return header, entries


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mode", choices=["write", "check"])
    parser.add_argument("gds")
    parser.add_argument("--digest", required=True, help="digest file to write or to check against")
    parser.add_argument("--below-m1", action="store_true", help="check only the layers below M1 and the markers")
    parser.add_argument("--jobs", type=int, default=2, help="worker processes, one layer at a time each")
    parser.add_argument("--properties", default=str(PLATFORM / "KLayout" / "asap7.lyp"), help="layer properties")
    parser.add_argument("--technology", default=str(PLATFORM / "KLayout" / "asap7.lyt"), help="technology file")
    parser.add_argument("--report", help="also write the output to this file")
    parser.add_argument("--run", help="run and commit that made the GDS, written into the digest file's header")
    arguments = parser.parse_args()

    started = time.monotonic()
    lines = []

    def say(text=""):
        lines.append(text)
        print(text, flush=True)

    def finish(code):
        if arguments.report:
            Path(arguments.report).write_text("\n".join(lines) + "\n")
        return code

    try:
        layer_map = read_layer_map(arguments.properties, arguments.technology)
        if arguments.mode == "check":
            header, committed = read_digest_file(arguments.digest, layer_map)
        layout, top = open_layout(arguments.gds)
        present = layers_of(layout, top)
        if not present:
            raise CheckError(f"{arguments.gds}: the layout is empty")
        unplaced = [key for key in present if place(key, layer_map) is None]
        if unplaced:
            raise CheckError("layers that have no place in the stack: " +
                             ", ".join(f"{label(key)} ({', '.join(layer_map.get(key, [])) or 'no name'})"
                                       for key in unplaced))
        dbu = f"{layout.dbu:.6g}"
        if arguments.mode == "check" and header["dbu"] != dbu:
            raise CheckError(f"database unit {dbu} um, the digest file has {header['dbu']} um")

        scope = {"base"} if arguments.below_m1 else {"base", "metal"}
        wanted = [key for key in present if place(key, layer_map) in scope]
        computed = digests(wanted, arguments.jobs, layout, top)
    except CheckError as error:
        say(f"gds_digest: ERROR: {error}")
        return finish(2)

    digest_time = time.monotonic() - started
    ordered = sorted(computed, key=lambda key: (place(key, layer_map) != "base", key))

    if arguments.mode == "write":
        text = [f"# Generated by {GENERATOR} write from {arguments.gds}; do not edit.",
                "# SHA-256 of each layer's merged polygons and texts in the flattened top cell, in database units.",
                f"# dbu {dbu}", f"# top {top.name}", f"# klayout {klayout.__version__}",
                *([f"# run {arguments.run}"] if arguments.run else []),
                "# layer stack shapes digest name"]
        for key in ordered:
            count, digest, _ = computed[key]
            text.append(f"{label(key):8} {place(key, layer_map):5} {count:8} {digest} {layer_name(key, layer_map)}")
        try:
            Path(arguments.digest).parent.mkdir(parents=True, exist_ok=True)
            Path(arguments.digest).write_text("\n".join(text) + "\n")
        except OSError as error:
            say(f"gds_digest: ERROR: {error}")
            return finish(2)
        say(f"gds_digest: wrote {len(computed)} layers of {arguments.gds} (top {top.name}) to {arguments.digest} "
            f"in {digest_time:.1f} s on {arguments.jobs} processes")
        return finish(0)

    # check
    say(f"GDS    {arguments.gds} (top {top.name}, dbu {dbu} um, klayout {klayout.__version__})")
    say(f"digest {arguments.digest} (top {header.get('top', '-')}, klayout {header.get('klayout', '-')})")
    say(f"scope  {'layers below M1 and markers' if arguments.below_m1 else 'every layer'}")
    say()
    say(f"{'layer':8} {'stack':5} {'result':13} {'file':>8} {'GDS':>8}  name")
    tally = {"equal": 0, "different": 0, "missing": 0, "extra": 0, "not compared": 0}
    for key in sorted(set(committed) | set(present), key=lambda key: (place(key, layer_map) != "base", key)):
        stack = place(key, layer_map)
        if stack not in scope:
            result = "not compared"
            file_count, gds_count = committed[key][0] if key in committed else "-", "-"
        elif key not in committed:
            result, file_count, gds_count = "extra", "-", computed[key][0]
        elif key not in computed:
            result, file_count, gds_count = "missing", committed[key][0], "-"
        else:
            file_count, gds_count = committed[key][0], computed[key][0]
            result = "equal" if committed[key] == computed[key][:2] else "different"
        tally[result] += 1
        say(f"{label(key):8} {stack:5} {result:13} {file_count:>8} {gds_count:>8}  {layer_name(key, layer_map)}")
    say()
    failures = tally["different"] + tally["missing"] + tally["extra"]
    say(f"run time {time.monotonic() - started:.1f} s on {arguments.jobs} processes")
    summary = (f"{tally['equal']} equal, {tally['different']} different, {tally['missing']} missing, "
               f"{tally['extra']} extra, {tally['not compared']} not compared")
    say(f"gds_digest: {'FAIL' if failures else 'PASS'}, {summary}")
    return finish(1 if failures else 0)


if __name__ == "__main__":
    # A crash must read as an error of the check, never as a difference.
    try:
        sys.exit(main())
    except Exception as error:
        print(f"gds_digest: ERROR: {type(error).__name__}: {error}")
        sys.exit(2)
