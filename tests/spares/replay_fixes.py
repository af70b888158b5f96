"""Replay of the block's two fixes on the spares of a placed design"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "eco"))
import spare_changes  # noqa: E402

# Spare kinds that can serve each function, release 2.1's OAI21 and AOI21
# among them
SERVES = {
    "nand2": ("nand2", "nand3", "oai21"),
    "nor2": ("nor2", "nor3"),
    "nor3": ("nor3",),
    "nand3": ("nand3",),
    "inverter": ("inv", "nor2", "nor3", "aoi21"),
    "buffer": ("buf4",),
}


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def matched(needs, spares, reach):
    """Most needs that distinct spares within reach can serve"""
    options = [[name for name, (kind, place) in spares.items()
                if kind in SERVES[function] and distance(place, site) <= reach]
               for function, site in needs]
    owner = {}

    def augment(index, seen):
        for name in options[index]:
            if name in seen:
                continue
            seen.add(name)
            if name not in owner or augment(owner[name], seen):
                owner[name] = index
                return True
        return False

    return sum(augment(index, set()) for index in range(len(needs)))


def least_reach(needs, spares):
    """Shortest reach at which every need has a spare of its own"""
    low, high = 0.0, 400.0
    if matched(needs, spares, high) < len(needs):
        return None
    while high - low > 0.5:
        middle = (low + high) / 2
        if matched(needs, spares, middle) == len(needs):
            high = middle
        else:
            low = middle
    return high


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="final netlist")
    parser.add_argument("--def", dest="placed", required=True, help="final DEF")
    parser.add_argument("--reach", type=float, default=21.0, help="the gates' reach in um")
    args = parser.parse_args()

    print(f"replay: reading {args.netlist} and {args.placed}")
    instances = spare_changes.read_netlist(args.netlist)
    places = spare_changes.read_placement(args.placed)
    drivers = {net: name for name, (_, pins) in instances.items()
               for pin, net in pins.items() if pin in spare_changes.OUTPUTS}
    spares = {}
    for name, place in places.items():
        match = spare_changes.SPARE.match(name)
        if match and match.group(2) in {kind for kinds in SERVES.values() for kind in kinds}:
            spares[name] = (match.group(2), place)
    if not spares:
        sys.exit("replay: no spare gates in the layout")

    # Release 2.2: a NAND2 and an inverter at each pipe's and byte's writer
    # gate, a buffer for each pipe, and a NAND3 and two inverters at pipe 0's
    # T stage
    fix_22 = []
    for pipe in (0, 1):
        gates = []
        for byte in range(8):
            register = f"g_pipe[{pipe}].u_pipe.d_q[{64 + byte}]$_DFF_P_"
            if register not in instances:
                sys.exit(f"replay: no register {register} in the netlist")
            net = instances[register][1]["D"]
            while instances[drivers[net]][0].startswith(("INV", "BUF")):
                net = instances[drivers[net]][1]["A"]
            gates.append(places[drivers[net]])
        for site in gates:
            fix_22 += [("nand2", site), ("inverter", site)]
        centre = (sum(x for x, _ in gates) / 8, sum(y for _, y in gates) / 8)
        fix_22.append(("buffer", centre))
    stage = [place for name, place in places.items() if name.startswith("g_pipe[0].u_pipe.t_q[")]
    if not stage:
        sys.exit("replay: no T stage registers of pipe 0")
    centre = (sum(x for x, _ in stage) / len(stage), sum(y for _, y in stage) / len(stage))
    fix_22 += [("nand3", centre), ("inverter", centre), ("inverter", centre), ("buffer", centre)]

    # Release 1.1: 66 gates at the miss table's beat-valid register
    site_name = next((name for name in places if name.startswith("u_miss_table.beat1_valid")), None)
    if site_name is None:
        sys.exit("replay: no register u_miss_table.beat1_valid in the layout")
    site = places[site_name]
    fix_11 = ([("nand2", site)] * 17 + [("nor2", site)] * 18 + [("nor3", site)] * 16
              + [("nand3", site)] + [("inverter", site)] * 14)

    for label, needs in (("release 2.2's fix", fix_22), ("release 1.1's fix", fix_11)):
        print(f"replay: {label}, {len(needs)} gates")
        for function in SERVES:
            part = [need for need in needs if need[0] == function]
            if not part:
                continue
            within = matched(part, spares, args.reach)
            print(f"replay:   {function:9s} {within:3d} of {len(part):3d} within {args.reach:.0f} um")
        within = matched(needs, spares, args.reach)
        reach = least_reach(needs, spares)
        print(f"replay:   all       {within:3d} of {len(needs):3d} within {args.reach:.0f} um, "
              f"all served within {reach:.1f} um" if reach else "replay:   some gates can't be served")


if __name__ == "__main__":
    main()
