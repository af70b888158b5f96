#!/usr/bin/env python3
# Clock-gate spread, cell classes and wire length of a layout

import argparse
import math
import os
import re
import statistics
import sys
import time

from cell_classes import ADDED_CLASSES, HOLD_KINDS, plain
from check_floorplan import read_lefs, transform_pin

ROUTE_KEYWORDS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
REPEATER = re.compile(r"^(BUF|INV|HB|CKINV)")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL)")
GATE_KINDS = [
    ("load-buffer slot gates", r"^u_load_buffer\.g_slot\[\d+\]\."),
    ("store-buffer entry gates", r"^u_store_buffer\.g_entry\[\d+\]\."),
    ("bank read gates", r"^g_bank\[\d+\]\.u_bank\.u_clock_gate\."),
    ("macro gates", r"\.u_sram_way\d+\.u_clock_gate\."),
    ("other", r""),
]
NET_CLASSES = ["clock", "scan-enable tree", "scan chain", "hold repair", "other signal"]


class Unparsed(Exception):
    pass


def progress(message):
    print(f"layout_spread: {message}", flush=True)


def fail(message):
    sys.exit(f"layout_spread: FAIL: {message}")


class Layout:

    def __init__(self, path):
        self.units = None
        self.components = {}
        self.ports = {}
        self.nets = {}
        self.routed = False
        counts = {}
        section = None
        lines = []
        first = 0
        with open(path) as stream:
            for number, line in enumerate(stream, 1):
                text = line.strip()
                if not text or text[0] == "#":
                    continue

                # Open and close sections between statements
                if not lines:
                    words = text.split()
                    if words[0] == "END":
                        if section and words[1:2] == [section]:
                            self._check_count(section, counts.get(section))
                            section = None
                        continue
                    if section is None:
                        if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                            self.units = int(words[3])
                        elif len(words) == 3 and words[2] == ";" and words[1].isdigit():
                            section = words[0]
                            counts[section] = int(words[1])
                        elif words[0] == "PROPERTYDEFINITIONS":
                            section = words[0]
                        continue
                if section not in ("COMPONENTS", "PINS", "NETS"):
                    continue

                # Gather a statement and hand it on at its semicolon
                if not lines:
                    first = number
                lines.append(text)
                if not text.endswith(";"):
                    continue
                words = " ".join(lines).replace("(", " ( ").replace(")", " ) ").split()
                lines = []
                try:
                    if words[0] != "-":
                        raise Unparsed("statement does not begin with '-'")
                    if section == "COMPONENTS":
                        self._component(words)
                    elif section == "PINS":
                        self._port(words)
                    else:
                        self._net(words)
                except (Unparsed, IndexError, ValueError) as error:
                    fail(f"{path}: cannot parse the {section} statement at line {first} ({error}): "
                         f"{' '.join(words)[:160]}")
        if self.units is None:
            fail(f"{path} has no UNITS DISTANCE MICRONS statement")
        for section in ("COMPONENTS", "NETS"):
            if section not in counts:
                fail(f"{path} has no {section} section")

    def _check_count(self, section, expected):
        found = {"COMPONENTS": self.components, "PINS": self.ports, "NETS": self.nets}.get(section)
        if found is not None and expected is not None and len(found) != expected:
            fail(f"{section} declares {expected} statements but {len(found)} were read")

    def _component(self, words):
        name, master = plain(words[1]), words[2]
        if master in ("+", ";"):
            raise Unparsed("no master")
        place = None
        index = 3
        while words[index] != ";":
            if words[index] != "+":
                raise Unparsed(f"unexpected '{words[index]}'")
            keyword = words[index + 1]
            if keyword in ("PLACED", "FIXED", "COVER"):
                if words[index + 2] != "(" or words[index + 5] != ")" or words[index + 6] not in ORIENTATIONS:
                    raise Unparsed(f"bad {keyword} location")
                place = (int(words[index + 3]), int(words[index + 4]), words[index + 6])
                index += 7
            elif keyword == "UNPLACED":
                index += 2
            elif keyword in ("SOURCE", "WEIGHT", "EEQMASTER", "REGION"):
                index += 3
            elif keyword == "HALO":
                index += 7 if words[index + 2] == "SOFT" else 6
            elif keyword == "ROUTEHALO":
                index += 5
            else:
                raise Unparsed(f"unknown keyword '{keyword}'")
        self.components[name] = (master, place)

    def _port(self, words):
        name = plain(words[1])
        direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else "INPUT"
        point = None
        for keyword in ("PLACED", "FIXED", "COVER"):
            if keyword in words:
                index = words.index(keyword)
                x, y = int(words[index + 2]), int(words[index + 3])
                point = (x, y)
                if "LAYER" in words:
                    index = words.index("LAYER") + 2
                    numbers = [int(w) for w in words[index:index + 8] if w not in ("(", ")")][:4]
                    box = transform_pin(numbers, (x, y, words[words.index(keyword) + 5]))
                    point = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        self.ports[name] = (direction, point)

    def _net(self, words):
        name = plain(words[1])
        connections = []
        index = 2
        while words[index] == "(":
            close = index + 3
            if words[close] == "+":
                close += 2
            if words[close] != ")" or words[index + 1] == "*":
                raise Unparsed("bad connection")
            connections.append((plain(words[index + 1]), plain(words[index + 2])))
            index = close + 1
        use = "SIGNAL"
        length = None
        while words[index] != ";":
            if words[index] != "+":
                raise Unparsed(f"unexpected '{words[index]}'")
            keyword = words[index + 1]
            index += 2
            if keyword in ROUTE_KEYWORDS:
                index, wire = self._wiring(words, index)
                length = (length or 0) + wire
            elif keyword == "USE":
                use = words[index]
                index += 1
            elif keyword in ("SOURCE", "WEIGHT", "NONDEFAULTRULE", "PATTERN", "ESTCAP", "XTALK",
                             "FREQUENCY", "ORIGINAL", "SHIELDNET"):
                index += 1
            else:
                raise Unparsed(f"unknown keyword '{keyword}'")
        if length is not None:
            self.routed = True
        self.nets[name] = (connections, use, length)

    def _wiring(self, words, index):
        # Add up centreline lengths, leaving out vias and patches
        length = 0
        index += 1
        previous = None
        while True:
            word = words[index]
            if word == "(":
                x, y = words[index + 1], words[index + 2]
                if words[index + 3] == ")":
                    index += 4
                elif words[index + 4] == ")":
                    index += 5
                else:
                    raise Unparsed("bad wire point")
                if previous is None and "*" in (x, y):
                    raise Unparsed("'*' without an earlier point")
                x = previous[0] if x == "*" else int(x)
                y = previous[1] if y == "*" else int(y)
                if previous is not None:
                    length += abs(x - previous[0]) + abs(y - previous[1])
                previous = (x, y)
            elif word == "NEW":
                index += 2
                previous = None
            elif word == "RECT":
                if words[index + 1] != "(" or words[index + 6] != ")":
                    raise Unparsed("bad RECT")
                index += 7
            elif word == "VIRTUAL":
                previous = (int(words[index + 2]), int(words[index + 3]))
                index += 5
            elif word == "TAPER":
                index += 1
            elif word in ("TAPERRULE", "STYLE", "MASK"):
                index += 2
            elif word in ("+", ";"):
                return index, length / self.units
            elif previous is not None:
                index += 1
            else:
                raise Unparsed(f"unexpected '{word}' in wiring")


