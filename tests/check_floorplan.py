#!/usr/bin/env python3
"""Floorplan and scan targets of the placed design"""

import argparse
import csv
import glob
import math
import os
import re
import sys

UTILIZATION_TARGET = 53.0
UTILIZATION_BAND = 2.0
ASPECT = 1.4
ASPECT_TOLERANCE = 0.01
TAP_REACH_UM = 30.0
MIN_CHANNEL_UM = 10.0
MAX_SEAM_UM = 2.0
TAG_CORNER_REACH_UM = 20.0
TRACK_M4_UM = 0.048
ROUTING_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
REMOVED_LAYERS = ["M8", "M9", "V7", "V8", "V9", "Pad"]
CLOCK_CHAINS = {"clk": range(0, 16), "pclk": range(16, 17)}
SPARE_AREA_PCT = 2.0
SPARE_MACRO_CLEARANCE_UM = 4.0
SPARE_EDGE_CLEARANCE_UM = 2.0
SPARE_GROUPS = ("gate", "register")
SPARE_CLOCK = "clk"
SPARE_SCAN_ENABLE = "scan_en"
REPEATERS = ("BUF", "INV", "HB", "CKINV")


class Def:
    """The parts of a DEF file that the checks read"""

    def __init__(self, path):
        self.units = 1000
        self.die = []
        self.rows = []
        self.tracks = []
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.special_shapes = []
        self.nets = {}
        self.wired_layers = set()
        self.wires_in = []
        section = None
        statement = ""
        with open(path) as stream:
            for line in stream:
                text = line.strip()
                if not text or text.startswith("#"):
                    continue
                head = text.split()[0]
                if head in ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS", "VIAS") \
                        and not text.startswith("END"):
                    section = head
                    continue
                if head == "END":
                    section = None
                    continue
                statement += " " + text
                if not text.endswith(";"):
                    continue
                self._statement(section, statement.strip())
                statement = ""

    def um(self, value):
        return float(value) / self.units

    def _statement(self, section, text):
        words = text.replace("(", " ( ").replace(")", " ) ").split()
        if section is None:
            if words[0] == "UNITS":
                self.units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(w) for w in words if re.fullmatch(r"-?\d+", w)]
                self.die = [(self.um(numbers[i]), self.um(numbers[i + 1])) for i in range(0, len(numbers), 2)]
                if len(self.die) == 2:
                    (x1, y1), (x2, y2) = self.die
                    self.die = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]
            elif words[0] == "ROW":
                x, y = self.um(words[3]), self.um(words[4])
                count, step = int(words[7]), self.um(words[11])
                self.rows.append((x, y, x + count * step, y))
            elif words[0] == "TRACKS":
                self.tracks.append(words[words.index("LAYER") + 1])
        elif section == "COMPONENTS":
            name, master = words[1], words[2]
            status = None
            for keyword in ("PLACED", "FIXED", "FIRM", "COVER"):
                if keyword in words:
                    index = words.index(keyword)
                    status = (keyword, self.um(words[index + 2]), self.um(words[index + 3]), words[index + 5])
            self.components[name] = (master, status)
        elif section == "PINS":
            name = words[1]
            direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else ""
            layer, rect, place = None, None, None
            if "LAYER" in words:
                index = words.index("LAYER")
                layer = words[index + 1]
                numbers = [int(w) for w in words[index + 2:index + 10] if re.fullmatch(r"-?\d+", w)]
                rect = [self.um(n) for n in numbers[:4]]
            for keyword in ("PLACED", "FIXED", "COVER"):
                if keyword in words:
                    index = words.index(keyword)
                    place = (self.um(words[index + 2]), self.um(words[index + 3]), words[index + 5])
            box = None
            if rect and place:
                box = transform_pin(rect, place)
            self.pins[name] = {"direction": direction, "layer": layer, "box": box,
                               "special": "SPECIAL" in words}
        elif section == "BLOCKAGES":
            numbers = [int(w) for w in words if re.fullmatch(r"-?\d+", w)]
            kind = words[words.index("LAYER") + 1] if "LAYER" in words else "PLACEMENT"
            self.blockages.append((kind, [self.um(n) for n in numbers[:4]]))
        elif section == "SPECIALNETS":
            self._wiring(words, special=True)
        elif section == "NETS":
            name = words[1]
            connections = []
            index = 2
            while index < len(words) and words[index] == "(":
                connections.append((words[index + 1], words[index + 2]))
                index += 4
            self.nets[name] = connections
            self._wiring(words, special=False)

    def _wiring(self, words, special):
        for index, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "COVER") and index + 1 < len(words):
                layer = words[index + 1]
                if layer in ("(", "+"):
                    continue
                self.wired_layers.add(layer)
                points = []
                cursor = index + 2
                while cursor < len(words) and words[cursor] not in ("NEW", ";", "+ROUTED"):
                    if words[cursor] == "(":
                        coordinates = words[cursor + 1:cursor + 3]
                        if all(re.fullmatch(r"-?\d+", c) for c in coordinates):
                            points.append((self.um(coordinates[0]), self.um(coordinates[1])))
                        cursor += 4
                    else:
                        cursor += 1
                for point in points:
                    (self.special_shapes if special else self.wires_in).append((layer, point))


