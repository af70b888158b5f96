"""GDS merge"""

import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layouts.")
    parser.add_argument("--lyt", required=True, help="the platform's KLayout technology file")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", nargs="+", required=True, help="the cells' layouts")
    parser.add_argument("--black-box", default="", help="regular expression of macros that have no layout")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the DEF with the platform's layer map. KLayout takes LEF paths
    # relative to the DEF's folder, and a DEF read with a LEF that it can't
    # find loses its vias with only a warning, so every path is made absolute.
    lef_files = [os.path.abspath(path) for path in args.lef]
    for path in lef_files:
        if not os.path.isfile(path):
            sys.exit(f"gds: {path} does not exist")
    tech = db.Technology()
    tech.load(args.lyt)
    options = tech.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = lef_files
    lefdef.read_lef_with_def = False
    options.lefdef_config = lefdef
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: {args.def_file} has no cell {args.top}")
    print(f"gds: read {args.def_file}, {top.child_cells()} cells under {args.top}")

    # Check that every via of the technology LEF that the wiring names was drawn
    with open(lef_files[0]) as lef:
        lef_vias = re.findall(r"^VIA\s+(\S+)", lef.read(), re.MULTILINE)
    with open(args.def_file) as def_file:
        used = set(re.findall(r"\b(" + "|".join(map(re.escape, lef_vias)) + r")\b", def_file.read()))
    drawn = {cell.name for cell in layout.each_cell() if not cell.is_empty()}
    lost = sorted(name for name in used if f"VIA_{name}" not in drawn)
    print(f"gds: the wiring uses {len(used)} vias of the technology LEF: {', '.join(sorted(used))}")
    if not used or lost:
        sys.exit(f"gds: vias of the technology LEF were not drawn: {', '.join(lost) or 'none found in the DEF'}")

    # Empty the cells that the LEF drew, then read their layouts
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for path in args.gds:
        layout.read(path)
        print(f"gds: read {path}")

    # Keep only the top cell's tree, with every cell as an instance
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(args.top).copy_tree(layout.cell(args.top))

    # Stop on a cell without a layout, except the black boxes
    black_box = re.compile(args.black_box) if args.black_box else None
    missing = []
    boxes = set()
    for cell in merged.each_cell():
        if cell.is_empty():
            if black_box and black_box.fullmatch(cell.name):
                boxes.add(cell.name)
            else:
                missing.append(cell.name)
    for name in sorted(boxes):
        print(f"gds: {name} has no layout in the kit and stays an empty black box")
    if missing:
        sys.exit(f"gds: {len(missing)} cells have no layout, such as {', '.join(sorted(missing)[:5])}")

    # Pins are on datatype 251 of each metal, as the layer map gives them and
    # the ASAP7 checks read them, so no pin shape is copied to another datatype.
    layers = sorted({(info.layer, info.datatype) for info in merged.layer_infos()})
    print(f"gds: layers {', '.join(f'{layer}/{datatype}' for layer, datatype in layers)}")

    merged.write(args.out)
    print(f"gds: wrote {args.out}")


if __name__ == "__main__":
    main()
