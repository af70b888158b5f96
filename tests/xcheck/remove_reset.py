#!/usr/bin/env python3
"""Copy of a netlist with the reset removed from one control flip-flop"""

# The reset is synchronous and merged into each flip-flop's input logic, so
# it can't be taken off one flip-flop by editing a pin. The script copies the
# logic cone in front of the flip-flop that drives the chosen output, with the
# reset synchronizers' outputs and the reset and test pins held at their
# released, functional values, and feeds the flip-flop from that copy. An
# output that is masked with a synchronized reset is followed through the
# mask to the first flip-flop that is not a synchronizer stage.

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scan"))
import netlist  # noqa: E402

MAX_CELLS = 20000
RESET_FLOPS = re.compile(r"^DFFASR")
MACROS = re.compile(r"^fakeram")
RELEASED_PORTS = {"rst_n": "1'b1", "presetn": "1'b1", "test_mode": "1'b0"}


def is_sequential(instance):
    return "CLK" in instance.pins or MACROS.match(instance.cell) is not None


def control_flop(design, port):
    """Flip-flop that drives a port, through any gate that masks the port in reset"""
    pending = [port]
    seen = set()
    while pending and len(seen) < 64:
        net = pending.pop(0)
        if net in seen:
            continue
        seen.add(net)
        drivers = design.drivers.get(net, [])
        if len(drivers) != 1:
            continue
        instance, _pin = drivers[0]
        if is_sequential(instance):
            if not RESET_FLOPS.match(instance.cell) and not MACROS.match(instance.cell):
                return instance
            continue
        for name, nets in sorted(instance.pins.items()):
            if name not in netlist.OUTPUT_PINS:
                pending.extend(nets)
    raise ValueError(f"no flip-flop found behind {port}")


class ConeCopy:
    def __init__(self, design):
        self.design = design
        self.copies = {}
        self.lines = []
        self.wires = []
        self.held = set()

    def net(self, net):
        """Name of the net in the copy"""
        if net in RELEASED_PORTS:
            self.held.add(net)
            return RELEASED_PORTS[net]
        if net in self.copies:
            return self.copies[net]
        drivers = self.design.drivers.get(net, [])
        if len(drivers) != 1:
            return net
        instance, pin = drivers[0]
        if RESET_FLOPS.match(instance.cell):
            # A synchronizer stage that has left reset holds 1, so QN is 0
            self.held.add(instance.name)
            return "1'b0" if pin == "QN" else "1'b1"
        if is_sequential(instance) or not any(p not in netlist.OUTPUT_PINS for p in instance.pins):
            return net
        if len(self.lines) >= MAX_CELLS:
            raise ValueError(f"the cone has more than {MAX_CELLS} cells")
        index = len(self.lines)
        copy = f"xcheck_cone_{index}"
        self.copies[net] = copy
        self.wires.append(copy)
        self.lines.append(None)
        connections = []
        for name, nets in instance.pins.items():
            if name in netlist.OUTPUT_PINS:
                value = copy if nets == [net] else ""
            else:
                value = netlist.net_text(self.net(nets[0]))
            connections.append(f".{name}({value})")
        self.lines[index] = f" {instance.cell} xcheck_cone_cell_{index} ({', '.join(connections)});"
        return copy


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--output-port", default="apb_pslverr", help="control output whose flip-flop loses its reset")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    design = netlist.load(args.netlist)
    try:
        flop = control_flop(design, args.output_port)
        cone = ConeCopy(design)
        root = cone.net(design.pin_net(flop, "D"))
    except ValueError as error:
        sys.exit(f"remove_reset: {error}")
    if not any(name not in RELEASED_PORTS for name in cone.held):
        sys.exit(f"remove_reset: no reset synchronizer output found in front of {flop.name}")

    # Feed the flip-flop from the copy
    with open(args.netlist) as stream:
        text = stream.read()
    try:
        text = netlist.replace_pin(text, flop, "D", root)
    except ValueError as error:
        sys.exit(f"remove_reset: {error}")

    # Add the copied cone at the end of the module
    last = text.rindex("endmodule")
    added = "".join(f" wire {wire};\n" for wire in cone.wires) + "\n".join(cone.lines) + "\n"
    text = text[:last] + added + text[last:]

    with open(args.output, "w") as stream:
        stream.write(text)
    print(f"remove_reset: {flop.name} ({flop.cell}) drives {args.output_port}; its input cone of "
          f"{len(cone.lines)} cells is copied with {', '.join(sorted(cone.held))} held released, "
          f"written to {args.output}")


if __name__ == "__main__":
    main()
