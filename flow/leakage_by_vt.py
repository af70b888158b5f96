#!/usr/bin/env python3
# Leakage of a netlist's standard cells by threshold flavour

import argparse
import gzip
import re
import sys
from collections import Counter, defaultdict

FLAVOURS = {"_L": "LVT", "_R": "RVT", "_SL": "SLVT"}


def flavour(master):
    match = re.search(r"_ASAP7_75t(_SL|_L|_R)$", master)
    return FLAVOURS[match.group(1)] if match else None


# Mean of each cell's state leakages on its supply pin, in pW
def read_leakage(paths):
    leakage = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            start = match.end()
            end = text.find("\n  cell (", start)
            body = text[start:end if end > 0 else len(text)]
            values = [float(value) for value, pin in re.findall(
                r"leakage_power\s*\(\s*\)\s*\{[^}]*?value\s*:\s*([-\d.eE+]+)\s*;[^}]*?related_pg_pin\s*:\s*(\w+)", body)
                if pin == "VDD"]
            if values:
                leakage[match.group(1)] = sum(values) / len(values)
    return leakage


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty of every flavour at one corner")
    options = parser.parse_args()

    leakage = read_leakage(options.lib)
    print(f"leakage_by_vt: {len(leakage)} cells read from {len(options.lib)} Liberty files")
    masters = Counter()
    spares = Counter()
    with open(options.netlist) as handle:
        for line in handle:
            match = re.match(r"\s*(\w+_ASAP7_75t_(?:SL|L|R))\s+(\S+)\s*\(", line)
            if match:
                masters[match.group(1)] += 1
                if match.group(2).startswith("spare_"):
                    spares[match.group(1)] += 1
    if not masters:
        sys.exit(f"leakage_by_vt: no standard cell found in {options.netlist}")

    count = Counter()
    total = defaultdict(float)
    as_lvt = 0.0
    missing = set()
    for master, number in masters.items():
        if master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        name = flavour(master)
        if master not in leakage:
            missing.add(master)
            continue
        count[name] += number
        total[name] += number * leakage[master]
        if name == "SLVT":
            lvt = re.sub(r"_SL$", "_L", master)
            if lvt not in leakage:
                missing.add(lvt)
                continue
            as_lvt += number * leakage[lvt]
    if missing:
        sys.exit(f"leakage_by_vt: no leakage for {', '.join(sorted(missing))}")

    overall = sum(total.values())
    for name in ("LVT", "RVT", "SLVT"):
        print(f"leakage_by_vt: {name:5s} {count[name]:6d} cells  {total[name] / 1e9:8.4f} mW  "
              f"{100 * total[name] / overall:5.1f}%")
    print(f"leakage_by_vt: all   {sum(count.values()):6d} cells  {overall / 1e9:8.4f} mW")
    print(f"leakage_by_vt: the SLVT cells as LVT would leak {as_lvt / 1e9:.4f} mW, so SLVT costs "
          f"{(total['SLVT'] - as_lvt) / 1e9:.4f} mW")
    spare_leakage = sum(number * leakage[master] for master, number in spares.items())
    print(f"leakage_by_vt: of all, {sum(spares.values())} spare cells leak {spare_leakage / 1e9:.4f} mW")


if __name__ == "__main__":
    main()
