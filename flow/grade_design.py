#!/usr/bin/env python3
# Design file of a speed grade: design.json with one clock's period changed, so
# that the bench of the grade's sign-off runs at the grade's clock

import argparse
import json
import os


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="the block's design file")
    parser.add_argument("--clock", required=True, help="port of the clock whose period changes")
    parser.add_argument("--period-ns", required=True, type=float)
    parser.add_argument("--sdc", required=True, help="the grade's functional constraints")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    with open(options.design) as handle:
        design = json.load(handle)

    clocks = [clock for clock in design["clocks"] if clock["port"] == options.clock]
    if len(clocks) != 1:
        raise SystemExit(f"grade_design: {len(clocks)} clocks on port {options.clock} in {options.design}")
    clocks[0]["period_ns"] = options.period_ns
    clocks[0]["target_ns"] = options.period_ns
    design["flow"]["sdc"] = [options.sdc]

    os.makedirs(os.path.dirname(options.out) or ".", exist_ok=True)
    with open(options.out + ".new", "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    os.replace(options.out + ".new", options.out)
    print(f"grade_design: {options.out} with {options.clock} at {options.period_ns} ns")


if __name__ == "__main__":
    main()
