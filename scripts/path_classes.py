#!/usr/bin/env python3
"""Setup endpoints by stage group and by path class, from scripts/failing_endpoints.tcl."""

import argparse
import re
import sys
from collections import defaultdict

# Path classes, first match wins. Each rule tests the endpoint and the
# startpoint of the endpoint's worst path. A scan input is classed as the
# chain before its register's own class, since only hold checks find it.
PORT_GROUPS = [("vtx_", "port vtx_*"), ("prim_", "port prim_*"), ("rast_", "port rast_*"),
               ("ring_", "port ring_*"), ("scan_", "port scan_*")]
CLASSES = [
    ("scan chain", lambda end, start: end.endswith("/SI")),
    ("SRAM read", lambda end, start: "vertex_buffer." in start and "/r" in start and ".macro" in start),
    ("SRAM write", lambda end, start: "vertex_buffer." in end and ".macro/" in end),
    ("freeze and clock gate enables", lambda end, start: end.endswith("/ENA") or "freeze" in end),
    ("push to ready", lambda end, start: re.search(r"(vtx|prim)_ready", end) is not None),
    ("determinant", lambda end, start: re.search(
        r"determinant_multiply|determinant_q|determinant\d|magnitude\d_q|sign\d_q", end) is not None),
    ("reciprocal", lambda end, start: re.search(r"area_reciprocal|reciprocal_q", end) is not None),
    ("gradients", lambda end, start: re.search(r"dzd[xy]", end) is not None),
    ("output queue and register", lambda end, start: end.startswith("output_stage.")),
    ("x and y deltas", lambda end, start: re.search(r"dx\d|dy\d|right_x|x1_q", end) is not None),
    ("box and record", lambda end, start: re.search(
        r"rec_data|rec_culled|rec_empty|box|clip|vertex_[xy](min|max)", end) is not None),
    ("FP32 operators", lambda end, start: re.search(
        r"multiply|subtract|convert|area_q|area\d|fx\d|fy\d|shared_dz|shared_nx|ny\d*_q|ny_product|product\d", end) is not None),
    ("configuration crossing", lambda end, start: re.match(
        r"configuration\.(cfg\[|request_sync)|ring\.(ack_sync|reload_sync)", end) is not None),
    ("register ring", lambda end, start: end.startswith("ring.")),
    ("carried data", lambda end, start: re.match(
        r"view_stage\.x\d+_q|shared_stage\.queue|vertex_port\.stage|primitive_port\.|vertex_select\.(middle|set)_", end) is not None),
]


def port_group(name):
    base = name.split("[")[0]
    for prefix, label in PORT_GROUPS:
        if base.startswith(prefix):
            return label
    return f"port {base}"


def is_port(name):
    return "/" not in name and "." not in name.split("[")[0]


def classify(end, start):
    if is_port(end):
        return port_group(end)
    if is_port(start):
        return port_group(start)
    for label, rule in CLASSES:
        if rule(end, start):
            return label
    return "other"


def stage_group(end, start):
    name = start if is_port(end) else end
    if is_port(name):
        return "ports"
    return name.split(".")[0].split("/")[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("endpoints")
    parser.add_argument("--list-other", action="store_true", help="print every endpoint of class other")
    arguments = parser.parse_args()

    rows = []
    total = None
    worst = None
    limit = None
    with open(arguments.endpoints) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "endpoint" and len(fields) == 4:
                rows.append((float(fields[1]), fields[2], fields[3]))
            elif fields[0] == "total" and len(fields) == 2:
                total = int(fields[1])
            elif fields[0] == "worst" and len(fields) == 2:
                worst = float(fields[1])
            elif fields[0] == "limit" and len(fields) == 2:
                limit = float(fields[1])
            else:
                sys.exit(f"path_classes: {arguments.endpoints}:{number}: unread line: {line.rstrip()}")
    if total is None or worst is None or limit is None:
        sys.exit(f"path_classes: {arguments.endpoints} has no total, worst or limit line, so the report is cut short")
    if total != len(rows):
        sys.exit(f"path_classes: {arguments.endpoints} lists {len(rows)} endpoints but says {total}")

    by_class = defaultdict(list)
    by_group = defaultdict(list)
    by_both = defaultdict(list)
    for slack, end, start in rows:
        label = classify(end, start)
        group = stage_group(end, start)
        by_class[label].append(slack)
        by_group[group].append(slack)
        by_both[(group, label)].append(slack)
        if arguments.list_other and label == "other":
            print(f"other {slack:.2f} {end} from {start}")

    def table(title, data):
        width = max([len(title)] + [len(str(key)) for key in data])
        print(f"{title:<{width}}  failing  worst (ps)  under {limit:.0f} ps")
        for key, slacks in sorted(data.items(), key=lambda item: min(item[1])):
            failing = sum(1 for slack in slacks if slack < 0)
            print(f"{key:<{width}}  {failing:>7}  {min(slacks):>10.1f}  {len(slacks):>11}")
        print()

    failing = sum(1 for slack, _, _ in rows if slack < 0)
    print(f"{failing} failing setup endpoints at SS, worst {worst:.1f} ps; {len(rows)} endpoints under {limit:.0f} ps")
    print()
    table("stage group", by_group)
    table("path class", by_class)
    table("group and class", {f"{group} / {label}": slacks for (group, label), slacks in by_both.items()})


if __name__ == "__main__":
    main()
