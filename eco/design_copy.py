#!/usr/bin/env python3
# Design file of the patched copy

import argparse
import json
import os


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="design file inside the patched copy")
    parser.add_argument("--prefix", required=True, help="folder of the copy, from the project's root")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    with open(options.design) as handle:
        design = json.load(handle)

    # Name the copy's sources, and check that each one is there
    design["files"] = [options.prefix + name for name in design["files"]]
    design["bench"]["files"] = [options.prefix + name for name in design["bench"]["files"]]
    design["model"] = options.prefix + design["model"]
    for name in design["files"] + design["bench"]["files"] + [design["model"]]:
        if not os.path.isfile(name):
            raise SystemExit(f"design_copy: FAIL, {name} is not in the copy")

    with open(options.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"design_copy: {options.out} names {len(design['files'])} sources and "
          f"{len(design['bench']['files'])} bench files under {options.prefix}")


if __name__ == "__main__":
    main()
