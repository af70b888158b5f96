#!/usr/bin/env python3
"""Cells that layout adds to the synthesized netlist"""

import argparse
import re
import sys

from check_floorplan import read_lefs

# Instance names and masters of the cells that each layout step inserts
ADDED_CLASSES = [
    ("spare clusters, counted apart", r"^spare_\d+_", r""),
    ("port buffers", r"^(input|output)\d+$", r""),
    ("tie cells, one per load", r"", r"^TIE"),
    ("scan-enable tree", r"^scan_en_tree_", r""),
    ("clock-tree buffers", r"^(clkbuf_|clkload|macro_clock_buffer|spare_clock_buffer|(clk|pclk)_root_buffer)", r""),
    ("buffers on long, loaded or slow nets", r"^(rebuffer|load_slew|max_cap|max_length|fanout|wire|split)\d+$", r""),
    ("setup repair, remapped and cloned logic", r"^(remap|clone)\d+$", r""),
    ("hold repair", r"^hold\d+$", r""),
]
HOLD_KINDS = [
    ("shift", "hold repair, scan shift paths (SI, scan_out)"),
    ("macro", "hold repair, functional paths into macros"),
    ("functional", "hold repair, other functional paths"),
    ("both", "hold repair, shared by shift and functional paths"),
]


def plain(name):
    return name.replace("\\", "")


