#!/usr/bin/env python3
"""XORs the flattened geometry of a base GDS and an ECO GDS layer by layer and holds the base layers to no change."""

import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter
from itertools import islice
from pathlib import Path

import klayout.db as db

PLATFORM = Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
METAL = re.compile(r"^(M[1-9]|V[1-9])$")
# Front-end, local interconnect and contact layers below M1, plus the cell and die markers, which change only if an
# instance or the outline does. V0, the contact from the local interconnect to M1, is drawn by the cells alone.
BASE_NAMES = {"well", "fin", "Gate", "GATE", "Dummy", "GCut", "Active", "Nselect", "Pselect", "LIG", "LISD", "SDT", "V0",
              "SLVT", "LVT", "SRAMVT", "SRAMDRC", "P_SUB", "BOUNDARY", "TEXT", "COMP", "DIEAREA", "Die Area"}
PURPOSES = {"drawing", "pin", "PIN", "label", "net", "blockage"}
LIMIT = 5


class CheckError(Exception):
    pass


def layer_word(name):
    """Layer part of a layer-map name: 'M1 pin' and 'M1.PIN' give M1, 'Die Area' stays as it is."""
    words = name.split()
    if len(words) > 1 and words[-1] in PURPOSES:
        words = words[:-1]
    return " ".join(words).split(".")[0]


def read_layer_map(properties_file, technology_file):
    names = {}
    for entry in ElementTree.parse(properties_file).getroot().iter("properties"):
        source = re.match(r"^\s*(\d+)/(\d+)", entry.findtext("source") or "")
        if not source:
            continue
        key = (int(source.group(1)), int(source.group(2)))
        label = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "").strip()
        names.setdefault(key, [])
        if label:
            names[key].append(label)
    technology = Path(technology_file).read_text()
    for name, layer, datatype in re.findall(r"'([^':]+?)\s*:\s*(\d+)/(\d+)'", technology):
        names.setdefault((int(layer), int(datatype)), []).append(name)
    if not names:
        raise CheckError(f"no layers in {properties_file} or {technology_file}")
    return names


def classify(names):
    classes = set()
    for name in names:
        word = layer_word(name)
        if METAL.match(word):
            classes.add("metal")
        elif word in BASE_NAMES:
            classes.add("base")
        else:
            classes.add(None)
    if len(classes) != 1:
        return None
    return classes.pop()


def load(path):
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
    top = tops[0]
    if top.bbox().empty() or all(top.begin_shapes_rec(index).at_end() for index in layout.layer_indexes()):
        raise CheckError(f"{path}: the layout is empty")
    return layout, top


def flat_texts(top, layer):
    texts = Counter()
    for text in db.Texts(top.begin_shapes_rec(layer)).each():
        texts[(text.string, text.x, text.y)] += 1
    return texts


