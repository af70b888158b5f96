#!/usr/bin/env python3
"""Scan chains of a stitched netlist"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

CHAINS = 17
SCAN_CELLS = re.compile(r"^SDF[HL]\w*_ASAP7_75t_\w+$")
LISTING = re.compile(r"^scan: chain\s+(\d+) on (\w+)\s+(\d+) flip-flops")


def chain_ends(design, net, parity):
    """Scan inputs and scan outputs that a net reaches through buffers and inverters"""
    ends = []
    pending = [(net, parity)]
    seen = set()
    while pending:
        net, parity = pending.pop()
        if net in seen:
            raise ValueError(f"net {net} is reached twice through buffers")
        seen.add(net)
        if net in design.outputs and net.startswith("scan_out["):
            ends.append(("port", net, parity))
        for instance, pin in design.loads.get(net, []):
            if SCAN_CELLS.match(instance.cell) and pin == "SI":
                ends.append(("flop", instance, parity))
            elif netlist.PASS_CELLS.match(instance.cell):
                output = design.pin_net(instance, "Y")
                if output is not None:
                    inverted = 1 if netlist.INVERTING_CELLS.match(instance.cell) else 0
                    pending.append((output, parity ^ inverted))
    return ends


def trace(design, chain):
    """Flip-flops of one chain in shift order, and its inversion parity"""
    flops = []
    net = f"scan_in[{chain}]"
    if net not in design.inputs:
        raise ValueError(f"chain {chain}: no input port {net}")
    parity = 0
    while True:
        ends = chain_ends(design, net, parity)
        if len(ends) != 1:
            where = flops[-1].name if flops else net
            found = ", ".join(end[1] if end[0] == "port" else end[1].name for end in ends) or "nothing"
            raise ValueError(f"chain {chain}: {where} reaches {found}, not exactly one scan input")
        kind, target, parity = ends[0]
        if kind == "port":
            if target != f"scan_out[{chain}]":
                raise ValueError(f"chain {chain}: ends at {target}")
            return flops, parity
        flops.append(target)
        if len(flops) > len(design.instances):
            raise ValueError(f"chain {chain}: loops")
        if "QN" in target.pins:
            net = design.pin_net(target, "QN")
            parity ^= 1
        else:
            net = design.pin_net(target, "Q")
        if net is None:
            raise ValueError(f"chain {chain}: {target.name} drives nothing")


def read_listing(path):
    lengths = {}
    with open(path) as stream:
        for line in stream:
            match = LISTING.match(line)
            if match:
                lengths[int(match.group(1))] = int(match.group(3))
    return lengths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--listing", help="placement log with the stitcher's chain lengths")
    parser.add_argument("--plusargs", help="write the lengths and parities as simulator plusargs")
    args = parser.parse_args()

    print(f"chains: reading {args.netlist}")
    design = netlist.load(args.netlist)
    scan_flops = {name for name, instance in design.instances.items() if SCAN_CELLS.match(instance.cell)}
    print(f"chains: {len(design.instances)} instances, {len(scan_flops)} scan flip-flops")
    listing = read_listing(args.listing) if args.listing else None
    if listing is not None and len(listing) != CHAINS:
        sys.exit(f"chains: {args.listing} lists {len(listing)} chains, not {CHAINS}")

    # Trace each chain from its input port
    failures = 0
    broken = 0
    results = {}
    on_chains = set()
    for chain in range(CHAINS):
        try:
            flops, parity = trace(design, chain)
        except ValueError as error:
            print(f"chains: {error}")
            failures += 1
            broken += 1
            continue
        names = {flop.name for flop in flops}
        repeated = names & on_chains
        on_chains |= names
        note = ""
        if listing is not None and listing[chain] != len(flops):
            note = f", listing gives {listing[chain]}"
            failures += 1
        if repeated:
            note += f", {len(repeated)} flip-flops also on an earlier chain"
            failures += 1
        results[chain] = (len(flops), parity)
        print(f"chains: chain {chain:2d} length {len(flops):5d} inversions {'odd' if parity else 'even'}{note}")

    # Every scan flip-flop sits on exactly one chain
    missing = scan_flops - on_chains
    if missing:
        failures += 1
        print(f"chains: {len(missing)} scan flip-flops on no chain, such as {sorted(missing)[0]}")

    # Lengths for the shift, whenever every chain traced
    if args.plusargs and not broken:
        with open(args.plusargs, "w") as stream:
            for chain, (length, parity) in results.items():
                stream.write(f"+chain_length_{chain}={length} +chain_parity_{chain}={parity}\n")
        print(f"chains: plusargs written to {args.plusargs}")
    print(f"chains: {len(results)} chains traced, {sum(length for length, _ in results.values())} "
          f"flip-flops, {failures} faults")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