def read_netlist(path):
    """Instance names and masters of a structural Verilog netlist"""
    cells = {}
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+\\?(\S+)\s*\($")
    with open(path) as stream:
        for line in stream:
            match = pattern.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                cells[plain(match.group(2))] = match.group(1)
    return cells


def read_def(path, with_nets):
    """Components, port directions and net connections of a DEF file"""
    components = {}
    ports = {}
    nets = {}
    section = None
    statement = ""
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            head = text.split(" ", 1)[0] if text else ""
            if head in ("COMPONENTS", "PINS", "NETS"):
                section = head
                continue
            if head == "END":
                if section == "NETS" or (section == "COMPONENTS" and not with_nets):
                    break
                section = None
                continue
            if section is None or (section == "NETS" and not with_nets):
                continue
            statement += " " + text
            if not text.endswith(";"):
                continue
            words = statement.replace("(", " ( ").replace(")", " ) ").split()
            statement = ""
            if section == "COMPONENTS":
                components[plain(words[1])] = words[2]
            elif section == "PINS":
                if "DIRECTION" in words:
                    ports[plain(words[1])] = words[words.index("DIRECTION") + 1]
            else:
                connections = []
                index = 2
                while index + 2 < len(words) and words[index] == "(":
                    connections.append((plain(words[index + 1]), plain(words[index + 2])))
                    index += 4
                nets[plain(words[1])] = connections
    return components, ports, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--stages", nargs=3, required=True, metavar="DEF",
                        help="placed, clock-tree and routed DEF files")
    parser.add_argument("--def", dest="final", required=True, help="final DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    args = parser.parse_args()

    # Read the synthesized netlist, the stages and the final layout
    print(f"cell_classes: reading {args.netlist}", flush=True)
    synthesized = read_netlist(args.netlist)
    sizes, lef_pins = read_lefs(args.lef)
    stage_cells = []
    for path in args.stages:
        print(f"cell_classes: reading {path}", flush=True)
        stage_cells.append(set(read_def(path, with_nets=False)[0]))
    print(f"cell_classes: reading {args.final}", flush=True)
    components, ports, nets = read_def(args.final, with_nets=True)
    if not synthesized or not components:
        sys.exit("cell_classes: a netlist or DEF file holds no cells")

    def is_block(master):
        return master.startswith("fakeram")

    def is_filler(master):
        return master.startswith("FILLER")

    def is_tap(master):
        return master.startswith("TAPCELL")

    def flavourless(master):
        return re.sub(r"_ASAP7_75t_\w+$", "", master)

    def area(master):
        width, height = sizes.get(master, (0.0, 0.0))
        return width * height

    # Index the drivers and loads of every net
    pin_net = {}
    loads = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            pin_net[(instance, pin)] = net
            if instance == "PIN":
                if ports.get(pin) == "OUTPUT":
                    loads.setdefault(net, []).append((instance, pin))
                continue
            direction = lef_pins.get(components.get(instance, ""), {}).get(pin, "INPUT")
            if direction != "OUTPUT":
                loads.setdefault(net, []).append((instance, pin))

    def output_net(instance):
        master = components[instance]
        for pin, direction in lef_pins.get(master, {}).items():
            if direction == "OUTPUT" and (instance, pin) in pin_net:
                return pin_net[(instance, pin)]
        return None

    def is_repeater(instance):
        return re.match(r"^(BUF|INV|HB|CKINV)", components.get(instance, "")) is not None

    def end_loads(instance):
        """Loads behind a cell's output, through buffers and inverters"""
        found = []
        pending = [output_net(instance)]
        seen = set()
        while pending:
            net = pending.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for load, pin in loads.get(net, []):
                if load != "PIN" and is_repeater(load):
                    pending.append(output_net(load))
                else:
                    found.append((load, pin))
        return found

    def hold_kind(instance):
        targets = end_loads(instance)
        shift = [t for t in targets if t[1] == "SI" or (t[0] == "PIN" and t[1].startswith("scan_out"))]
        if shift and len(shift) == len(targets):
            return "shift"
        if shift:
            return "both"
        if any(load != "PIN" and is_block(components[load]) for load, _ in targets):
            return "macro"
        return "functional"

    def added_class(instance):
        for name, name_pattern, master_pattern in ADDED_CLASSES:
            if re.search(name_pattern, instance) and re.search(master_pattern, components[instance]):
                if name == "hold repair":
                    return dict(HOLD_KINDS)[hold_kind(instance)]
                return name
        return "other added cells"

    # Sort every cell of the final layout
    rows = {}
    order = ["taps and row ends"] + [name for name, _, _ in ADDED_CLASSES if name != "hold repair"] \
        + [label for _, label in HOLD_KINDS] + ["other added cells"]
    for name in order:
        rows[name] = {"stages": [0, 0, 0, 0], "count": 0, "area": 0.0}
    resized = 0
    resized_area = 0.0
    swapped = 0
    kept = 0
    kept_area = 0.0
    unknown_masters = set()
    for instance, master in components.items():
        if is_filler(master) or is_block(master):
            continue
        if master not in sizes:
            unknown_masters.add(master)
        if instance in synthesized:
            kept += 1
            kept_area += area(master)
            before = synthesized[instance]
            if before != master and not (before.startswith("DFFHQN") and master.startswith("SDFH")):
                if flavourless(before) == flavourless(master):
                    swapped += 1
                else:
                    resized += 1
                    resized_area += area(master) - area(before)
            continue
        name = "taps and row ends" if is_tap(master) else added_class(instance)
        row = rows[name]
        row["count"] += 1
        row["area"] += area(master)
        for stage, cells in enumerate(stage_cells + [None]):
            if cells is None or instance in cells:
                row["stages"][stage] += 1
                break
    if unknown_masters:
        sys.exit(f"cell_classes: no LEF size for {sorted(unknown_masters)[:5]}")
    synthesized_cells = sum(1 for master in synthesized.values() if not is_block(master))
    removed = synthesized_cells - kept

    # Print the table
    print()
    print(f"{'class':52s} {'placement':>10s} {'clock tree':>10s} {'routing':>8s} {'ECO':>6s} {'final':>7s} "
          f"{'area um2':>9s}")
    added = 0
    added_area = 0.0
    for name in order:
        row = rows[name]
        print(f"{name:52s} {row['stages'][0]:10d} {row['stages'][1]:10d} {row['stages'][2]:8d} "
              f"{row['stages'][3]:6d} {row['count']:7d} {row['area']:9.1f}")
        if name not in ("taps and row ends", "spare clusters, counted apart"):
            added += row["count"]
            added_area += row["area"]
    print()
    print(f"synthesized standard cells        {synthesized_cells:7d}")
    print(f"  removed by repair               {removed:7d}")
    print(f"  resized by repair               {resized:7d} ({resized_area:+.1f} um2)")
    print(f"  threshold swapped by repair     {swapped:7d}")
    spares = rows["spare clusters, counted apart"]
    print(f"added cells, without taps or spares {added:5d} ({added_area:.1f} um2)")
    print(f"final standard cells, without taps or spares {kept + added:6d} ({kept_area + added_area:.1f} um2)")
    print(f"spare cells                       {spares['count']:7d} ({spares['area']:.1f} um2)")
    if rows["other added cells"]["count"]:
        others = sorted(i for i, m in components.items()
                        if i not in synthesized and not is_filler(m) and not is_block(m) and not is_tap(m)
                        and added_class(i) == "other added cells")
        print(f"cell_classes: other added cells, for example {others[:5]}")


if __name__ == "__main__":
    main()