class Total(db.TileOutputReceiver):
    def __init__(self):
        self.value = 0

    def put(self, ix, iy, tile, value, dbu, clip):
        self.value += value


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="GDS of the base release")
    parser.add_argument("eco", help="GDS of the ECO")
    parser.add_argument("--properties", default=str(PLATFORM / "KLayout" / "asap7.lyp"), help="layer properties")
    parser.add_argument("--technology", default=str(PLATFORM / "KLayout" / "asap7.lyt"), help="technology file")
    parser.add_argument("--threads", type=int, default=4, help="worker threads of the tiled XOR")
    parser.add_argument("--tile", type=float, default=20.0, help="tile size in um")
    parser.add_argument("--report", help="also write the summary to this file")
    arguments = parser.parse_args()

    started = time.monotonic()
    lines = []

    def say(text=""):
        lines.append(text)
        print(text, flush=True)

    try:
        layer_map = read_layer_map(arguments.properties, arguments.technology)
        classes = {key: classify(names) for key, names in layer_map.items()}

        say("base layers of the layer map (must not change):")
        say(f"  {'layer':>8}  name")
        for key in sorted(key for key, kind in classes.items() if kind == "base"):
            say(f"  {key[0]:>4}/{key[1]:<3}  {', '.join(layer_map[key]) or '-'}")
        say("metal and via layers of the layer map (may change):")
        groups = {}
        for key in sorted(key for key, kind in classes.items() if kind == "metal"):
            groups.setdefault(layer_word(layer_map[key][0]), []).append(f"{key[0]}/{key[1]}")
        for word, keys in sorted(groups.items(), key=lambda item: (item[0][0], int(item[0][1:]))):
            say(f"  {word:4} {' '.join(keys)}")
        unclassified = sorted(key for key, kind in classes.items() if kind is None)
        if unclassified:
            say("unclassified in the layer map (an error if present in a GDS): " +
                ", ".join(f"{key[0]}/{key[1]} {', '.join(layer_map[key])}" for key in unclassified))
        say()

        base, base_top = load(arguments.base)
        eco, eco_top = load(arguments.eco)
        read_time = time.monotonic() - started
        if base_top.name != eco_top.name:
            raise CheckError(f"top cells differ: {base_top.name} in the base, {eco_top.name} in the ECO")
        if abs(base.dbu - eco.dbu) > 1e-12:
            raise CheckError(f"database units differ: {base.dbu} in the base, {eco.dbu} in the ECO")

        present = set()
        for layout in (base, eco):
            for index in layout.layer_indexes():
                info = layout.get_info(index)
                key = (info.layer, info.datatype)
                present.add(key)
                if info.name:
                    layer_map.setdefault(key, []).append(info.name)
                    classes[key] = classify(layer_map[key])
        missing = [key for key in present if classes.get(key) is None]
        if missing:
            names = [f"{key[0]}/{key[1]} ({', '.join(layer_map.get(key, [])) or 'no name'})" for key in sorted(missing)]
            raise CheckError(f"layers that the layer map does not classify: {', '.join(names)}")
        absent = sorted(key for key, kind in classes.items() if kind == "base" and key not in present)

        # tiled XOR
        processor = db.TilingProcessor()
        processor.threads = arguments.threads
        processor.dbu = base.dbu
        processor.tile_size(arguments.tile, arguments.tile)
        processor.frame = (base_top.dbbox() + eco_top.dbbox())
        results = {}
        for number, key in enumerate(sorted(present)):
            base_layer = base.find_layer(*key)
            eco_layer = eco.find_layer(*key)
            if base_layer is None:
                base_layer = base.layer(*key)
            if eco_layer is None:
                eco_layer = eco.layer(*key)
            processor.input(f"a{number}", base_top.begin_shapes_rec(base_layer))
            processor.input(f"b{number}", eco_top.begin_shapes_rec(eco_layer))
            result = {"xor": db.Region(), "base area": Total(), "ECO area": Total(),
                      "layers": (base_layer, eco_layer)}
            processor.output(f"x{number}", result["xor"])
            processor.output(f"p{number}", result["base area"])
            processor.output(f"q{number}", result["ECO area"])
            processor.queue(f"_output(x{number}, (a{number} ^ b{number}) & _tile); "
                            f"_output(p{number}, a{number}.area(_tile.bbox)); "
                            f"_output(q{number}, b{number}.area(_tile.bbox))")
            results[key] = result
        xor_started = time.monotonic()
        processor.execute("ECO XOR")
        xor_time = time.monotonic() - xor_started
    except CheckError as error:
        say(f"gds_xor: ERROR: {error}")
        return 2

    # table
    unit = base.dbu * base.dbu
    say(f"base {arguments.base} (top {base_top.name})")
    say(f"ECO  {arguments.eco} (top {eco_top.name})")
    say()
    say(f"{'layer':>8} {'class':6} {'xor shapes':>10} {'xor um2':>12} {'base um2':>12} {'ECO um2':>12}"
        f" {'texts':>7} {'text diff':>9}  name")
    base_changes = 0
    details = []
    for key in sorted(present, key=lambda item: (classes[item] != "base", item)):
        result = results[key]
        xor = result["xor"].merged()
        base_texts = flat_texts(base_top, result["layers"][0])
        eco_texts = flat_texts(eco_top, result["layers"][1])
        text_changes = sum(((base_texts - eco_texts) + (eco_texts - base_texts)).values())
        count = xor.count()
        say(f"{key[0]:>4}/{key[1]:<3} {classes[key]:6} {count:10} {xor.area() * unit:12.4f}"
            f" {result['base area'].value * unit:12.4f} {result['ECO area'].value * unit:12.4f}"
            f" {sum(base_texts.values()):7} {text_changes:9}  {layer_map[key][0]}")
        if count or text_changes:
            if classes[key] == "base":
                base_changes += count + text_changes
            boxes = [polygon.bbox().to_dtype(base.dbu) for polygon in islice(xor.each(), LIMIT)]
            moved_texts = list(((base_texts - eco_texts) + (eco_texts - base_texts)).keys())[:LIMIT]
            details.append(f"  {key[0]}/{key[1]} {classes[key]}: " +
                           "; ".join([str(box) for box in boxes] +
                                     [f"text {string} at ({x * base.dbu:.3f}, {y * base.dbu:.3f})"
                                      for string, x, y in moved_texts]))
    say(f"base layers in neither GDS: {', '.join(f'{layer}/{datatype}' for layer, datatype in absent)}")
    if details:
        say()
        say(f"first differences per layer (at most {LIMIT} of each, um):")
        for line in details:
            say(line)
    say()
    total_time = time.monotonic() - started
    say(f"run time: read {read_time:.1f} s, tiled XOR {xor_time:.1f} s on {arguments.threads} threads "
        f"({arguments.tile:g} um tiles), total {total_time:.1f} s")
    if base_changes:
        say(f"gds_xor: FAIL, {base_changes} differences on base layers")
    else:
        say("gds_xor: PASS, no difference on base layers")

    if arguments.report:
        Path(arguments.report).write_text("\n".join(lines) + "\n")
    return 1 if base_changes else 0


if __name__ == "__main__":
    # A crash must read as an error of the check, never as a difference.
    try:
        sys.exit(main())
    except Exception as error:
        print(f"gds_xor: ERROR: {type(error).__name__}: {error}")
        sys.exit(2)
