#!/usr/bin/env python3
"""Holds a placed Bamako-TSU layout and the flow's settings to the floorplan and scan targets."""

import argparse
import copy
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from utilization import LayoutError, flow_settings, read_layout, utilization  # noqa: E402

SRAM_WIDTH = 8.36
SRAM_HEIGHT = 33.6
EPSILON = 0.002
# rast_ready and rast_valid stand this close to the middle of the east edge (um)
RAST_CONTROL_REACH = 2.0
RAST_CONTROL = ("rast_ready", "rast_valid")
RAST_DATA = re.compile(r"rast_data\[(\d+)\]")
FLOP = re.compile(r"^(DFF|SDF)")
SCAN_FLOP = re.compile(r"^SDFH")


def near(a, b, tolerance=EPSILON):
    return abs(a - b) <= tolerance


def sram_role(name):
    lower = name.lower()
    copy_match = re.search(r"copy_?([ab])(?:[^a-z0-9]|_|$)", lower) or re.search(r"(?:^|[^a-z0-9])([ab])(?:[^a-z0-9]|$)", lower)
    if re.search(r"(?:^|[^a-z])(lo|low)(?:[^a-z]|$)", lower):
        half = "low"
    elif re.search(r"(?:^|[^a-z])(hi|high)(?:[^a-z]|$)", lower):
        half = "high"
    else:
        half = None
    return (copy_match.group(1) if copy_match else None), half


class Netlist:
    """Pin connectivity of the DEF, with the LEF's pin directions."""

    def __init__(self, layout, lef):
        self.layout = layout
        self.lef = lef
        self.net_of = {}
        for net, connections in layout.nets.items():
            for inst, pin in connections:
                self.net_of[(inst, pin)] = net

    def master(self, inst):
        return self.layout.components[inst]["master"]

    def direction(self, inst, pin):
        return self.lef.master(self.master(inst))["pins"].get(pin, ("INPUT", "SIGNAL"))[0]

    def driver(self, net):
        for inst, pin in self.layout.nets.get(net, []):
            if inst == "PIN":
                if self.layout.pins.get(pin, {}).get("direction") == "INPUT":
                    return ("port", pin)
            elif self.direction(inst, pin) == "OUTPUT":
                return ("pin", (inst, pin))
        return None

    def loads(self, net):
        found = []
        for inst, pin in self.layout.nets.get(net, []):
            if inst == "PIN":
                if self.layout.pins.get(pin, {}).get("direction") == "OUTPUT":
                    found.append(("port", pin))
            elif self.direction(inst, pin) == "INPUT":
                found.append(("pin", (inst, pin)))
        return found

    def inputs(self, inst):
        pins = self.lef.master(self.master(inst))["pins"]
        return [pin for pin, (direction, use) in pins.items() if direction == "INPUT" and use == "SIGNAL"]

    def output(self, inst):
        pins = self.lef.master(self.master(inst))["pins"]
        outputs = [pin for pin, (direction, use) in pins.items() if direction == "OUTPUT" and use == "SIGNAL"]
        return outputs[0] if outputs else None

    def clock_root(self, inst, pin="CLK"):
        for _ in range(64):
            net = self.net_of.get((inst, pin))
            source = self.driver(net) if net else None
            if source is None:
                return None
            kind, where = source
            if kind == "port":
                return where
            inst, _ = where
            if self.master(inst).startswith("ICG"):
                pin = "CLK"
            elif len(self.inputs(inst)) == 1:
                pin = self.inputs(inst)[0]
            else:
                return None
        return None

    def through_buffers(self, net, limit=8):
        """The net and the load pins reached through buffers and inverters."""
        pins = []
        frontier = [net]
        for _ in range(limit):
            following = []
            for current in frontier:
                for kind, where in self.loads(current):
                    if kind == "port":
                        pins.append(("port", where))
                        continue
                    inst, pin = where
                    out = self.output(inst)
                    if len(self.inputs(inst)) == 1 and out and not FLOP.match(self.master(inst)):
                        next_net = self.net_of.get((inst, out))
                        if next_net:
                            following.append(next_net)
                            continue
                    pins.append(("pin", where))
            if not following:
                break
            frontier = following
        return pins