def transform_pin(rect, place):
    x, y, orient = place
    x1, y1, x2, y2 = rect
    corners = {
        "N": [(x1, y1), (x2, y2)], "S": [(-x1, -y1), (-x2, -y2)],
        "E": [(-y1, x1), (-y2, x2)], "W": [(y1, -x1), (y2, -x2)],
        "FN": [(-x1, y1), (-x2, y2)], "FS": [(x1, -y1), (x2, -y2)],
        "FE": [(y1, x1), (y2, x2)], "FW": [(-y1, -x1), (-y2, -x2)],
    }[orient]
    xs = [c[0] + x for c in corners]
    ys = [c[1] + y for c in corners]
    return (min(xs), min(ys), max(xs), max(ys))


def read_lefs(paths):
    sizes = {}
    pins = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    pins[macro] = {}
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION":
                    pins[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, pins


def polygon_area(points):
    total = 0.0
    for index, (x1, y1) in enumerate(points):
        x2, y2 = points[(index + 1) % len(points)]
        total += x1 * y2 - x2 * y1
    return abs(total) / 2.0


def inset_polygon(points, margin_x, margin_y):
    """Move each edge of a rectilinear polygon inward by the margins"""
    turn = 1 if sum(x1 * y2 - x2 * y1 for (x1, y1), (x2, y2)
                    in zip(points, points[1:] + points[:1])) > 0 else -1
    inset = []
    count = len(points)
    for index in range(count):
        x0, y0 = points[index - 1]
        x1, y1 = points[index]
        x2, y2 = points[(index + 1) % count]
        sign = lambda value: (value > 0) - (value < 0)
        normal_x = turn * (-sign(y1 - y0) - sign(y2 - y1))
        normal_y = turn * (sign(x1 - x0) + sign(x2 - x1))
        inset.append((x1 + margin_x * normal_x, y1 + margin_y * normal_y))
    return inset


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


class Checker:

    def __init__(self):
        self.failures = 0

    def rule(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")
        if not passed:
            self.failures += 1


class Connectivity:
    """Drivers and loads of each net, by the pins' directions in the LEF"""

    def __init__(self, design, lef_pins):
        self.design = design
        self.lef_pins = lef_pins
        self.pin_nets = {}
        self.drivers = {}
        self.loads = {}
        for net, connections in design.nets.items():
            for instance, pin in connections:
                self.pin_nets[(instance, pin)] = net
                if instance == "PIN":
                    direction = design.pins.get(pin, {}).get("direction", "")
                    (self.drivers if direction == "INPUT" else self.loads).setdefault(net, []).append((instance, pin))
                    continue
                direction = lef_pins.get(self.master(instance), {}).get(pin, "INPUT")
                (self.drivers if direction == "OUTPUT" else self.loads).setdefault(net, []).append((instance, pin))

    def master(self, instance):
        return self.design.components.get(instance, ("", None))[0]

    def pins_of(self, instance, direction):
        return [p for p, d in self.lef_pins.get(self.master(instance), {}).items() if d == direction]

    def fanout(self, net, passes=REPEATERS):
        """Loads of a net, through any cells whose master starts with one of passes"""
        found = []
        pending = [net]
        for _ in range(64):
            if not pending:
                break
            current = pending.pop()
            for instance, pin in self.loads.get(current, []):
                if instance == "PIN" or not self.master(instance).startswith(passes):
                    found.append((instance, pin))
                    continue
                outputs = self.pins_of(instance, "OUTPUT")
                if outputs and self.pin_nets.get((instance, outputs[0])):
                    pending.append(self.pin_nets[(instance, outputs[0])])
        return found

    def source(self, net, passes=REPEATERS):
        """Driver of a net, back through any cells whose master starts with one of passes"""
        for _ in range(64):
            driver = self.drivers.get(net, [None])[0] if net else None
            if driver is None or driver[0] == "PIN" or not self.master(driver[0]).startswith(passes):
                return driver
            inputs = self.pins_of(driver[0], "INPUT")
            net = self.pin_nets.get((driver[0], inputs[0])) if inputs else None
        return None


def outline(design):
    """The die's L: box, notch and its corner"""
    xs = sorted({x for x, _ in design.die})
    ys = sorted({y for _, y in design.die})
    return xs[0], ys[0], xs[-1], ys[-1]


def segment_distance(point, start, end):
    """Distance from a point to an axis-parallel segment"""
    (x, y), (x1, y1), (x2, y2) = point, start, end
    dx = max(min(x1, x2) - x, 0.0, x - max(x1, x2))
    dy = max(min(y1, y2) - y, 0.0, y - max(y1, y2))
    return math.hypot(dx, dy)


def read_spare_cluster(path):
    """Kinds of one spare cluster with their cells, counts and groups, the tie
    cell and its fanout, and the lines that did not parse"""
    kinds = {}
    tie = None
    unparsed = []
    with open(path) as stream:
        rows = [(number, [field.strip() for field in fields]) for number, fields in enumerate(csv.reader(stream), 1)
                if fields and not fields[0].startswith("#")]
    header = rows[0][1] if rows else []
    if not {"kind", "master", "count"} <= set(header):
        return kinds, tie, [f"{path} has no kind, master and count columns"]
    for number, fields in rows[1:]:
        row = dict(zip(header, fields))
        group = row.get("group", "gate")
        if len(fields) != len(header) or not row["count"].isdigit() or group not in SPARE_GROUPS:
            unparsed.append(f"{path} line {number} unparsed: {','.join(fields)}")
        elif row["kind"] == "tie":
            tie = (row["master"], int(row["count"]))
        else:
            kinds[row["kind"]] = (row["master"], int(row["count"]), group)
    if tie is None:
        unparsed.append(f"{path} names no tie cell")
    return kinds, tie, unparsed


def spare_rules(checker, design, sizes, connectivity, boxes, core, plan, args):
    """The spare clusters against the specification's spare plan"""
    kinds, tie = plan
    gate_kinds = {kind: cell for kind, cell in kinds.items() if cell[2] == "gate"}
    register_kinds = {kind: cell for kind, cell in kinds.items() if cell[2] == "register"}
    pin_nets, drivers, loads = connectivity.pin_nets, connectivity.drivers, connectivity.loads
    lef_pins = connectivity.lef_pins
    centre = {}
    for name, (master, status) in design.components.items():
        if status and master in sizes:
            _, x, y, orient = status
            w, h = sizes[master] if orient in ("N", "S", "FN", "FS") else sizes[master][::-1]
            centre[name] = (x + w / 2, y + h / 2)

    # Clusters: every gate kind in its count, the register group whole or
    # absent, placed and held
    clusters = {}
    for name, (master, status) in design.components.items():
        match = re.fullmatch(r"(spare_\d+)_(\w+?)_(\d+)", name)
        if match:
            clusters.setdefault(match.group(1), []).append((match.group(2), master, status))
    faults = []
    register_groups = 0
    for cluster, members in sorted(clusters.items()):
        held = {kind: len([m for k, m, _ in members if k == kind and m == cell[0]]) for kind, cell in kinds.items()}
        for kind, (_, count, _) in gate_kinds.items():
            if held[kind] != count:
                faults.append(f"{cluster} has {held[kind]} {kind} of {count}")
        if any(held[kind] for kind in register_kinds):
            register_groups += 1
            for kind, (_, count, _) in register_kinds.items():
                if held[kind] != count:
                    faults.append(f"{cluster} has {held[kind]} {kind} of {count} in its register group")
        if not any(k == "tie" and m == tie[0] for k, m, _ in members):
            faults.append(f"{cluster} has no tie cell")
        strangers = [k for k, _, _ in members if k not in kinds and k != "tie"]
        if strangers:
            faults.append(f"{cluster} has {len(strangers)} cells of kinds outside the plan, such as {strangers[0]}")
        loose = [k for k, _, status in members if not status or status[0] not in ("FIRM", "FIXED")]
        if loose:
            faults.append(f"{cluster} has {len(loose)} cells not held in place")
    if register_kinds and not register_groups:
        faults.append("no cluster holds the register group")
    spares = {name for name in design.components if re.fullmatch(r"spare_\d+_\w+?_\d+", name)}
    registers = ""
    if register_kinds:
        registers = (f"{register_groups} of them with a register group of "
                     f"{sum(cell[1] for cell in register_kinds.values())} cells, ")
    checker.rule("spare clusters", bool(clusters) and not faults,
                 f"{len(clusters)} clusters of {sum(cell[1] for cell in gate_kinds.values())} gates and their ties, "
                 + registers + f"{len(spares)} spare cells" + (f"; {'; '.join(faults[:4])}" if faults else ""))

    # Scan links: a scan flip-flop's QN or SI, or a scan port
    def scan_source(terminal):
        if terminal is None:
            return False
        if terminal[0] == "PIN":
            return re.fullmatch(r"scan_in(\[\d+\])?", terminal[1]) is not None
        return terminal[1] == "QN" and connectivity.master(terminal[0]).startswith("SDFH")

    def scan_sink(terminal):
        if terminal[0] == "PIN":
            return re.fullmatch(r"scan_out(\[\d+\])?", terminal[1]) is not None
        return terminal[1] == "SI" and connectivity.master(terminal[0]).startswith("SDFH")

    def describe(terminal):
        return "nothing" if terminal is None else "/".join(terminal)

    # Spares that a metal-only change took must each drive a net of the logic,
    # beyond any scan link
    used = set()
    if args.spares_used:
        for line in open(args.spares_used):
            used.update(re.findall(r"\b(spare_\d+_\w+?_\d+)\b", line) if not line.startswith("#") else [])
        used.discard("")
        idle = [name for name in sorted(used) if name not in spares
                or not any(not scan_sink(load) for pin in connectivity.pins_of(name, "OUTPUT")
                           for load in connectivity.fanout(pin_nets.get((name, pin))))]
        checker.rule("spares used", bool(used) and not idle,
                     f"{len(used)} spare cells taken by {args.spares_used}, each driving the logic"
                     + (f"; not so: {', '.join(idle[:4])}" if idle else ""))

    # Connections: inputs on the cluster's tie cells and outputs free, so no
    # spare gate is on a scan chain, a clock or any net of the logic. A spare
    # flip-flop is clocked from clk and enabled from scan_en through buffers
    # only, and is a link of a scan chain.
    faults = []
    for name in sorted(spares - used):
        master = design.components[name][0]
        cluster = re.match(r"spare_\d+", name).group(0)
        clocked = "CLK" in lef_pins.get(master, {})
        for pin, direction in lef_pins.get(master, {}).items():
            net = pin_nets.get((name, pin))
            if clocked and pin in ("CLK", "SE"):
                port = SPARE_CLOCK if pin == "CLK" else SPARE_SCAN_ENABLE
                driver = connectivity.source(net, passes=("BUF",))
                if driver != ("PIN", port):
                    faults.append(f"{name}/{pin} is on {net or 'no net'}, driven from {describe(driver)}, "
                                  f"not from {port} through buffers")
            elif clocked and pin == "SI":
                driver = connectivity.source(net)
                if not scan_source(driver):
                    faults.append(f"{name}/SI is on {net or 'no net'}, driven from {describe(driver)}, "
                                  f"not by a scan link")
            elif clocked and direction == "OUTPUT":
                targets = connectivity.fanout(net) if net else []
                others = [t for t in targets if not scan_sink(t)]
                if not targets or others:
                    faults.append(f"{name}/{pin} drives {describe(others[0]) if others else 'nothing'}, "
                                  f"not only a scan link")
            elif direction == "OUTPUT":
                if master == tie[0]:
                    others = [i for i, _ in loads.get(net, []) if not i.startswith(cluster + "_")]
                    if net is None or others or len(loads.get(net, [])) > tie[1]:
                        faults.append(f"{name}/{pin} ties {len(loads.get(net, []))} pins, "
                                      f"{len(others)} outside its cluster")
                elif net is not None and loads.get(net):
                    faults.append(f"{name}/{pin} drives {loads[net][0][0]}")
            elif direction == "INPUT":
                driver = drivers.get(net, [(None, None)])[0][0]
                if not (driver and driver.startswith(cluster + "_tie_")):
                    faults.append(f"{name}/{pin} is on {net}, not on its cluster's tie cell")
    flops = len([name for name in spares - used if "CLK" in lef_pins.get(design.components[name][0], {})])
    checker.rule("spare connections", bool(spares) and not faults,
                 f"{len(spares - used)} spare cells, inputs tied low in their cluster, outputs free"
                 + (f", {flops} flip-flops on {SPARE_CLOCK}, {SPARE_SCAN_ENABLE} and a scan chain" if flops else "")
                 + (f"; {len(faults)} faults such as {'; '.join(faults[:3])}" if faults else ""))

    # Clearance from the macros and the core's edges
    near = []
    for name in sorted(spares):
        if name not in centre:
            continue
        x, y = centre[name]
        for macro, box in boxes.items():
            gap = max(box[0] - x, x - box[2], box[1] - y, y - box[3])
            if gap < SPARE_MACRO_CLEARANCE_UM:
                near.append(f"{name} {gap:.1f} um from {macro}")
        edge = min(segment_distance((x, y), core[i - 1], core[i]) for i in range(len(core)))
        if edge < SPARE_EDGE_CLEARANCE_UM:
            near.append(f"{name} {edge:.1f} um from the core's edge")
    checker.rule("spare clearance", not near,
                 f"spare cells at least {SPARE_MACRO_CLEARANCE_UM} um from every macro and "
                 f"{SPARE_EDGE_CLEARANCE_UM} um from the core's edges"
                 + (f"; {len(near)} closer, such as {'; '.join(near[:3])}" if near else ""))

    # Reach: the farthest logic cell from each kind, the register kinds by
    # their own limit
    logic = {name: point for name, point in centre.items()
             if name not in spares and not design.components[name][0].startswith(
                 ("fakeram", "TAPCELL", "FILLER", "DECAP"))}
    bucket = args.spare_reach_um
    limits = {kind: args.spare_register_reach_um if cell[2] == "register" else args.spare_reach_um
              for kind, cell in kinds.items()}
    limits["tie"] = args.spare_reach_um
    worst = {}
    by_unit = {}
    for kind in limits:
        points = [centre[n] for n in spares if n in centre and re.fullmatch(rf"spare_\d+_{kind}_\d+", n)]
        grid = {}
        for x, y in points:
            grid.setdefault((int(x // bucket), int(y // bucket)), []).append((x, y))
        farthest = (0.0, None)
        for name, (x, y) in logic.items():
            column, row = int(x // bucket), int(y // bucket)
            best = math.inf
            for radius in range(0, 16):
                for dc in range(-radius, radius + 1):
                    for dr in range(-radius, radius + 1):
                        if max(abs(dc), abs(dr)) != radius:
                            continue
                        for px, py in grid.get((column + dc, row + dr), []):
                            best = min(best, abs(px - x) + abs(py - y))
                if best <= radius * bucket:
                    break
            if best > farthest[0]:
                farthest = (best, name)
            if kind not in register_kinds:
                unit = re.sub(r"\[.*", "", name.split(".")[0]) if "." in name else "top"
                by_unit[unit] = max(by_unit.get(unit, 0.0), best)
        worst[kind] = farthest
    beyond = {kind: value for kind, value in worst.items() if value[0] > limits[kind]}
    register_reach = ""
    if register_kinds:
        register_reach = (f"; from each register kind, at most {args.spare_register_reach_um:.1f} um: "
                          + ", ".join(f"{kind} {worst[kind][0]:.1f}" for kind in register_kinds))
    checker.rule("spare reach", bool(logic) and not beyond,
                 f"farthest logic cell from each gate kind, at most {args.spare_reach_um:.1f} um: "
                 + ", ".join(f"{kind} {value[0]:.1f}" for kind, value in worst.items() if kind not in register_kinds)
                 + register_reach
                 + "; gates by unit: " + ", ".join(f"{unit} {value:.1f}" for unit, value in sorted(by_unit.items()))
                 + (f"; beyond: " + ", ".join(f"{kind} at {value[1]}" for kind, value in beyond.items())
                    if beyond else ""))

    # Area: the spares' share of the logic's cell area
    spare_area = sum(sizes[design.components[n][0]][0] * sizes[design.components[n][0]][1] for n in spares)
    logic_area = sum(sizes[design.components[n][0]][0] * sizes[design.components[n][0]][1] for n in logic)
    share = 100.0 * spare_area / logic_area if logic_area else math.inf
    checker.rule("spare area", share <= SPARE_AREA_PCT,
                 f"{spare_area:.1f} um2 of spares, {share:.2f}% of {logic_area:.0f} um2 of logic cells "
                 f"(at most {SPARE_AREA_PCT:.0f}%)")


def main():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    platform = os.path.join(flow_home, "platforms", "asap7", "lef")
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="placed", required=True, help="placed DEF")
    parser.add_argument("--floorplan-def", help="DEF written at the floorplan, for its utilization")
    parser.add_argument("--kit", default="build/kit", help="folder of the stack script's output")
    parser.add_argument("--pin-order", default="flow/pin_order.csv")
    parser.add_argument("--spare-cluster", default="flow/spare_cluster.csv", help="cells of one spare cluster")
    parser.add_argument("--spare-reach-um", type=float, required=True,
                        help="farthest that a logic cell may lie from each gate kind of spare")
    parser.add_argument("--spare-register-reach-um", type=float,
                        help="farthest that a logic cell may lie from each register kind; needed when the "
                             "cluster file lists any")
    parser.add_argument("--spares-used", help="change list of a metal-only change, whose spares are taken")
    parser.add_argument("--lef", nargs="*", default=sorted(
        glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef"))
        + [os.path.join(platform, "fakeram_256x64.lef"), os.path.join(platform, "fakeram7_128x64.lef")]))
    args = parser.parse_args()

    checker = Checker()
    for path in [args.placed, args.pin_order, args.spare_cluster, os.path.join(args.kit, "tech.lef"),
                 os.path.join(args.kit, "fastroute.tcl")] + args.lef \
            + ([args.floorplan_def] if args.floorplan_def else []):
        if not os.path.isfile(path):
            checker.rule("inputs", False, f"{path} is missing")
            return 1

    # Spare plan, read before the DEF so that a bad one fails at once
    kinds, tie, unparsed = read_spare_cluster(args.spare_cluster)
    if any(cell[2] == "register" for cell in kinds.values()) and args.spare_register_reach_um is None:
        unparsed.append(f"{args.spare_cluster} lists register kinds, but no --spare-register-reach-um is given")
    if unparsed:
        checker.rule("inputs", False, "; ".join(unparsed))
        return 1

    print(f"check_floorplan: reading {args.placed}")
    design = Def(args.placed)
    sizes, lef_pins = read_lefs(args.lef)

    # Outline: a 1.4:1 box with its upper-right quarter notched
    left, bottom, right, top = outline(design)
    width, height = right - left, top - bottom
    notch = (left + width / 2, bottom + height / 2, right, top)
    expected = {(left, bottom), (right, bottom), (right, notch[1]), (notch[0], notch[1]),
                (notch[0], top), (left, top)}
    is_l = len(design.die) == 6 and {(round(x, 3), round(y, 3)) for x, y in design.die} \
        == {(round(x, 3), round(y, 3)) for x, y in expected}
    aspect = width / height if height else 0
    checker.rule("outline", is_l and abs(aspect - ASPECT) <= ASPECT * ASPECT_TOLERANCE,
                 f"die {width:.3f} x {height:.3f} um (aspect {aspect:.3f}), "
                 f"{len(design.die)} vertices, notch {width / 2:.3f} x {height / 2:.3f} um "
                 f"{'at the upper-right quarter' if is_l else 'missing or misplaced'}")

    # Core: the die's L inset by the margins that the rows show
    if design.rows:
        margin_x = min(r[0] for r in design.rows) - left
        margin_y = min(r[1] for r in design.rows) - bottom
    else:
        margin_x = margin_y = 0.0
    core = inset_polygon(design.die, margin_x, margin_y)
    core_area = polygon_area(core)

    # Utilization over the L at the floorplan, without taps
    floorplan = Def(args.floorplan_def) if args.floorplan_def else design
    cell_area = 0.0
    macro_area = 0.0
    unknown = set()
    for master, _ in floorplan.components.values():
        if master not in sizes:
            unknown.add(master)
            continue
        area = sizes[master][0] * sizes[master][1]
        if master.startswith("fakeram"):
            macro_area += area
        elif not master.startswith("TAPCELL"):
            cell_area += area
    utilization = 100.0 * (cell_area + macro_area) / core_area if core_area else 0.0
    checker.rule("utilization", not unknown and abs(utilization - UTILIZATION_TARGET) <= UTILIZATION_BAND,
                 f"{utilization:.1f}% over the L ({cell_area:.0f} um2 cells and {macro_area:.0f} um2 macros "
                 f"in {core_area:.0f} um2), band {UTILIZATION_TARGET - UTILIZATION_BAND:.0f} to "
                 f"{UTILIZATION_TARGET + UTILIZATION_BAND:.0f}%"
                 + (f"; no LEF for {sorted(unknown)[:3]}" if unknown else ""))

    # Notch: blocked for cells and on every routing layer, and empty
    placement_blocked = any(kind == "PLACEMENT" and box[0] <= notch[0] + 0.001 and box[1] <= notch[1] + 0.001
                            and box[2] >= right - 0.001 and box[3] >= top - 0.001
                            for kind, box in design.blockages)
    layers_blocked = [layer for layer in ROUTING_LAYERS
                      if any(kind == layer and box[0] <= notch[0] + 0.2 and box[1] <= notch[1] + 0.2
                             and box[2] >= right - 0.001 and box[3] >= top - 0.001
                             for kind, box in design.blockages)]
    inside = lambda x, y: notch[0] < x < notch[2] and notch[1] < y < notch[3]
    placed_in_notch = []
    for name, (master, status) in design.components.items():
        if status and master in sizes:
            _, x, y, orient = status
            w, h = sizes[master] if orient in ("N", "S", "FN", "FS") else sizes[master][::-1]
            if overlaps((x, y, x + w, y + h), notch):
                placed_in_notch.append(name)
    rows_in_notch = [r for r in design.rows if overlaps((r[0], r[1], r[2], r[1] + 0.27), notch)]
    shapes_in_notch = [s for s in design.special_shapes + design.wires_in if inside(*s[1])]
    pins_in_notch = [n for n, p in design.pins.items() if p["box"] and overlaps(p["box"], notch)]
    checker.rule("notch keep-out",
                 placement_blocked and layers_blocked == ROUTING_LAYERS and not placed_in_notch
                 and not rows_in_notch and not shapes_in_notch and not pins_in_notch,
                 f"placement blockage {'present' if placement_blocked else 'missing'}, routing blockages on "
                 f"{len(layers_blocked)} of {len(ROUTING_LAYERS)} layers, {len(placed_in_notch)} cells, "
                 f"{len(rows_in_notch)} rows, {len(shapes_in_notch)} wire points and {len(pins_in_notch)} "
                 f"pins in the notch")

    # Macros
    macros = {name: (master, status) for name, (master, status) in design.components.items()
              if master.startswith("fakeram")}
    boxes = {}
    for name, (master, status) in macros.items():
        if status:
            w, h = sizes.get(master, (0, 0))
            boxes[name] = (status[1], status[2], status[1] + w, status[2] + h)
    banks = {}
    tags = {}
    for name, (master, _) in macros.items():
        bank = re.search(r"g_bank\\?\[(\d+)\\?\].*u_sram_way(01|23)", name)
        tag = re.search(r"u_tag_array(\d+).*u_sram_way(01|23)", name)
        if master == "fakeram_256x64" and bank:
            banks[(int(bank.group(1)), bank.group(2))] = name
        elif master == "fakeram7_128x64" and tag:
            tags[(int(tag.group(1)), tag.group(2))] = name
    checker.rule("macro count", len(banks) == 16 and len(tags) == 4 and len(macros) == 20,
                 f"{len(banks)} data macros, {len(tags)} tag macros, {len(macros)} macros in all")

    bad_status = [n for n, (_, s) in macros.items() if not s or s[0] not in ("FIXED", "FIRM")]
    bad_orient = [n for n, (_, s) in macros.items() if s and s[3] not in ("N", "FN")]
    off_grid = [n for n, b in boxes.items()
                if abs(b[1] / TRACK_M4_UM - round(b[1] / TRACK_M4_UM)) > 1e-6
                or abs(b[0] * 1000 - round(b[0] * 1000)) > 1e-6]
    overlapping = [(a, b) for a in boxes for b in boxes if a < b and overlaps(boxes[a], boxes[b])]
    checker.rule("macro orientation and grid", not (bad_status or bad_orient or off_grid or overlapping),
                 f"{len(bad_status)} not fixed, {len(bad_orient)} not R0 or MY, {len(off_grid)} off the M4 "
                 f"track grid, {len(overlapping)} overlapping pairs")

    # Each macro's pin edge faces a free channel inside the core
    def channel_free(name):
        x1, y1, x2, y2 = boxes[name]
        orient = macros[name][1][3]
        strip = (x1 - MIN_CHANNEL_UM, y1, x1, y2) if orient == "N" else (x2, y1, x2 + MIN_CHANNEL_UM, y2)
        in_core = strip[0] >= left + margin_x - 0.001 and strip[2] <= right - margin_x + 0.001
        return in_core and not any(overlaps(strip, boxes[other]) for other in boxes if other != name)

    blocked_pins = [n for n in boxes if not channel_free(n)]
    checker.rule("macro pins face a channel", not blocked_pins,
                 f"{len(boxes) - len(blocked_pins)} of {len(boxes)} macros have {MIN_CHANNEL_UM:.0f} um free "
                 f"beside their pins" + (f"; not {blocked_pins[:3]}" if blocked_pins else ""))

    stack_faults = []
    arm_faults = []
    core_top = top - margin_y
    core_bottom = bottom + margin_y
    for bank in range(8):
        upper, lower = banks.get((bank, "01")), banks.get((bank, "23"))
        if upper not in boxes or lower not in boxes:
            stack_faults.append(f"bank {bank} incomplete")
            continue
        seam = boxes[upper][1] - boxes[lower][3]
        if abs(boxes[upper][0] - boxes[lower][0]) > 0.001 or not 0.0 <= seam <= MAX_SEAM_UM:
            stack_faults.append(f"bank {bank} is not one stack")
        x1, y1 = boxes[lower][0], boxes[lower][1]
        y2 = boxes[upper][3]
        if bank < 4 and not (x1 < notch[0] and y1 > notch[1] - margin_y and core_top - y2 < TRACK_M4_UM):
            arm_faults.append(f"bank {bank} not flush with the top of the upper arm")
        if bank >= 4 and not (x1 < notch[0] and y2 < notch[1] and y1 - core_bottom < TRACK_M4_UM):
            arm_faults.append(f"bank {bank} not flush with the bottom of the lower band")
    tag_faults = []
    tag_boxes = [boxes[name] for name in tags.values() if name in boxes]
    if len(tag_boxes) != 4:
        tag_faults.append(f"{4 - len(tag_boxes)} tag macros unplaced")
    else:
        x1 = min(b[0] for b in tag_boxes)
        y1 = min(b[1] for b in tag_boxes)
        x2 = max(b[2] for b in tag_boxes)
        y2 = max(b[3] for b in tag_boxes)
        reach = math.hypot(max(x1 - notch[0], 0, notch[0] - x2), max(y1 - notch[1], 0, notch[1] - y2))
        if reach > TAG_CORNER_REACH_UM or y2 > notch[1]:
            tag_faults.append(f"tag cluster {reach:.1f} um from the inner corner")
    checker.rule("macro groups", not (stack_faults or arm_faults or tag_faults),
                 "banks 0 to 3 flush with the top of the upper arm, 4 to 7 with the bottom of the lower band, "
                 f"tag cluster within {TAG_CORNER_REACH_UM:.0f} um of the inner corner and below it"
                 + ("; " + "; ".join((stack_faults + arm_faults + tag_faults)[:4])
                    if stack_faults or arm_faults or tag_faults else ""))

    # Pins on the edges and layers of the pin order, in its order
    lower_east = max([b[2] for n, b in boxes.items() if b[1] - core_bottom < TRACK_M4_UM] or [left])
    west_macros = sorted((b[1], b[3]) for b in boxes.values() if b[0] - (left + margin_x) < 0.001)
    edges = {
        "left": lambda b: b[0] <= left + 0.001 and not any(lo < b[3] and b[1] < hi for lo, hi in west_macros),
        "bottom": lambda b: b[1] <= bottom + 0.001 and b[0] >= lower_east,
        "notch_vertical": lambda b: abs(b[2] - notch[0]) < 0.001 and b[1] >= notch[1],
        "notch_horizontal": lambda b: abs(b[3] - notch[1]) < 0.001 and b[0] >= notch[0],
    }
    order = {}
    with open(args.pin_order) as stream:
        for row in csv.DictReader(stream):
            order.setdefault(row["edge"], []).append((row["port"], row["layer"]))
    pin_faults = []
    checked = 0
    good = 0
    for edge, ports in order.items():
        previous = None
        for port, layer in ports:
            names = [n for n in design.pins if n == port or re.fullmatch(re.escape(port) + r"\[\d+\]", n)]
            names.sort(key=lambda n: int(re.search(r"\[(\d+)\]$", n).group(1)) if "[" in n else -1)
            if not names:
                pin_faults.append(f"{port} missing")
            for name in names:
                checked += 1
                pin = design.pins[name]
                if not pin["box"] or pin["layer"] != layer or not edges[edge](pin["box"]):
                    pin_faults.append(f"{name} not on {edge} in {layer}")
                    continue
                along = pin["box"][1] if edge in ("left", "notch_vertical") else pin["box"][0]
                if previous is not None and along <= previous:
                    pin_faults.append(f"{name} out of order on {edge}")
                else:
                    good += 1
                previous = along
    signal_pins = [n for n, p in design.pins.items() if not p["special"]]
    checker.rule("pins", not pin_faults and checked == len(signal_pins),
                 f"{good} of {len(signal_pins)} ports on their edge and layer, in order"
                 + (f"; {'; '.join(pin_faults[:4])}" if pin_faults else ""))

    # Seven-layer stack and routing settings
    tech = open(os.path.join(args.kit, "tech.lef")).read()
    tech_layers = re.findall(r"^LAYER\s+(\S+)\s*$", tech, re.MULTILINE)
    routing = [layer for layer in tech_layers if re.search(
        r"^LAYER\s+" + re.escape(layer) + r"\s*$\s*TYPE\s+ROUTING", tech, re.MULTILINE)]
    removed_in_tech = [layer for layer in REMOVED_LAYERS if layer in tech_layers]
    settings = open(os.path.join(args.kit, "fastroute.tcl")).read()
    top_layers = re.findall(r"set_routing_layers\s+-\w+\s+\S+-(\S+)", settings)
    high_wiring = sorted(design.wired_layers - set(ROUTING_LAYERS)
                         - {v for v in design.wired_layers if re.fullmatch(r"V[0-6]", v)})
    high_tracks = sorted(set(design.tracks) - set(ROUTING_LAYERS))
    checker.rule("routing layers",
                 routing == ROUTING_LAYERS and not removed_in_tech and top_layers
                 and all(layer == "M7" for layer in top_layers) and not high_wiring and not high_tracks,
                 f"stack {'-'.join(routing)}, router tops {sorted(set(top_layers))}, "
                 f"{len(removed_in_tech)} removed layers in the LEF, wiring above M7 {high_wiring}, "
                 f"tracks above M7 {high_tracks}")

    # Taps: each cell within reach of a tap in its own row
    taps = {}
    for master, status in design.components.values():
        if status and master.startswith("TAPCELL"):
            taps.setdefault(round(status[2], 3), []).append(status[1])
    far = 0
    cells = 0
    for master, status in design.components.values():
        if not status or master.startswith(("TAPCELL", "fakeram")) or master not in sizes:
            continue
        cells += 1
        centre = status[1] + sizes[master][0] / 2
        row_taps = taps.get(round(status[2], 3), [])
        if not row_taps or min(abs(centre - t) for t in row_taps) > TAP_REACH_UM:
            far += 1
    checker.rule("taps", cells > 0 and far == 0,
                 f"{cells - far} of {cells} cells within {TAP_REACH_UM:.0f} um of a tap in their row")

    # Scan chains from scan_in to scan_out, one clock each
    connectivity = Connectivity(design, lef_pins)
    pin_nets, drivers = connectivity.pin_nets, connectivity.drivers
    reached = connectivity.fanout

    def clock_of(instance):
        net = pin_nets.get((instance, "CLK"))
        for _ in range(32):
            if net is None:
                return None
            driver = drivers.get(net, [None])[0]
            if driver is None:
                return None
            if driver[0] == "PIN":
                return driver[1]
            master = design.components[driver[0]][0]
            if master.startswith("ICG"):
                net = pin_nets.get((driver[0], "CLK"))
            else:
                inputs = [p for p, d in lef_pins.get(master, {}).items() if d == "INPUT"]
                net = pin_nets.get((driver[0], inputs[0])) if inputs else None
        return None

    scan_flops = {n for n, (m, _) in design.components.items() if m.startswith("SDFH")}
    on_chain = set()
    chain_faults = []
    lengths = {}
    for clock, chains in CLOCK_CHAINS.items():
        for chain in chains:
            net = pin_nets.get(("PIN", f"scan_in[{chain}]"))
            links = []
            ends_out = False
            while net is not None:
                targets = reached(net)
                if ("PIN", f"scan_out[{chain}]") in targets:
                    ends_out = True
                    break
                following = [(i, p) for i, p in targets if p == "SI" and i in scan_flops]
                if len(following) != 1:
                    if len(following) > 1:
                        chain_faults.append(f"chain {chain} forks")
                    break
                instance = following[0][0]
                if instance in on_chain:
                    chain_faults.append(f"chain {chain} meets {instance} twice")
                    break
                on_chain.add(instance)
                links.append(instance)
                net = pin_nets.get((instance, "QN"))
            lengths[chain] = len(links)
            if not links or not ends_out:
                chain_faults.append(f"chain {chain} does not run from scan_in to scan_out")
                continue
            clocks = {clock_of(instance) for instance in links}
            if clocks != {clock}:
                chain_faults.append(f"chain {chain} is clocked by {sorted(map(str, clocks))}, not {clock}")
            if "first_stage" in links[-1]:
                chain_faults.append(f"chain {chain} ends on a synchronizer's first stage")
    unchained = len(scan_flops - on_chain)
    clk_lengths = [lengths.get(c, 0) for c in CLOCK_CHAINS["clk"]]
    balanced = clk_lengths and min(clk_lengths) > 0 and max(clk_lengths) - min(clk_lengths) <= 2
    checker.rule("scan chains", not chain_faults and unchained == 0 and bool(scan_flops) and balanced,
                 f"{len(on_chain)} of {len(scan_flops)} scan flip-flops on 17 chains, clk chains "
                 f"{min(clk_lengths) if clk_lengths else 0} to {max(clk_lengths) if clk_lengths else 0} long, "
                 f"pclk chain {lengths.get(16, 0)}"
                 + (f"; {'; '.join(chain_faults[:4])}" if chain_faults else ""))

    spare_rules(checker, design, sizes, connectivity, boxes, core, (kinds, tie), args)

    print(f"check_floorplan: {checker.failures} rules failed")
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
