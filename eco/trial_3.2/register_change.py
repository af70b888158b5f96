#!/usr/bin/env python3
"""Spare-register change list of the STATUS bit 2 trial"""

# The trial adds STATUS bit 2 (stray_status.patch): sticky, set in the cycle
# after a read beat whose ID names an entry (0 to 11) is dropped, cleared by
# writing 1 and by the clk reset, read back at 0x20. In the base netlist the
# terms are:
#
#   known     = r_valid_q & ~(r_id_q[2] & r_id_q[3])   the OA21 into r_accept
#   accept    = r_accept                               the D term of beat1_valid
#   rst       = rst_sync_n                             u_reset_sync.u_select
#   perform, status_hit, ~request_write, request_data[2]
#
# r_valid_q alone lies only on nets wired up to M5 or higher, so beats of
# IDs 12 to 15 can't be seen in metal on M2 to M4, and the patch reports
# dropped beats of the 12 entries' IDs only.
#
# The register is a spare flip-flop behind its group's AO22, with the reset
# folded into the enable and the value:
#
#   dropped = ~(~known | accept)
#   clear   = ~(~(perform & status_hit & data[2]) | ~request_write)
#   enable  = ~(rst & ~(dropped | clear))
#   D       = rst & dropped | ~enable & Q
#
# The read term joins the C input of the AO221 that forms the other sources
# of read data bit 2, which is 0 while status_hit is high:
#
#   C' = ~(~(status_hit & Q) & ~C)

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
from spare_changes import escape, read_net_layers, read_netlist, read_placement  # noqa: E402

SPARE = re.compile(r"(spare_\d+)_(\w+?)_(\d+)$")
OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "H", "L", "GCLK"}