def is_first_stage(netlist, inst, reset_ports):
    """A synchronizer's first stage: D from a reset port or a flop of the other domain."""
    domain = netlist.clock_root(inst)
    net = netlist.net_of.get((inst, "D"))
    foreign = False
    for _ in range(4):
        source = netlist.driver(net) if net else None
        if source is None:
            break
        kind, where = source
        if kind == "port":
            foreign = where in reset_ports
            break
        source_inst = where[0]
        if FLOP.match(netlist.master(source_inst)):
            foreign = netlist.clock_root(source_inst) != domain
            break
        inputs = netlist.inputs(source_inst)
        if len(inputs) != 1:
            break
        net = netlist.net_of.get((source_inst, inputs[0]))
    if not foreign:
        return False
    out_net = netlist.net_of.get((inst, "QN"))
    loads = netlist.through_buffers(out_net) if out_net else []
    functional = [load for load in loads if not (load[0] == "pin" and load[1][1] in ("SI", "SE"))
                  and load[0] != "port"]
    return (len(functional) == 1 and FLOP.match(netlist.master(functional[0][1][0]))
            and functional[0][1][1] == "D")


def check(layout, lef, settings, stage):
    failures = []
    fail = failures.append
    die_x0, die_y0, die_x1, die_y1 = layout.die
    core_x0, core_y0, core_x1, core_y1 = layout.core()
    core_width = core_x1 - core_x0
    core_height = core_y1 - core_y0

    # outline and utilization
    aspect = float(settings["ASPECT_RATIO"])
    if abs(core_height / core_width - aspect) > 0.02:
        fail(f"core aspect {core_height / core_width:.3f}, not {aspect}")
    cells, macros, core_area, value = utilization(layout, lef)
    target = float(settings["TARGET_UTILIZATION"])
    lowest = target - float(settings["PLACED_UTIL_MARGIN"])
    if not lowest <= value <= target:
        fail(f"placed utilization {100 * value:.1f}% outside {100 * lowest:.0f}% to {100 * target:.0f}%")
    if any(c["status"] == "UNPLACED" for c in layout.components.values()):
        fail("unplaced instances")

    # SRAMs
    master_name = settings["MACRO_MASTER"]
    halo = float(settings["MACRO_HALO"])
    channel = float(settings["MACRO_CHANNEL"])
    srams = {name: c for name, c in layout.components.items() if c["master"] == master_name}
    roles = {}
    for name, component in srams.items():
        role = sram_role(name)
        if None in role or role in roles:
            fail(f"SRAM {name}: cannot tell its copy and half, or it repeats {role}")
            continue
        roles[role] = component
    if len(srams) != 4 or len(roles) != 4:
        fail(f"{len(srams)} SRAMs of {master_name}, need copy a and b, low and high")
    else:
        a_x = roles[("a", "low")]["x"]
        b_x = roles[("b", "low")]["x"]
        if not near(a_x, core_x0):
            fail(f"copy A at x {a_x}, not flush with the west core edge {core_x0}")
        if not near(b_x, a_x + SRAM_WIDTH + channel):
            fail(f"copy B at x {b_x}, channel {b_x - a_x - SRAM_WIDTH:.2f} um, not {channel}")
        for (copy_name, half), component in roles.items():
            wanted = "FN" if copy_name == "a" else "N"
            if component["orient"] != wanted:
                fail(f"SRAM copy {copy_name} {half} is {component['orient']}, pins must face "
                     f"{'east (FN)' if copy_name == 'a' else 'west (N)'}")
            if component["x"] != roles[(copy_name, "low")]["x"]:
                fail(f"copy {copy_name} halves are not in one column")
            if component["status"] not in ("FIXED", "FIRM"):
                fail(f"SRAM copy {copy_name} {half} is {component['status']}")
            if round(component["y"] * 1000) % 48:
                fail(f"SRAM copy {copy_name} {half} at y {component['y']} is off the M4 tracks")
        bottom = min(c["y"] for c in roles.values())
        top = max(c["y"] for c in roles.values()) + SRAM_HEIGHT
        if abs((bottom + top) / 2 - (core_y0 + core_y1) / 2) > 2.2:
            fail("SRAM columns are not vertically centred")
        boxes = [(c["x"], c["y"], c["x"] + SRAM_WIDTH, c["y"] + SRAM_HEIGHT) for c in roles.values()]
        for index, box in enumerate(boxes):
            if box[0] < core_x0 - EPSILON or box[2] > core_x1 + EPSILON or box[1] < core_y0 - EPSILON or box[3] > core_y1 + EPSILON:
                fail("an SRAM leaves the core")
            for other in boxes[index + 1:]:
                if box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]:
                    fail("two SRAMs overlap")

        # keep-outs, for legalized cells only
        keep_outs = [(x0 - halo + EPSILON, y0 - halo + EPSILON, x1 + halo - EPSILON, y1 + halo - EPSILON)
                     for x0, y0, x1, y1 in boxes]
        intruders = []
        for name, component in layout.components.items():
            master = lef.master(component["master"])
            if master["class"] == "BLOCK":
                continue
            x0, y0 = component["x"], component["y"]
            x1, y1 = x0 + master["width"], y0 + master["height"]
            if any(x0 < k[2] and k[0] < x1 and y0 < k[3] and k[1] < y1 for k in keep_outs):
                intruders.append(name)
        if intruders and stage != "gplace":
            fail(f"{len(intruders)} cells inside the SRAM keep-outs, such as {intruders[:3]}")

    # pins
    def pins_matching(pattern):
        return {name: pin for name, pin in layout.pins.items() if re.fullmatch(pattern, name) and pin["use"] == "SIGNAL"}

    centre = (die_x0 + die_x1) / 2
    sides = [
        (r"(vtx|prim)_.*", "west", {"M6"}, None),
        (r"rast_.*", "east", {"M4", "M6"}, None),
        (r"ring_.*", "north", {"M5", "M7"}, 25.0),
        (r"(clk|rst_n|scan_.*)", "south", {"M5", "M7"}, 15.0),
    ]
    placed = set()
    for pattern, side, layers, half_width in sides:
        group = pins_matching(pattern)
        if not group:
            fail(f"no pins match {pattern}")
        used_layers = set()
        for name, pin in group.items():
            placed.add(name)
            x, y = pin["x"], pin["y"]
            if x is None:
                fail(f"pin {name} is not placed")
                continue
            on_side = {"west": x <= die_x0 + 0.5, "east": x >= die_x1 - 0.5,
                       "north": y >= die_y1 - 0.5, "south": y <= die_y0 + 0.5}[side]
            if not on_side:
                fail(f"pin {name} is not on the {side} edge")
            if pin["layer"] not in layers:
                fail(f"pin {name} on {pin['layer']}, not {sorted(layers)}")
            used_layers.add(pin["layer"])
            if half_width is not None and abs(x - centre) > half_width:
                fail(f"pin {name} is {abs(x - centre):.1f} um from the {side} edge centre")
            if side == "west" and len(roles) == 4:
                low = roles[("a", "low")]["y"] - halo
                high = roles[("a", "high")]["y"] + SRAM_HEIGHT + halo
                if not low <= y <= high:
                    fail(f"pin {name} at y {y} is not over copy A")
        if side == "east" and used_layers != layers:
            fail(f"rast pins use {sorted(used_layers)}, not both M4 and M6")

    # rasterizer link order
    middle = (die_y0 + die_y1) / 2
    for name in RAST_CONTROL:
        pin = layout.pins.get(name)
        if pin is None or pin["y"] is None:
            fail(f"pin {name} is missing or not placed")
        elif abs(pin["y"] - middle) > RAST_CONTROL_REACH:
            fail(f"pin {name} at y {pin['y']:.3f} is {abs(pin['y'] - middle):.2f} um from the east edge's "
                 f"middle {middle:.3f}, more than {RAST_CONTROL_REACH} um")
    data = sorted((int(match.group(1)), pin["y"]) for name, pin in layout.pins.items()
                  if (match := RAST_DATA.fullmatch(name)) and pin["y"] is not None)
    if len(data) != 384:
        fail(f"{len(data)} placed rast_data pins, not 384")
    elif data:
        out_of_order = [bit for (bit, y), (_, below) in zip(data[1:], data) if y <= below]
        if out_of_order:
            fail(f"rast_data pins not in bit order from south to north, first at bit {out_of_order[0]}")
        span = data[-1][1] - data[0][1]
        if span < 0.95 * core_height:
            fail(f"rast_data pins span {span:.2f} um of the {core_height:.2f} um core height")
    stray = [name for name, pin in layout.pins.items() if pin["use"] == "SIGNAL" and name not in placed]
    if stray:
        fail(f"pins without a side: {stray[:5]}")

    # routing layers
    low_layer, high_layer = settings["MIN_ROUTING_LAYER"], settings["MAX_ROUTING_LAYER"]
    if (low_layer, high_layer) != ("M2", "M7"):
        fail(f"signal layers set to {low_layer}-{high_layer}, not M2-M7")
    for name, pin in layout.pins.items():
        if pin["use"] == "SIGNAL" and pin["layer"] and int(pin["layer"][1:]) > 7:
            fail(f"signal pin {name} on {pin['layer']}")
    high_wires = [name for name, layers in layout.wire_layers.items() if layers & {"M8", "M9"}]
    if high_wires:
        fail(f"signal wires above M7: {high_wires[:3]}")
    for supply in ("VDD", "VSS"):
        if not any(p["net"] == supply and p["layer"] == "M9" for p in layout.pins.values()):
            fail(f"no {supply} pin on M9")
        if not {"M1", "M5", "M6", "M8", "M9"} <= layout.special_layers.get(supply, set()):
            fail(f"{supply} grid lacks some of M1, M5, M6, M8 and M9")

    # scan chains
    netlist = Netlist(layout, lef)
    reset_ports = settings["RESET_PORTS"].split()
    scan_flops = {name for name, c in layout.components.items() if SCAN_FLOP.match(c["master"])}
    chain_count = int(settings["SCAN_CHAINS_CLK"]) + int(settings["SCAN_CHAINS_RING"])
    on_chain = set()
    for chain in range(chain_count):
        wanted_domain = "clk" if chain < int(settings["SCAN_CHAINS_CLK"]) else "ring_clk"
        net = layout.pins.get(f"scan_in[{chain}]", {}).get("net")
        length = 0
        last = None
        while net is not None:
            loads = [load for load in netlist.through_buffers(net)
                     if (load[0] == "port" and load[1].startswith("scan_out")) or (load[0] == "pin" and load[1][1] == "SI")]
            if len(loads) != 1:
                fail(f"chain {chain} forks or stops after {length} flops ({len(loads)} next stages)")
                break
            kind, where = loads[0]
            if kind == "port":
                if where != f"scan_out[{chain}]":
                    fail(f"chain {chain} ends on {where}")
                break
            inst = where[0]
            if inst in on_chain:
                fail(f"chain {chain} loops or shares flop {inst}")
                break
            on_chain.add(inst)
            length += 1
            last = inst
            domain = netlist.clock_root(inst)
            if domain != wanted_domain:
                fail(f"chain {chain} ({wanted_domain}) holds {inst} of domain {domain}")
            se_net = netlist.net_of.get((inst, "SE"))
            if not se_net or not se_reaches(netlist, se_net):
                fail(f"scan enable of {inst} does not come from scan_en")
            net = netlist.net_of.get((inst, "QN"))
        else:
            fail(f"chain {chain} has no scan_in net or breaks after {length} flops")
        if length == 0:
            fail(f"chain {chain} is empty")
        elif last is not None and is_first_stage(netlist, last, reset_ports):
            fail(f"chain {chain} ends on the synchronizer first stage {last}")
    missing = scan_flops - on_chain
    if missing:
        fail(f"{len(missing)} scan flops on no chain, such as {sorted(missing)[:3]}")
    for name, component in layout.components.items():
        if component["master"].startswith("DFF") and not is_first_stage(netlist, name, reset_ports):
            fail(f"flop {name} is not a scan flop and no synchronizer first stage")
            break
    return failures


