"""GDS layers above M7"""

import argparse
import re
import sys

import klayout.db as db

REMOVED = ["m8", "v7", "m9", "v8", "v9", "pad"]
KEPT = ["m1", "m2", "m3", "m4", "m5", "m6", "m7"]


def main():
    parser = argparse.ArgumentParser(description="Fail if a layout holds any shape above M7.")
    parser.add_argument("--deck", required=True, help="the kit's KLayout DRC deck, which names the layers")
    parser.add_argument("layout", help="GDS, or GDS text")
    args = parser.parse_args()

    # Take the layer numbers from the deck's input statements
    with open(args.deck) as deck:
        numbers = {name: int(number) for name, number in re.findall(r"^(\w+)\s*=\s*input\((\d+),\s*\d+\)", deck.read(), re.MULTILINE)}
    unknown = [name for name in REMOVED + KEPT if name not in numbers]
    if unknown:
        sys.exit(f"check_gds_layers: {args.deck} gives no layer for {', '.join(unknown)}")
    print(f"check_gds_layers: removed layers {', '.join(f'{name.upper()} ({numbers[name]})' for name in REMOVED)}")

    # Count the shapes of each layer number under the top cell, any datatype
    layout = db.Layout()
    layout.read(args.layout)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"check_gds_layers: {args.layout} has {len(tops)} top cells, not one")
    top = tops[0]
    counts = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = 0
        iterator = top.begin_shapes_rec(index)
        while not iterator.at_end():
            shapes += 1
            iterator.next()
        if shapes:
            counts[info.layer] = counts.get(info.layer, 0) + shapes
    print(f"check_gds_layers: {args.layout}, top cell {top.name}")

    # Report the metal and cut layers that the stack keeps
    for name in KEPT:
        print(f"check_gds_layers: {name.upper():4} {counts.get(numbers[name], 0):10d} shapes")
    if not any(counts.get(numbers[name], 0) for name in KEPT):
        sys.exit("check_gds_layers: no shape on M1 to M7, so this is not a routed layout")

    # Fail on any shape on a removed layer
    found = [(name, counts[numbers[name]]) for name in REMOVED if counts.get(numbers[name], 0)]
    for name, shapes in found:
        print(f"check_gds_layers: {name.upper():4} {shapes:10d} shapes, on a layer that the stack removes")
    if found:
        print("check_gds_layers: FAIL, the layout has shapes above M7")
        sys.exit(1)
    print("check_gds_layers: PASS, no shape above M7")


if __name__ == "__main__":
    main()