# Spare kinds that can serve each role, with a distance penalty in um for a
# slower cell, and which of their pins take inputs a, b and c. Inputs left
# out stay on the cluster's tie, which holds them low.
ROLES = {
    "nand2": [("nand2", 0.0, {"A": "a", "B": "b"}),
              ("nand3", 15.0, {"A": "a", "B": "b", "C": "b"})],
    "nor2": [("nor2", 0.0, {"A": "a", "B": "b"}),
             ("nor3", 8.0, {"A": "a", "B": "b"})],
    "nand3": [("nand3", 0.0, {"A": "a", "B": "b", "C": "c"})],
    "inv": [("inv", 0.0, {"A": "a"}),
            ("nor2", 8.0, {"A": "a"}),
            ("nor3", 15.0, {"A": "a"})],
    "buffer": [("buf4", 0.0, {"A": "a"})],
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="the base layout's build folder (holding flow/5_final.def)")
    parser.add_argument("--pins", help="write the input pins whose setup slack decides, one a line, and stop")
    parser.add_argument("--slacks", help="setup slack in ps of each pin, from eco/input_slack.tcl")
    parser.add_argument("--out", help="change list to write")
    parser.add_argument("--summary", help="table of the spares taken")
    parser.add_argument("--top-layer", type=int, default=4,
                        help="highest metal that the change may route, so that a net to rewire must lie below it")
    parser.add_argument("--min-slack", type=float, default=150.0,
                        help="least setup slack in ps at the loads of a net that the change taps or delays")
    parser.add_argument("--long-wire", type=float, default=60.0,
                        help="distance in um beyond which a BUFx4 beside its driver carries a net")
    args = parser.parse_args()
    if not args.pins and not (args.slacks and args.out and args.summary):
        parser.error("give --pins, or --slacks, --out and --summary")

    def fail(message):
        print(f"register_change: {message}", file=sys.stderr)
        sys.exit(1)

    netlist = os.path.join(args.base, "flow/5_final/lsu.v")
    layout = os.path.join(args.base, "flow/5_final.def")
    print(f"register_change: reading {netlist}", flush=True)
    instances = read_netlist(netlist)
    print(f"register_change: reading {layout}", flush=True)
    places = read_placement(layout)
    net_layers = read_net_layers(layout)

    drivers = {}
    loads = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUTS:
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))

    def low(net):
        return max(net_layers.get(net, {0}) | {0}) <= args.top_layer

    def register(prefix):
        found = [name for name in instances if name.startswith(prefix + "$")]
        if len(found) != 1:
            fail(f"{len(found)} registers named {prefix}")
        return found[0]

    def driver(net):
        if net not in drivers:
            fail(f"{net} has no driver")
        return drivers[net][0]

    def cell(name):
        return instances[name][0]

    def pins(name):
        return instances[name][1]

    def through_inverters(net):
        """Nets equal to net (0) or its inverse (1) through inverters and buffers"""
        found = {net: 0}
        waiting = [net]
        while waiting:
            current = waiting.pop()
            for name, pin in loads.get(current, []):
                if cell(name).startswith(("INV", "BUF")) and "Y" in pins(name):
                    output = pins(name)["Y"]
                    if output not in found:
                        found[output] = found[current] ^ cell(name).startswith("INV")
                        waiting.append(output)
        return found

    def distance(a, b):
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    def centre(points):
        return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    def nearest_low(equals, polarity, near, what):
        """The net of one polarity, wired within the change's layers, whose driver is nearest"""
        offers = [(distance(places[driver(net)], near), net) for net, sign in equals.items()
                  if sign == polarity and low(net) and driver(net) in places]
        if not offers:
            fail(f"no net of {what} lies within M{args.top_layer}")
        return min(offers)[1]

    # Reset: the select gate's output and its buffered copies
    reset_root = pins("u_reset_sync.u_select")["Y"]
    resets = through_inverters(reset_root)

    # Beat taken: beat1_valid's D is AND2(reset, r_accept)
    beat1 = register("u_miss_table.beat1_valid")
    gate = driver(pins(beat1)["D"])
    if not cell(gate).startswith("AND2"):
        fail(f"beat1_valid's D comes from {cell(gate)}, not an AND2")
    others = [net for pin, net in pins(gate).items() if pin not in OUTPUTS and net not in resets]
    if len(others) != 1:
        fail(f"{gate}: no single input beside the reset")
    accept = others[0]

    # Known beat: the OA21 into r_accept that takes r_valid_q and the ID's two top bits
    valid = through_inverters(pins(register("u_miss_table.r_valid_q"))["QN"])
    id2 = through_inverters(pins(register("u_miss_table.r_id_q[2]"))["QN"])
    id3 = through_inverters(pins(register("u_miss_table.r_id_q[3]"))["QN"])
    known = None
    for pin, net in pins(driver(accept)).items():
        if pin in OUTPUTS or net not in drivers:
            continue
        source = driver(net)
        if not cell(source).startswith("OA21"):
            continue
        terms = pins(source)
        if valid.get(terms["B"]) == 1 and id2.get(terms["A1"], id3.get(terms["A1"])) == 0 \
                and id3.get(terms["A2"], id2.get(terms["A2"])) == 0:
            known = net
    if known is None:
        fail(f"no OA21 of r_valid_q and the ID's top bits feeds {driver(accept)}")

    # Status write: STATUS bit 0's D is OA21(INV(AO32(status_hit, write & perform, data[0], ...)), ...)
    status0 = register("u_quota_regs.status[0]")
    gate = driver(pins(status0)["D"])
    inverter = driver(pins(gate)["A1"])
    ao32 = driver(pins(inverter)["A"])
    if not (cell(gate).startswith("OA21") and cell(inverter).startswith("INV") and cell(ao32).startswith("AO32")):
        fail(f"STATUS bit 0's D is not OA21(INV(AO32)): {cell(gate)}, {cell(inverter)}, {cell(ao32)}")
    status_hit = pins(ao32)["A1"]
    write_perform = driver(pins(ao32)["A2"])
    writes = through_inverters(pins(register("u_apb_regs.request_write"))["QN"])
    perform = [net for pin, net in pins(write_perform).items() if pin not in OUTPUTS and writes.get(net) != 1]
    if not cell(write_perform).startswith("AND2") or len(perform) != 1:
        fail(f"{write_perform} is not AND2(request_write, perform)")
    perform = perform[0]
    write_n = nearest_low(writes, 0, places[write_perform], "~request_write")
    data2 = through_inverters(pins(register("u_apb_regs.request_data[2]"))["QN"])

    # Read data bit 2: acknowledge_data[2]'s D is an AO32 whose value term is an AO221
    acknowledge = register("u_quota_regs.acknowledge_data[2]")
    ao32 = driver(pins(acknowledge)["D"])
    values = [driver(net) for pin, net in pins(ao32).items() if pin not in OUTPUTS and net in drivers
              and cell(driver(net)).startswith("AO221")]
    if len(values) != 1:
        fail(f"{ao32}: {len(values)} AO221 terms")
    value = values[0]
    other_n = driver(pins(value)["C"])
    if not cell(other_n).startswith("INV"):
        fail(f"{value}'s C input comes from {cell(other_n)}, not an inverter")
    other = pins(other_n)["A"]

    for name, net in (("known", known), ("accept", accept), ("status_hit", status_hit), ("perform", perform),
                      ("C", pins(value)["C"]), ("C inverted", other)):
        if not low(net):
            fail(f"{name} ({net}) is wired above M{args.top_layer}")
        print(f"register_change: {name} is {net}", flush=True)

    # Phase one: pins whose slack the change spends
    taps = {"accept": accept, "known": known}
    if args.pins:
        with open(args.pins, "w") as handle:
            for net in taps.values():
                for name, pin in loads[net]:
                    handle.write(f"{escape(name)}/{pin}\n")
            handle.write(f"{escape(value)}/C\n")
        print(f"register_change: pins written to {args.pins}", flush=True)
        return

    slacks = {}
    for line in open(args.slacks):
        fields = line.split()
        if len(fields) != 2:
            fail(f"{args.slacks}: unparsed line '{line.rstrip()}'")
        slacks[fields[0].replace("\\", "")] = float(fields[1])
    for what, net in taps.items():
        for name, pin in loads[net]:
            slack = slacks.get(f"{name}/{pin}")
            if slack is None:
                fail(f"no slack for {name}/{pin}")
            if slack < args.min_slack:
                fail(f"{what} ({net}) keeps {slack:.1f} ps at {name}/{pin}, under {args.min_slack:.0f} ps")
    if slacks.get(f"{value}/C", -1.0) < args.min_slack:
        fail(f"{value}/C keeps {slacks.get(f'{value}/C')} ps, under {args.min_slack:.0f} ps")

    # Free spares by kind, and the register groups
    free = {}
    for name in instances:
        match = SPARE.match(name)
        if match and match.group(2) not in ("tie", "flop", "mux", "muxinv"):
            free.setdefault(match.group(2), []).append(name)
    flops = [name for name in instances if SPARE.match(name) and SPARE.match(name).group(2) == "flop"]
    if not flops:
        fail("the base layout has no spare flip-flop")

    changes = []
    taken = []

    def take(role, near):
        target = centre(near)
        offers = []
        for kind, penalty, pin_map in ROLES[role]:
            for name in free.get(kind, []):
                offers.append((distance(places[name], target) + penalty, name, kind, pin_map))
        if not offers:
            fail(f"no spare left for {role}")
        _, chosen, kind, pin_map = min(offers)
        free[kind].remove(chosen)
        return chosen, kind, pin_map

    def wire(role, near, inputs, output, serves):
        """Take a spare for a role, write its connections and place it"""
        spare, kind, pin_map = take(role, near)
        for pin, source in pin_map.items():
            tied(spare, pin)
            changes.append(f"disconnect {spare} {pin}")
            changes.append(f"connect {spare} {pin} {inputs[source]}")
        changes.append(f"connect {spare} Y {output}")
        taken.append((spare, kind, [driver(net) if net in drivers else made[net] for net in set(inputs.values())],
                      serves))
        made[output] = spare
        return spare

    made = {}

    def tied(spare, pin):
        """A spare input's tie net, which the change routes again, must lie low"""
        if not low(pins(spare)[pin]):
            fail(f"{spare}/{pin}: tie net {pins(spare)[pin]} is wired above M{args.top_layer}")

    def at(net):
        return places[made[net]] if net in made else places[driver(net)]

    # Register group nearest the beat terms, which carry the tightest paths
    beat_side = [at(known), at(accept), places[driver(reset_root)]]
    group = min(flops, key=lambda name: (distance(places[name], centre(beat_side)), name))
    cluster = SPARE.match(group).group(1)
    flop_place = places[group]
    mux = f"{cluster}_mux_1"
    enable_inverter = f"{cluster}_muxinv_1"
    q_inverter = f"{cluster}_muxinv_2"
    state_n = pins(group)["QN"]
    if not low(state_n):
        fail(f"{group}'s QN net {state_n} is wired above M{args.top_layer}")
    reset = nearest_low(resets, 0, flop_place, "rst_sync_n")
    print(f"register_change: register group of {cluster} at {flop_place}, reset {reset}", flush=True)

    quota_side = [at(status_hit), at(perform)]
    data = nearest_low(data2, 1, centre(quota_side), "request_data[2]")
    for name, net in (("reset", reset), ("~request_write", write_n), ("request_data[2]", data)):
        print(f"register_change: {name} is {net}", flush=True)

    new_nets = ["eco_known_beat_n", "eco_beat_dropped", "eco_status_write_n", "eco_status_clear",
                "eco_status_keep", "eco_status_enable", "eco_status_enable_n", "eco_status_next", "eco_status",
                "eco_status_select_n", "eco_status_read"]

    changes.append("# dropped beat, beside the miss table's read channel")
    wire("inv", [at(known), flop_place], {"a": known}, "eco_known_beat_n", [])
    wire("nor2", [at("eco_known_beat_n"), at(accept), flop_place],
         {"a": "eco_known_beat_n", "b": accept}, "eco_beat_dropped", [])

    changes.append("# write of 1 to STATUS bit 2, beside the quota registers")
    wire("nand3", quota_side, {"a": perform, "b": status_hit, "c": data}, "eco_status_write_n", [])
    wire("nor2", [at("eco_status_write_n"), at(write_n)], {"a": "eco_status_write_n", "b": write_n},
         "eco_status_clear", [])
    clear = "eco_status_clear"
    if distance(at(clear), flop_place) > args.long_wire:
        new_nets.append("eco_status_clear_far")
        wire("buffer", [at(clear)], {"a": clear}, "eco_status_clear_far", [])
        clear = "eco_status_clear_far"

    changes.append(f"# load enable and register of {cluster}")
    wire("nor2", [at("eco_beat_dropped"), flop_place], {"a": "eco_beat_dropped", "b": clear}, "eco_status_keep",
         [])
    wire("nand2", [at("eco_status_keep"), flop_place], {"a": reset, "b": "eco_status_keep"}, "eco_status_enable",
         [])
    for spare, pin in ((enable_inverter, "A"), (q_inverter, "A"), (mux, "A1"), (mux, "A2"), (mux, "B1"),
                       (mux, "B2"), (group, "D")):
        tied(spare, pin)
    changes += [f"disconnect {enable_inverter} A", f"connect {enable_inverter} A eco_status_enable",
                f"connect {enable_inverter} Y eco_status_enable_n",
                f"disconnect {q_inverter} A", f"connect {q_inverter} A {state_n}",
                f"connect {q_inverter} Y eco_status"]
    for pin, net in (("A1", reset), ("A2", "eco_beat_dropped"), ("B1", "eco_status_enable_n"), ("B2", "eco_status")):
        changes += [f"disconnect {mux} {pin}", f"connect {mux} {pin} {net}"]
    changes += [f"connect {mux} Y eco_status_next", f"disconnect {group} D", f"connect {group} D eco_status_next"]
    made.update({"eco_status_enable_n": enable_inverter, "eco_status": q_inverter, "eco_status_next": mux})
    taken += [(group, "flop", [mux], [q_inverter]), (mux, "mux", [made["eco_status_enable"], made["eco_beat_dropped"],
                                                                   driver(reset), q_inverter, enable_inverter], [group]),
              (enable_inverter, "muxinv", [made["eco_status_enable"]], [mux]),
              (q_inverter, "muxinv", [group], [mux])]

    changes.append("# read back at 0x20, beside the read data's AO221")
    state = "eco_status"
    if distance(flop_place, places[value]) > args.long_wire:
        new_nets.append("eco_status_far")
        wire("buffer", [flop_place], {"a": state}, "eco_status_far", [])
        state = "eco_status_far"
    wire("nand2", [at(status_hit), places[value]], {"a": status_hit, "b": state}, "eco_status_select_n", [])
    wire("nand2", [at("eco_status_select_n"), at(other), places[value]], {"a": "eco_status_select_n", "b": other},
         "eco_status_read", [value])
    changes += [f"disconnect {value} C", f"connect {value} C eco_status_read"]

    # Mark each taken spare's loads, now that every spare has one
    loads_of = {}
    for spare, _, sources, _ in taken:
        for source in sources:
            loads_of.setdefault(source, []).append(spare)
    rows = []
    for spare, kind, sources, serves in taken:
        targets = sorted(set(serves) | set(loads_of.get(spare, [])))
        reach = max((distance(places[spare], places[name]) for name in targets), default=0.0)
        back = max((distance(places[spare], places[name]) for name in sources), default=0.0)
        rows.append((spare, kind, SPARE.match(spare).group(1), places[spare], reach, back))

    with open(args.out, "w") as handle:
        handle.write("# STATUS bit 2 on a spare register, written by eco/trial_3.2/register_change.py\n")
        for net in new_nets:
            handle.write(f"net {net}\n")
        handle.write("\n".join(changes) + "\n")
    with open(args.summary, "w") as handle:
        handle.write("spare,kind,cluster,x_um,y_um,farthest_load_um,farthest_source_um\n")
        for spare, kind, cluster_name, (x, y), reach, back in rows:
            handle.write(f"{spare},{kind},{cluster_name},{x:.2f},{y:.2f},{reach:.1f},{back:.1f}\n")
    clusters = sorted({row[2] for row in rows})
    print(f"register_change: {len(rows)} spares from {len(clusters)} clusters ({', '.join(clusters)}), "
          f"{len(changes)} lines, farthest load {max(row[4] for row in rows):.1f} um from its spare", flush=True)


if __name__ == "__main__":
    main()