def se_reaches(netlist, net):
    for _ in range(8):
        source = netlist.driver(net)
        if source is None:
            return False
        kind, where = source
        if kind == "port":
            return where == "scan_en"
        inst = where[0]
        inputs = netlist.inputs(inst)
        if len(inputs) != 1:
            return False
        net = netlist.net_of.get((inst, inputs[0]))
    return False


def rule_of(failure):
    return re.sub(r"-?\d+(\.\d+)?", "#", failure)


def mutations(layout):
    """Bad inputs that the check must reject."""
    def flip_sram(bad):
        for component in bad.components.values():
            if component["orient"] == "FN" and component["master"].startswith("fakeregfile"):
                component["orient"] = "N"
                return

    def move_vtx_pin(bad):
        pin = bad.pins["vtx_valid"]
        pin["x"] = bad.die[2]

    def break_chain(bad):
        for net, connections in bad.nets.items():
            for index, (inst, pin) in enumerate(connections):
                if pin == "SI":
                    connections.pop(index)
                    return

    def shrink_channel(bad):
        for name, component in bad.components.items():
            if component["orient"] == "N" and component["master"].startswith("fakeregfile"):
                component["x"] -= 2.0

    def raise_signal_layer(bad):
        bad.pins["rast_valid"]["layer"] = "M8"

    def ready_at_north_end(bad):
        bad.pins["rast_ready"]["y"] = max(pin["y"] for name, pin in bad.pins.items() if name.startswith("rast_"))

    def valid_off_middle(bad):
        bad.pins["rast_valid"]["y"] += 2 * RAST_CONTROL_REACH

    def data_swapped(bad):
        low, high = bad.pins["rast_data[10]"], bad.pins["rast_data[11]"]
        low["y"], high["y"] = high["y"], low["y"]

    return [("SRAM copy A turned", flip_sram), ("vtx pin on the east edge", move_vtx_pin),
            ("scan chain broken", break_chain), ("channel too narrow", shrink_channel),
            ("signal pin on M8", raise_signal_layer), ("rast_ready at the north end", ready_at_north_end),
            ("rast_valid off the middle", valid_off_middle), ("rast_data out of order", data_swapped)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--stage", default="place")
    parser.add_argument("--self-test", action="store_true", help="check that bad layouts are rejected")
    args = parser.parse_args()
    try:
        settings = flow_settings(args.config)
        layout, lef = read_layout(args.def_path, settings)
        failures = check(layout, lef, settings, args.stage)
        if args.self_test:
            # A layout that fails already still serves, as long as every
            # bad input adds a failure of its own to those it has. Failures
            # are compared without their figures, so that a rule that fails
            # already cannot count again with other numbers.
            for failure in failures:
                print(f"check_floorplan: self-test base fails already: {failure}")
            known = {rule_of(failure) for failure in failures}
            missed = []
            for label, mutate in mutations(layout):
                bad = copy.deepcopy(layout)
                mutate(bad)
                added = [failure for failure in check(bad, lef, settings, args.stage) if rule_of(failure) not in known]
                if not added:
                    missed.append(label)
                else:
                    print(f"check_floorplan: self-test caught: {label}: {added[0]}")
            if missed:
                print(f"check_floorplan: self-test FAIL, not caught: {missed}")
                return 1
            print("check_floorplan: self-test PASS")
            return 0
    except (LayoutError, OSError, KeyError, ValueError) as error:
        print(f"check_floorplan: cannot check: {error!r}")
        return 2
    cells, macros, core_area, value = utilization(layout, lef)
    print(f"check_floorplan: {args.def_path}: core {core_area:.1f} um2, cells {cells:.1f} um2, "
          f"SRAMs {macros:.1f} um2, utilization {100 * value:.1f}%")
    for failure in failures:
        print(f"FAIL: {failure}")
    print(f"check_floorplan: {'FAIL' if failures else 'PASS'} ({len(failures)} failures)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
