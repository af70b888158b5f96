#!/usr/bin/env python3
"""Spare-cell change list of release 2.2"""

# The RTL difference of release 2.2 is in the store buffer's forwarding terms
# of each pipe p and byte b:
#
#   forward_valid[p][b] = |writers | t_error[p]
#   pick[j] = ... | (~|writers & ~t_error[p] & head_select[j])
#
# In release 2.1's netlist the register d_q.forward_valid[b] of pipe p takes
# |writers through inverters from one AND (or NAND) gate, whose output in
# one polarity or the other is the only form of ~|writers that the data
# terms read. The pipe forms no_error = ~t_error[p] as an OR3 of t_q's error
# bit, the inverted source bit 0 and source bit 1. Gating one input of that
# gate with no_error gives both new terms at once:
#
#   input' = INV(NAND2(input, no_error))
#
# The input taken is the one with the most setup slack on release 2.1's
# layout, and one BUFx4 for each pipe carries no_error from the pipe to the
# store buffer. Spares are taken from the nearest clusters that still hold
# a kind that can serve.

import argparse
import math
import re
import sys

SPARE = re.compile(r"(spare_\d+)_(\w+?)_(\d+)$")
OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "H", "L", "GCLK"}

# Spare kinds that can serve each role, with a distance penalty in um for a
# slower cell (an x1 gate of stacked inputs costs 10 to 20 ps at SS, a few
# um of wire far less), and which of their pins take inputs a, b and c. Inputs left out
# stay on the cluster's tie, which holds them low.
ROLES = {
    "nand": [("nand2", 0.0, {"A": "a", "B": "b"}),
             ("oai21", 10.0, {"A1": "a", "B": "b"}),
             ("nand3", 15.0, {"A": "a", "B": "b", "C": "b"})],
    "inv": [("inv", 0.0, {"A": "a"}),
            ("nor2", 8.0, {"A": "a"}),
            ("aoi21", 10.0, {"B": "a"}),
            ("nor3", 15.0, {"A": "a"})],
    "nand3": [("nand3", 0.0, {"A": "a", "B": "b", "C": "c"})],
    "buffer": [("buf4", 0.0, {"A": "a"})],
}


def unescape(name):
    return name.replace("\\", "").strip()


def escape(name):
    """Name as the layout database holds it"""
    return name.replace("[", "\\[").replace("]", "\\]")


