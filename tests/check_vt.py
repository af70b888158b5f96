"""SLVT share of the final netlist"""

import argparse
import collections
import re
import sys

LIMIT_PCT = 32.0
CELL = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.MULTILINE)
FLAVOUR = re.compile(r"_ASAP7_75t_(L|R|SL)$")
NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


def main():
    parser = argparse.ArgumentParser(description="Fail if SLVT cells exceed the specification's share.")
    parser.add_argument("netlist")
    args = parser.parse_args()

    # Count the standard cells of each threshold flavour, macros apart
    with open(args.netlist) as netlist:
        text = netlist.read()
    counts = collections.Counter()
    others = collections.Counter()
    for master, _ in CELL.findall(text):
        if master in ("module", "input", "output", "inout", "wire", "assign", "reg"):
            continue
        flavour = FLAVOUR.search(master)
        if flavour:
            counts[NAMES[flavour.group(1)]] += 1
        else:
            others[master] += 1
    total = sum(counts.values())
    if not total:
        sys.exit(f"check_vt: no standard cell found in {args.netlist}")
    print(f"check_vt: {args.netlist}, {total} standard cells")
    for name in ("LVT", "RVT", "SLVT"):
        print(f"check_vt: {name:5} {counts[name]:8d} {100.0 * counts[name] / total:6.1f}%")
    for master, count in sorted(others.items()):
        print(f"check_vt: not counted, {count} of {master}")

    # Hold SLVT to the limit
    share = 100.0 * counts["SLVT"] / total
    if share > LIMIT_PCT:
        print(f"check_vt: FAIL, SLVT cells are {share:.1f}% of the standard cells, above {LIMIT_PCT:.0f}%")
        sys.exit(1)
    print(f"check_vt: PASS, SLVT cells are {share:.1f}% of the standard cells, within {LIMIT_PCT:.0f}%")


if __name__ == "__main__":
    main()