def main():
    parser = argparse.ArgumentParser(description="Clock-gate spread, cell classes and wire length of a layout")
    parser.add_argument("--def", dest="layout", required=True, help="placed or final DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--out", help="report file")
    args = parser.parse_args()
    started = time.time()
    for path in [args.layout] + args.lef:
        if not os.path.isfile(path):
            fail(f"missing file {path}")

    # Read the cell sizes and the layout
    sizes, lef_pins = read_lefs(args.lef)
    progress(f"read {len(sizes):,} LEF macros from {len(args.lef)} files")
    layout = Layout(args.layout)
    components = layout.components
    filled = sum(1 for master, _ in components.values() if master.startswith("FILLER"))
    progress(f"read {len(components):,} components ({len(components) - filled:,} without fill), "
             f"{len(layout.ports):,} ports, {len(layout.nets):,} nets "
             f"({'routed' if layout.routed else 'not routed'}) from {args.layout}")
    unknown = sorted((master, name) for name, (master, _) in components.items() if master not in sizes)
    if unknown:
        fail(f"instance {unknown[0][1]} has master {unknown[0][0]}, which is in no LEF "
             f"({len(unknown)} instances in all)")
    unplaced = [name for name, (_, place) in components.items() if place is None]
    if unplaced:
        fail(f"{len(unplaced)} components are not placed, for example {unplaced[:5]}")

    # Place each cell by its centre in um
    centres = {}
    for name, (master, (x, y, orientation)) in components.items():
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        centres[name] = (x / layout.units + width / 2, y / layout.units + height / 2)
    for name, (_, point) in layout.ports.items():
        if point is not None:
            centres[("PIN", name)] = (point[0] / layout.units, point[1] / layout.units)

    # Index drivers and loads
    drivers = {}
    loads = {}
    outputs = {}
    for net, (connections, use, _) in layout.nets.items():
        for instance, pin in connections:
            if instance != "PIN" and instance not in components:
                fail(f"net {net} connects {instance}, which is not a component")
            if instance == "PIN":
                direction = layout.ports.get(pin, ("INPUT", None))[0]
                source = direction == "INPUT"
            else:
                direction = lef_pins[components[instance][0]].get(pin, "INPUT")
                source = direction == "OUTPUT"
                if source:
                    outputs.setdefault(instance, []).append(net)
            if source:
                drivers[net] = (instance, pin)
            else:
                loads.setdefault(net, []).append((instance, pin))

    def master_of(instance):
        return components[instance][0] if instance != "PIN" else ""

    # Collect the loads behind a cell, through buffers and inverters
    def fanout(instance):
        found = []
        pending = list(outputs.get(instance, []))
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for load, pin in loads.get(net, []):
                if REPEATER.match(master_of(load)):
                    pending.extend(outputs.get(load, []))
                else:
                    found.append((load, pin))
        return found, seen

    # Trace each clock gate to its registers and macros
    gates = sorted(name for name, (master, _) in components.items() if master.startswith("ICG"))
    if not gates:
        fail(f"{args.layout} holds no clock gate (ICG master)")
    report = []
    report.append(f"{'clock gate':62s} {'kind':24s} {'sinks':>5s} {'other':>5s} {'width':>7s} "
                  f"{'height':>7s} {'area um2':>9s} {'distance':>8s}")
    spreads = {kind: [] for kind, _ in GATE_KINDS}
    for gate in gates:
        targets, _ = fanout(gate)
        sinks = [load for load, _ in targets if load != "PIN"
                 and (REGISTER.match(master_of(load)) or master_of(load).startswith("fakeram"))]
        others = len(targets) - len(sinks)
        kind = next(kind for kind, pattern in GATE_KINDS if re.search(pattern, gate))
        if not sinks:
            report.append(f"{gate:62s} {kind:24s} {0:5d} {others:5d} {'-':>7s} {'-':>7s} {'-':>9s} {'-':>8s}")
            continue
        xs = [centres[sink][0] for sink in sinks]
        ys = [centres[sink][1] for sink in sinks]
        width, height = max(xs) - min(xs), max(ys) - min(ys)
        gate_x, gate_y = centres[gate]
        distance = math.hypot(gate_x - sum(xs) / len(xs), gate_y - sum(ys) / len(ys))
        spreads[kind].append((width, height, width * height))
        report.append(f"{gate:62s} {kind:24s} {len(sinks):5d} {others:5d} {width:7.1f} {height:7.1f} "
                      f"{width * height:9.0f} {distance:8.1f}")
    report.append("")
    report.append(f"{'gate kind':26s} {'gates':>5s} {'width median':>12s} {'mean':>6s} "
                  f"{'height median':>13s} {'mean':>6s} {'area median':>11s} {'mean':>7s}")
    for kind, _ in GATE_KINDS:
        rows = spreads[kind]
        if not rows:
            report.append(f"{kind:26s} {0:5d}")
            continue
        figures = []
        for column in range(3):
            values = [row[column] for row in rows]
            figures += [statistics.median(values), statistics.mean(values)]
        report.append(f"{kind:26s} {len(rows):5d} {figures[0]:12.1f} {figures[1]:6.1f} {figures[2]:13.1f} "
                      f"{figures[3]:6.1f} {figures[4]:11.0f} {figures[5]:7.0f}")
    progress(f"traced {len(gates)} clock gates")

    # Repeat the hold kinds of cell_classes.py here, because its functions are local to its main()
    def hold_kind(instance):
        targets, _ = fanout(instance)
        shift = [t for t in targets if t[1] == "SI" or (t[0] == "PIN" and t[1].startswith("scan_out"))]
        if shift and len(shift) == len(targets):
            return "shift"
        if shift:
            return "both"
        if any(master_of(load).startswith("fakeram") for load, _ in targets):
            return "macro"
        return "functional"

    # Sort every cell by class
    order = ["fill", "taps and row ends", "macros"] + [name for name, _, _ in ADDED_CLASSES if name != "hold repair"] \
        + [label for _, label in HOLD_KINDS] + ["synthesized logic, no layout name"]
    classes = {name: [0, 0.0] for name in order}
    for instance, (master, _) in components.items():
        if master.startswith("FILLER"):
            name = "fill"
        elif master.startswith("TAPCELL"):
            name = "taps and row ends"
        elif master.startswith("fakeram"):
            name = "macros"
        else:
            name = "synthesized logic, no layout name"
            for label, name_pattern, master_pattern in ADDED_CLASSES:
                if re.search(name_pattern, instance) and re.search(master_pattern, master):
                    name = dict(HOLD_KINDS)[hold_kind(instance)] if label == "hold repair" else label
                    break
        width, height = sizes[master]
        classes[name][0] += 1
        classes[name][1] += width * height
    report.append("")
    report.append(f"{'cell class':52s} {'cells':>7s} {'area um2':>10s}")
    for name in order:
        report.append(f"{name:52s} {classes[name][0]:7d} {classes[name][1]:10.1f}")
    cells = [name for name in order if name not in ("fill", "taps and row ends", "macros")]
    report.append(f"{'standard cells without taps and fill':52s} {sum(classes[n][0] for n in cells):7d} "
                  f"{sum(classes[n][1] for n in cells):10.1f}")
    cells += ["fill", "taps and row ends"]
    report.append(f"{'standard cells with taps and fill':52s} {sum(classes[n][0] for n in cells):7d} "
                  f"{sum(classes[n][1] for n in cells):10.1f}")
    progress("sorted cells by class")

    # Find the clock nets from the clock ports
    clock_nets = set()
    pending = [net for net, (connections, _, _) in layout.nets.items()
               if ("PIN", "clk") in connections or ("PIN", "pclk") in connections]
    if not pending:
        fail("no net reaches the clk or pclk port")
    while pending:
        net = pending.pop()
        if net in clock_nets:
            continue
        clock_nets.add(net)
        for load, pin in loads.get(net, []):
            master = master_of(load)
            if REPEATER.match(master) or (master.startswith("ICG") and pin == "CLK"):
                pending.extend(outputs.get(load, []))

    # Measure each net and add it to its class
    lengths = {name: [0, 0.0, 0.0] for name in NET_CLASSES}
    unwired = 0
    for net, (connections, use, length) in layout.nets.items():
        if use in ("POWER", "GROUND"):
            continue
        driver = drivers.get(net, ("", ""))
        targets = loads.get(net, [])
        if net in clock_nets:
            name = "clock"
        elif driver == ("PIN", "scan_en") or driver[0].startswith("scan_en_tree_"):
            name = "scan-enable tree"
        elif targets and all(pin == "SI" or (load == "PIN" and pin.startswith("scan_out")) for load, pin in targets):
            name = "scan chain"
        elif re.match(r"^hold\d+$", driver[0]):
            name = "hold repair"
        else:
            name = "other signal"
        points = [centres[c if c[0] == "PIN" else c[0]] for c in connections
                  if (c if c[0] == "PIN" else c[0]) in centres]
        hpwl = 0.0
        if len(points) > 1:
            hpwl = max(p[0] for p in points) - min(p[0] for p in points) \
                + max(p[1] for p in points) - min(p[1] for p in points)
        if length is None and len(points) > 1 and layout.routed:
            unwired += 1
        lengths[name][0] += 1
        lengths[name][1] += length or 0.0
        lengths[name][2] += hpwl
    report.append("")
    report.append(f"{'net class':20s} {'nets':>7s} {'routed um':>11s} {'HPWL um':>11s}")
    for name in NET_CLASSES + ["total"]:
        if name == "total":
            row = [sum(lengths[n][column] for n in NET_CLASSES) for column in range(3)]
        else:
            row = lengths[name]
        routed = f"{row[1]:11,.0f}" if layout.routed else f"{'-':>11s}"
        report.append(f"{name:20s} {row[0]:7d} {routed} {row[2]:11,.0f}")
    if unwired:
        report.append(f"{unwired} nets with two or more pins carry no wiring")
    progress("measured wire length")

    # Print and keep the report
    print()
    print("\n".join(report))
    if args.out:
        with open(args.out, "w") as stream:
            stream.write("\n".join(report) + "\n")
    progress(f"done in {time.time() - started:.0f} s")


if __name__ == "__main__":
    main()
