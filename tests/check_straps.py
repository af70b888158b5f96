#!/usr/bin/env python3
"""Strap track shares of M6 and M7"""

import argparse
import os
import re
import sys

LIMITS_PCT = {"M6": 20.0, "M7": 30.0}
ROW = re.compile(r"^(M\d+)\s+(horizontal|vertical)\s+(\d+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+\S+\s*$")


def main():
    parser = argparse.ArgumentParser(description="Fail if supply straps take more of a layer's tracks than the specification allows.")
    parser.add_argument("report", help="straps.txt of the strap report")
    args = parser.parse_args()

    # Read each layer's share from the report
    if not os.path.isfile(args.report):
        sys.exit(f"check_straps: FAIL, {args.report} is missing")
    shares = {}
    with open(args.report) as report:
        for line in report:
            match = ROW.match(line)
            if match:
                shares[match.group(1)] = float(match.group(6))
    print(f"check_straps: {args.report}, {len(shares)} layers with supply shapes")

    # Hold M6 and M7 to their limits
    failures = 0
    for layer, limit in LIMITS_PCT.items():
        if layer not in shares:
            print(f"check_straps: FAIL, {layer} has no row in the report")
            failures += 1
        elif shares[layer] > limit:
            print(f"check_straps: FAIL, {layer} straps take {shares[layer]:.2f}% of its tracks, above {limit:.0f}%")
            failures += 1
        else:
            print(f"check_straps: {layer} straps take {shares[layer]:.2f}% of its tracks, within {limit:.0f}%")
    if failures:
        sys.exit(1)
    print("check_straps: PASS, M6 and M7 straps within their limits")


if __name__ == "__main__":
    main()
