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
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    with open(args.def_file) as stream:
        text = stream.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    # Find the cluster by its tie cells
    ties = re.findall(r"- (spare_\d+)_tie_\d+ \S+ .*?\( (-?\d+) (-?\d+) \)", text)
    if not ties:
        print("remove_cluster: no spare tie cell in the DEF")
        return 1
    x, y = args.near
    cluster = min(ties, key=lambda t: abs(int(t[1]) / units - x) + abs(int(t[2]) / units - y))[0]

    # Drop its components and nets, statement by statement
    kept = []
    removed = 0
    statement = []
    for line in text.splitlines(keepends=True):
        if statement or line.lstrip().startswith("- "):
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            block = "".join(statement)
            statement = []
            if re.match(rf"\s*- {cluster}_\w+ ", block):
                removed += 1
                continue
            kept.append(block)
        else:
            kept.append(line)
    with open(args.output, "w") as stream:
        stream.write("".join(kept))
    print(f"remove_cluster: removed {cluster}, {removed} components and nets, nearest ({x}, {y})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
