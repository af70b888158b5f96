#!/usr/bin/env python3
"""Copy of a stitched netlist with one scan chain cut"""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import chains  # noqa: E402
import netlist  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--chain", type=int, default=5)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    design = netlist.load(args.netlist)
    try:
        flops, _ = chains.trace(design, args.chain)
    except ValueError as error:
        sys.exit(f"cut_chain: {error}")
    position = len(flops) // 2
    victim = flops[position]

    # Leave the flip-flop's scan input open
    with open(args.netlist) as stream:
        text = stream.read()
    try:
        text = netlist.replace_pin(text, victim, "SI", None)
    except ValueError as error:
        sys.exit(f"cut_chain: {error}")

    with open(args.output, "w") as stream:
        stream.write(text)
    print(f"cut_chain: chain {args.chain} opened at the scan input of flip-flop {position + 1} "
          f"of {len(flops)}, {victim.name}, written to {args.output}")


if __name__ == "__main__":
    main()
