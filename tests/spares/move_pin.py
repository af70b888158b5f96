#!/usr/bin/env python3
"""Move one pin of a spare cell onto its cluster's tie net in a placed DEF"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed DEF")
    parser.add_argument("--kind", required=True, help="kind of spare; the first cell of this kind is taken")
    parser.add_argument("--pin", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    with open(args.def_file) as stream:
        text = stream.read()

    # Take the first spare of the kind and its cluster's tie net
    cells = sorted(re.findall(rf"^\s*- (spare_\d+_{re.escape(args.kind)}_\d+) ", text, re.MULTILINE))
    if not cells:
        print(f"move_pin: no spare {args.kind} in the DEF")
        return 1
    cell = cells[0]
    tie_net = re.match(r"spare_\d+", cell).group(0) + "_low_1"
    nets = text.index("\nNETS ")
    head, body = text[:nets], text[nets:]

    # Disconnect the pin, then connect it to the tie net
    pin = re.compile(rf"\(\s*{re.escape(cell)}\s+{re.escape(args.pin)}\s*\)\s?")
    match = pin.search(body)
    if not match:
        print(f"move_pin: {cell}/{args.pin} is on no net")
        return 1
    old_net = re.findall(r"^\s*- (\S+)", body[:match.start()], re.MULTILINE)[-1]
    body = body[:match.start()] + body[match.end():]
    body, count = re.subn(rf"^(\s*- {re.escape(tie_net)}) ", rf"\1 ( {cell} {args.pin} ) ", body, count=1,
                          flags=re.MULTILINE)
    if count != 1:
        print(f"move_pin: no net {tie_net} in the DEF")
        return 1
    with open(args.output, "w") as stream:
        stream.write(head + body)
    print(f"move_pin: {cell}/{args.pin} moved from {old_net} to {tie_net}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