def read_netlist(path):
    """Instances with their cell and pin-to-net map"""
    text = open(path).read()
    instances = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        cell, name, body = match.groups()
        if cell in ("module", "wire", "input", "output", "assign"):
            continue
        pins = {pin: unescape(net) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        instances[unescape(name)] = (cell, pins)
    return instances


def read_placement(path):
    """Lower-left corner of each placed component, in um"""
    places = {}
    units = 1000
    in_components = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components and line.lstrip().startswith("- "):
                fields = line.split()
                match = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    places[unescape(fields[1])] = (int(match.group(1)) / units, int(match.group(2)) / units)
    return places


def read_net_layers(path):
    """Routing layers of each net's wiring, by net name"""
    layers = {}
    inside = False
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            stripped = line.strip()
            if stripped.startswith("- "):
                current = unescape(stripped.split()[1])
                layers[current] = set()
            if current is not None:
                layers[current].update(int(level) for level in re.findall(r"(?:ROUTED|NEW)\s+M(\d)", stripped))
                if stripped.endswith(";"):
                    current = None
    return layers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="release 2.1's final netlist")
    parser.add_argument("--def", dest="def_file", required=True, help="release 2.1's final DEF")
    parser.add_argument("--pins", help="write the candidate input pins, one a line, and stop")
    parser.add_argument("--slacks", help="setup slack in ps of each candidate pin, from eco/input_slack.tcl")
    parser.add_argument("--out", help="change list to write")
    parser.add_argument("--summary", help="table of the spares taken")
    parser.add_argument("--top-layer", type=int, default=4,
                        help="highest metal that the change may route, so that a net to rewire must lie below it")
    parser.add_argument("--min-slack", type=float, default=120.0,
                        help="least setup slack in ps of a gate input that the change may delay")
    parser.add_argument("--single-slack", type=float, default=160.0,
                        help="least setup slack in ps for which an input net of one load is preferred")
    args = parser.parse_args()
    if not args.pins and not (args.slacks and args.out and args.summary):
        parser.error("give --pins, or --slacks, --out and --summary")

    print(f"spare_changes: reading {args.netlist}", flush=True)
    instances = read_netlist(args.netlist)
    print(f"spare_changes: reading {args.def_file}", flush=True)
    places = read_placement(args.def_file)
    net_layers = read_net_layers(args.def_file)

    def low(net):
        """A net whose wiring lies on the layers that the change may route"""
        return max(net_layers.get(net, {0}) | {0}) <= args.top_layer

    drivers = {}
    loads = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUTS:
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))

    # Free spares by kind
    free = {}
    for name in instances:
        match = SPARE.match(name)
        if match and match.group(2) != "tie":
            free.setdefault(match.group(2), []).append(name)

    def fail(message):
        print(f"spare_changes: {message}", file=sys.stderr)
        sys.exit(1)

    def centre(points):
        return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    def distance(a, b):
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    def take(role, near):
        """Nearest free spare that can serve a role, with its pin map"""
        target = centre(near)
        offers = []
        for kind, penalty, pins in ROLES[role]:
            for name in free.get(kind, []):
                offers.append((distance(places[name], target) + penalty, name, kind, pins))
        if not offers:
            fail(f"no spare left for {role}")
        _, chosen, kind, pins = min(offers)
        free[kind].remove(chosen)
        return chosen, kind, pins

    changes = []
    taken = []

    def wire(role, near, inputs, output, connected):
        """Take a spare for a role and write its connections"""
        spare, kind, pins = take(role, near)
        for pin, source in pins.items():
            changes.append(f"disconnect {spare} {pin}")
            changes.append(f"connect {spare} {pin} {inputs[source]}")
        changes.append(f"connect {spare} Y {output}")
        taken.append((spare, kind, connected))
        return spare

    def register_net(pipe, bit):
        name = f"g_pipe[{pipe}].u_pipe.t_q[{bit}]$_DFF_P_"
        if name not in instances:
            fail(f"no register {name}")
        return instances[name][1]["QN"]

    def through_inverters(net):
        """Nets equal to net or its inverse through inverters and buffers, with the polarity"""
        found = {net: 0}
        waiting = [net]
        while waiting:
            current = waiting.pop()
            for name, pin in loads.get(current, []):
                cell = instances[name][0]
                if cell.startswith(("INV", "BUF")):
                    output = instances[name][1]["Y"]
                    if output not in found:
                        found[output] = found[current] ^ cell.startswith("INV")
                        waiting.append(output)
        return found

    def no_error_or3(pipe):
        """The OR3 of t_q's error bit, inverted source bit 0 and source bit 1"""
        error_n = through_inverters(register_net(pipe, 0))
        source0_n = through_inverters(register_net(pipe, 65))
        source1_n = through_inverters(register_net(pipe, 66))
        for name, (cell, pins) in sorted(instances.items()):
            if not cell.startswith("OR3"):
                continue
            roles = set()
            for net in (pins["A"], pins["B"], pins["C"]):
                if error_n.get(net) == 0:
                    roles.add("error_n")
                elif source0_n.get(net) == 0:
                    roles.add("source0_n")
                elif source1_n.get(net) == 1:
                    roles.add("source1")
            if roles == {"error_n", "source0_n", "source1"}:
                return name
        fail(f"pipe {pipe}: no OR3 forms no_error")

    def writer_gate(pipe, byte):
        """The AND or NAND gate behind d_q.forward_valid[byte], through inverters and buffers"""
        register = f"g_pipe[{pipe}].u_pipe.d_q[{64 + byte}]$_DFF_P_"
        if register not in instances:
            fail(f"no register {register}")
        net = instances[register][1]["D"]
        while True:
            if net not in drivers:
                fail(f"{register}: {net} has no driver")
            gate = drivers[net][0]
            cell = instances[gate][0]
            if not cell.startswith(("INV", "BUF")):
                break
            net = instances[gate][1]["A"]
        if not cell.startswith(("AND", "NAND")):
            fail(f"{register}: {gate} is {cell}, not an AND or NAND gate")
        inputs = [pin for pin in instances[gate][1] if pin not in OUTPUTS]
        return gate, inputs

    gates = {(pipe, byte): writer_gate(pipe, byte) for pipe in (0, 1) for byte in range(8)}

    # Phase one: the pins whose slack decides
    if args.pins:
        with open(args.pins, "w") as handle:
            for gate, inputs in gates.values():
                for pin in inputs:
                    handle.write(f"{escape(gate)}/{pin}\n")
        print(f"spare_changes: {sum(len(i) for _, i in gates.values())} pins written to {args.pins}", flush=True)
        return

    slacks = {}
    for line in open(args.slacks):
        fields = line.split()
        if len(fields) != 2:
            fail(f"{args.slacks}: unparsed line '{line.rstrip()}'")
        slacks[unescape(fields[0])] = float(fields[1])

    for pipe in (0, 1):
        # Take no_error from the pipe's OR3, or where its wiring reaches above
        # the change's layers, form it again from t_q's registers as
        # NAND3(error, source bit 0, inverted source bit 1)
        or3 = no_error_or3(pipe)
        no_error = instances[or3][1]["Y"]
        gate_places = [places[gates[(pipe, byte)][0]] for byte in range(8)]
        carried = f"eco_no_error_{pipe}"
        changes.append(f"# pipe {pipe}: no_error to the store buffer")
        if low(no_error):
            source = drivers[no_error][0]
            print(f"spare_changes: pipe {pipe} no_error is {no_error}, driven by {or3}", flush=True)
        else:
            error_n = register_net(pipe, 0)
            source0_n = register_net(pipe, 65)
            source1_n = register_net(pipe, 66)
            for net in (error_n, source0_n, source1_n):
                if not low(net):
                    fail(f"pipe {pipe}: {net} is wired above M{args.top_layer}, and so is {no_error}")
            flops = [places[f"g_pipe[{pipe}].u_pipe.t_q[{bit}]$_DFF_P_"] for bit in (0, 65, 66)]
            error = f"eco_error_{pipe}"
            source0 = f"eco_source0_{pipe}"
            no_error = f"eco_no_error_local_{pipe}"
            changes += [f"net {error}", f"net {source0}", f"net {no_error}"]
            first = wire("inv", flops[0:1] + [places[or3]], {"a": error_n}, error,
                         [f"g_pipe[{pipe}].u_pipe.t_q[0]$_DFF_P_"])
            second = wire("inv", flops[1:2] + [places[or3]], {"a": source0_n}, source0,
                          [f"g_pipe[{pipe}].u_pipe.t_q[65]$_DFF_P_"])
            formed = f"eco_no_error_formed_{pipe}"
            changes.append(f"net {formed}")
            nand3 = wire("nand3", [places[first], places[second], flops[2]],
                         {"a": error, "b": source0, "c": source1_n},
                         formed, [first, second, f"g_pipe[{pipe}].u_pipe.t_q[66]$_DFF_P_"])

            # An x1 gate can't drive the long wire to the store buffer
            # within the slew limit (340 ps against 320 at SS, run R16), so a
            # BUFx4 beside it drives the wire
            source = wire("buffer", [places[nand3]], {"a": formed}, no_error, [nand3])
            print(f"spare_changes: pipe {pipe} no_error formed again by {nand3} and driven by {source}, since "
                  f"{instances[or3][1]['Y']} is wired above M{args.top_layer}", flush=True)

        # One buffer carries no_error to the store buffer
        changes.append(f"net {carried}")
        buffer = wire("buffer", gate_places, {"a": no_error}, carried,
                      [source] + [gates[(pipe, byte)][0] for byte in range(8)])

        for byte in range(8):
            gate, inputs = gates[(pipe, byte)]
            for pin in inputs:
                if f"{gate}/{pin}" not in slacks:
                    fail(f"no slack for {gate}/{pin} in {args.slacks}")
            # Take the input whose net lies low with the most slack, or one
            # of a single load where it keeps enough slack, since a net of
            # many loads moves more wire when it is routed anew
            usable = [name for name in inputs if low(instances[gate][1][name])]
            single = [name for name in usable if len(loads[instances[gate][1][name]]) == 1
                      and slacks[f"{gate}/{name}"] >= args.single_slack]
            if not usable:
                fail(f"{gate}: no input wired below M{args.top_layer + 1}")
            pin = max(single or usable, key=lambda name: (slacks[f"{gate}/{name}"], name))
            if slacks[f"{gate}/{pin}"] < args.min_slack:
                fail(f"{gate}: input {pin} keeps {slacks[f'{gate}/{pin}']:.1f} ps, "
                     f"under {args.min_slack:.0f} ps")
            term = instances[gate][1][pin]
            gated = f"eco_writer_term_{pipe}_{byte}"
            gated_n = f"eco_writer_term_n_{pipe}_{byte}"
            print(f"spare_changes: pipe {pipe} byte {byte}: {gate} ({instances[gate][0]}) pin {pin}, "
                  f"{slacks[f'{gate}/{pin}']:.1f} ps, {len(loads[term])} loads", flush=True)
            changes.append(f"# pipe {pipe} byte {byte}: gate {gate} pin {pin} with no_error")
            changes += [f"net {gated_n}", f"net {gated}"]
            nand = wire("nand", [places[gate], places[drivers[term][0]], places[buffer]],
                        {"a": term, "b": carried}, gated_n, [drivers[term][0], buffer])
            wire("inv", [places[nand], places[gate]], {"a": gated_n}, gated, [nand, gate])
            changes += [f"disconnect {gate} {pin}", f"connect {gate} {pin} {gated}"]

    with open(args.out, "w") as handle:
        handle.write("# Release 2.2: a load after a failed fill takes zero where no older store\n")
        handle.write("# of its thread writes. Written by eco/spare_changes.py from release 2.1's\n")
        handle.write("# final netlist, DEF and input slacks; do not edit.\n")
        handle.write("\n".join(line if line.startswith("#") else escape(line) for line in changes) + "\n")

    # Loads of each net after the change
    after = {net: {name for name, _ in pins} for net, pins in loads.items()}
    pin_net = {}
    for line in changes:
        words = line.split()
        if words[0] == "disconnect":
            net = pin_net.get((words[1], words[2]), instances[words[1]][1].get(words[2]))
            after.get(net, set()).discard(words[1])
        elif words[0] == "connect":
            pin_net[(words[1], words[2])] = words[3]
            if words[2] not in OUTPUTS:
                after.setdefault(words[3], set()).add(words[1])

    # Spares taken, by kind and cluster, with the farthest load and driver
    farthest = 0.0
    with open(args.summary, "w") as handle:
        handle.write("spare,kind,cluster,x_um,y_um,farthest_load_um,farthest_driver_um\n")
        for spare, kind, connected in taken:
            output = pin_net[(spare, "Y")]
            sinks = after.get(output, set())
            if not sinks:
                fail(f"{spare} drives nothing")
            reach = max(distance(places[spare], places[name]) for name in sinks)
            sources = [name for name in connected if name not in sinks] or [spare]
            back = max(distance(places[spare], places[name]) for name in sources)
            farthest = max(farthest, reach)
            cluster = SPARE.match(spare).group(1)
            x, y = places[spare]
            handle.write(f"{spare},{kind},{cluster},{x:.2f},{y:.2f},{reach:.1f},{back:.1f}\n")
    clusters = sorted({SPARE.match(spare).group(1) for spare, _, _ in taken})
    print(f"spare_changes: {len(taken)} spares from {len(clusters)} clusters ({', '.join(clusters)}), "
          f"{len(changes)} lines, farthest load {farthest:.1f} um from its spare", flush=True)


if __name__ == "__main__":
    main()
