#!/usr/bin/env python3
"""Remove the spare cluster nearest a point from a placed DEF"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed DEF")
    parser.add_argument("--near", nargs=2, type=float, required=True, metavar=("X", "Y"),
                        help="point in um; the cluster whose tie cell lies nearest goes")
    parser.add_argument("--kinds", nargs="+", metavar="KIND",
                        help="remove only these kinds, from the nearest cluster that holds the first")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    with open(args.def_file) as stream:
        text = stream.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    # Find the cluster by its tie cells
    ties = re.findall(r"- (spare_\d+)_tie_\d+ \S+ .*?\( (-?\d+) (-?\d+) \)", text)
    if args.kinds:
        holders = set(re.findall(rf"- (spare_\d+)_{re.escape(args.kinds[0])}_\d+ ", text))
        ties = [tie for tie in ties if tie[0] in holders]
    if not ties:
        print(f"remove_cluster: no spare cluster{' with ' + args.kinds[0] if args.kinds else ''} in the DEF")
        return 1
    x, y = args.near
    cluster = min(ties, key=lambda t: abs(int(t[1]) / units - x) + abs(int(t[2]) / units - y))[0]
    kinds = "|".join(re.escape(kind) for kind in args.kinds) if args.kinds else r"\w+?"
    removed = set(re.findall(rf"^\s*- ({cluster}_(?:{kinds})_\d+) \S+ .*?;", text, re.MULTILINE))

    # Split the DEF into statements, each with its section
    statements = []
    section = None
    pending = []
    for line in text.splitlines(keepends=True):
        words = line.split()
        if not pending and words and words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS", "GROUPS", "END"):
            section = words[0] if words[0] != "END" else None
        if pending or line.lstrip().startswith("- "):
            pending.append(line)
            if not line.rstrip().endswith(";"):
                continue
            statements.append((section, "".join(pending)))
            pending = []
        else:
            statements.append((None, line))

    # Find the scan links of the removed flip-flops, to join their chain
    def connection(cell, pin):
        return re.compile(rf"\(\s*{re.escape(cell)}\s+{pin}\s*\)")

    name_of = lambda block: block.split()[1]
    scan_in, scan_out = {}, {}
    for section, block in statements:
        if section == "NETS":
            for cell in removed:
                if connection(cell, "SI").search(block):
                    scan_in[cell] = name_of(block)
                if connection(cell, "QN").search(block):
                    scan_out[cell] = name_of(block)
    joins = {scan_out[cell]: scan_in[cell] for cell in removed if cell in scan_in and cell in scan_out}
    moved = {}
    for section, block in statements:
        if section == "NETS" and name_of(block) in joins:
            connections = re.findall(r"\(\s*\S+\s+\S+\s*\)", block.split("+")[0])
            moved[joins[name_of(block)]] = [c for c in connections
                                             if not any(connection(cell, "QN").fullmatch(c) for cell in removed)]

    # Drop the cells and their connections, and join each chain across its
    # removed flip-flop
    kept = []
    dropped = 0
    for section, block in statements:
        if section == "COMPONENTS" and name_of(block) in removed:
            dropped += 1
            continue
        if section == "NETS":
            name = name_of(block)
            if name in joins:
                continue
            for cell in removed:
                if cell + " " in block:
                    block = re.sub(rf"\(\s*{re.escape(cell)}\s+\S+\s*\)\s?", "", block)
            if name in moved:
                block = block.replace(f"- {name} ", f"- {name} {' '.join(moved[name])} ", 1)
            if not re.search(r"\(\s*\S+\s+\S+\s*\)", block.split("+")[0]):
                continue
        if section == "GROUPS":
            for cell in removed:
                block = re.sub(rf"\s{re.escape(cell)}(?=\s)", "", block)
        kept.append(block)
    with open(args.output, "w") as stream:
        stream.write("".join(kept))
    print(f"remove_cluster: removed {dropped} cells of {cluster}, nearest ({x}, {y}), "
          f"and joined {len(joins)} scan chains across them")
    return 0 if dropped else 1


if __name__ == "__main__":
    sys.exit(main())
