#!/usr/bin/env python3
# ECO change list from the patched netlist

import argparse
import fnmatch
import gzip
import hashlib
import re
import sys
from collections import ChainMap

PATTERN_BITS = 2048


def progress(message):
    print(f"derive_changes: {message}", flush=True)


# Liberty: pin directions and output functions of each cell
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w.]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            body = group_body(text, match.end())
            cell = {"inputs": [], "outputs": {}, "sequential": False, "buses": {}}
            if re.search(r"\b(ff|latch|statetable|clock_gating_integrated_cell)\b\s*[(:]", body):
                cell["sequential"] = True
            for bus in re.finditer(r"\bbus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                bus_body = group_body(body, bus.end())
                direction = re.search(r"direction\s*:\s*(\w+)", bus_body)
                cell["buses"][bus.group(1)] = direction.group(1) if direction else "input"
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_body = group_body(body, pin.end())
                direction = re.search(r"direction\s*:\s*(\w+)", pin_body)
                if not direction:
                    continue
                if direction.group(1) == "input":
                    cell["inputs"].append(pin.group(1))
                elif direction.group(1) == "output":
                    function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                    cell["outputs"][pin.group(1)] = function.group(1) if function else None
            cells.setdefault(name, cell)
    return cells


def group_body(text, start):
    depth = 1
    position = start
    while depth:
        next_open = text.find("{", position)
        next_close = text.find("}", position)
        if next_open != -1 and next_open < next_close:
            depth += 1
            position = next_open + 1
        else:
            depth -= 1
            position = next_close + 1
    return text[start:position - 1]


# Turn a Liberty function into a Python expression on integers
def compile_function(function, inputs):
    expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b1\b", "MASK", re.sub(r"\b0\b", "0", expression))
    names = set(re.findall(r"[A-Za-z_]\w*", expression)) - {"MASK"}
    unknown = names - set(inputs)
    if unknown:
        raise ValueError(f"function {function!r} names {sorted(unknown)}")
    return compile(f"({expression}) & MASK", function, "eval")


# Flat structural Verilog: ports and instances with named connections
def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    module = re.search(r"\bmodule\s+(\w+)", text)
    body = text[module.end():text.find("endmodule")]
    statements = body.split(";")
    inputs, outputs, instances = [], [], {}
    for statement in statements:
        statement = statement.strip()
        declaration = re.match(r"(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(.+)$", statement, re.S)
        if declaration:
            kind, high, low, names = declaration.groups()
            for name in [n.strip() for n in names.split(",")]:
                if high is None:
                    bits = [name]
                else:
                    step = -1 if int(high) >= int(low) else 1
                    bits = [f"{name}[{i}]" for i in range(int(high), int(low) + step, step)]
                (inputs if kind == "input" else outputs).extend(bits)
            continue
        if statement.startswith(("wire", "assign", "reg")) or not statement:
            if statement.startswith("assign"):
                raise ValueError(f"{path}: assign statements are not handled: {statement[:80]}")
            continue
        instance = re.match(r"([\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*$", statement, re.S)
        if not instance:
            continue
        master, name, connections = instance.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)", connections):
            if net.startswith("{"):
                pins[pin] = [normal_net(n) for n in split_concatenation(net[1:-1])]
            elif net:
                pins[pin] = normal_net(net)
        instances[normal_name(name)] = (master, pins)
    progress(f"{path}: {len(instances)} instances, {len(inputs)} inputs, {len(outputs)} outputs")
    return inputs, outputs, instances


def split_concatenation(text):
    return [part.strip() for part in re.findall(r"\\\S+\s|[^,\s]+", text) if part.strip()]


def normal_name(name):
    return name[1:].strip() if name.startswith("\\") else name.strip()


def normal_net(net):
    net = net.strip()
    if net.startswith("\\"):
        return net[1:].strip()
    return net


# Design graph: the driver of each net, sources with stable keys, endpoints
class Design:
    def __init__(self, path, library):
        self.inputs, self.outputs, self.instances = read_netlist(path)
        self.library = library
        self.driver = {}
        self.loads = {}
        self.sources = {}
        self.endpoints = {}
        for port in self.inputs:
            self.sources[port] = ("port", port)
        for port in self.outputs:
            self.endpoints[("port", port)] = port
        for name, (master, pins) in self.instances.items():
            cell = library.get(master)
            if cell is None:
                raise ValueError(f"{path}: no Liberty cell {master} for {name}")
            combinational = not cell["sequential"] and all(f is not None for f in cell["outputs"].values()) \
                and cell["outputs"] and not cell["buses"]
            for pin, nets in pins.items():
                bits = nets if isinstance(nets, list) else [nets]
                direction = self.pin_direction(cell, pin)
                for index, net in enumerate(bits):
                    bit = len(bits) - 1 - index if isinstance(nets, list) else None
                    if net in ("1'b0", "1'b1") or net.startswith(("1'h", "1'b")):
                        continue
                    if direction == "output":
                        if net in self.driver or net in self.sources:
                            raise ValueError(f"{path}: net {net} has two drivers")
                        if combinational:
                            self.driver[net] = (name, pin)
                        else:
                            self.sources[net] = ("cell", name, pin, bit)
                    else:
                        self.loads.setdefault(net, []).append((name, pin))
                        if not combinational:
                            self.endpoints[("cell", name, pin, bit)] = net
        self.compiled = {}

    @staticmethod
    def pin_direction(cell, pin):
        if pin in cell["outputs"]:
            return "output"
        if pin in cell["inputs"]:
            return "input"
        if pin in cell["buses"]:
            return cell["buses"][pin]
        raise ValueError(f"cell has no pin {pin}")

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.compiled:
            cell = self.library[master]
            self.compiled[key] = compile_function(cell["outputs"][pin], cell["inputs"])
        return self.compiled[key]

    # Random words for every source, keyed so that both netlists agree
    def simulate(self, overrides=None):
        mask = (1 << PATTERN_BITS) - 1
        values = {"1'b0": 0, "1'b1": mask}
        for net, key in self.sources.items():
            values[net] = random_word(key)
        if overrides:
            values.update(overrides)
        order = self.order()
        for net in order:
            if overrides and net in overrides:
                continue
            name, pin = self.driver[net]
            master, pins = self.instances[name]
            arguments = {"MASK": mask}
            for input_pin in self.library[master]["inputs"]:
                arguments[input_pin] = values[pins[input_pin]] if input_pin in pins else 0
            values[net] = eval(self.function(master, pin), {}, arguments)
        return values

    def order(self):
        if hasattr(self, "_order"):
            return self._order
        state = {}
        order = []
        for start in self.driver:
            if start in state:
                continue
            stack = [(start, False)]
            while stack:
                net, done = stack.pop()
                if done:
                    state[net] = 2
                    order.append(net)
                    continue
                if state.get(net) == 2:
                    continue
                if state.get(net) == 1:
                    raise ValueError(f"combinational loop through {net}")
                state[net] = 1
                stack.append((net, True))
                name, _ = self.driver[net]
                master, pins = self.instances[name]
                for input_pin in self.library[master]["inputs"]:
                    source = pins.get(input_pin)
                    if source in self.driver and state.get(source) != 2:
                        stack.append((source, False))
        self._order = order
        return order

    def buffer_family(self, start):
        family = {start: False}
        stack = [start]
        while stack:
            net = stack.pop()
            for name, _ in self.loads.get(net, []):
                master, pins = self.instances[name]
                cell = self.library[master]
                if len(cell["inputs"]) != 1 or len(cell["outputs"]) != 1:
                    continue
                output_pin, function = next(iter(cell["outputs"].items()))
                if function is None or function.replace(" ", "") not in (cell["inputs"][0], f"(!{cell['inputs'][0]})",
                                                                           f"!{cell['inputs'][0]}"):
                    continue
                output = pins.get(output_pin)
                if output and output not in family:
                    family[output] = family[net] ^ ("!" in function)
                    stack.append(output)
        return family

    # Values again below the given pins, with each of them forced
    def resimulate(self, values, overrides, order):
        mask = (1 << PATTERN_BITS) - 1
        cells = {name for name, _ in overrides}
        changed = {}
        stack = list(cells)
        reached = set(cells)
        while stack:
            name = stack.pop()
            master, pins = self.instances[name]
            for pin in self.library[master]["outputs"]:
                net = pins.get(pin)
                for load, _ in self.loads.get(net, []) if net in self.driver else []:
                    if load not in reached:
                        reached.add(load)
                        stack.append(load)
        trial = {}
        for net in order:
            name, pin = self.driver[net]
            if name not in reached:
                continue
            master, pins = self.instances[name]
            arguments = {"MASK": mask}
            for input_pin in self.library[master]["inputs"]:
                if (name, input_pin) in overrides:
                    arguments[input_pin] = overrides[(name, input_pin)]
                else:
                    source = pins.get(input_pin)
                    arguments[input_pin] = trial.get(source, values.get(source, 0)) if source else 0
            trial[net] = eval(self.function(master, pin), {}, arguments)
        return ChainMap(trial, values)

    def fanout_nets(self, net):
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            for name, _ in self.loads.get(current, []):
                master, pins = self.instances[name]
                for pin in self.library[master]["outputs"]:
                    output = pins.get(pin)
                    if output in self.driver and output not in seen:
                        seen.add(output)
                        stack.append(output)
        return seen


def random_word(key):
    digest = b""
    seed = repr(key).encode()
    counter = 0
    while len(digest) * 8 < PATTERN_BITS:
        digest += hashlib.blake2b(seed + counter.to_bytes(4, "little"), digest_size=64).digest()
        counter += 1
    return int.from_bytes(digest[:PATTERN_BITS // 8], "little")


# DEF of the routed start: placements and the nets on each pin
def read_def(path):
    places, pin_nets = {}, {}
    units = 1000
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                units = int(stripped.split()[3])
            if stripped.startswith(("COMPONENTS", "NETS")) and stripped.endswith(";"):
                section = stripped.split()[0]
                continue
            if stripped.startswith("END "):
                section = None
                continue
            if section is None:
                continue
            statement += " " + stripped
            if not stripped.endswith(";"):
                continue
            words = statement.split()
            statement = ""
            if section == "COMPONENTS":
                name = def_to_netlist(words[1])
                if "(" in words:
                    at = words.index("(")
                    places[name] = (int(words[at + 1]) / units, int(words[at + 2]) / units)
            else:
                net = def_to_netlist(words[1])
                for match in re.finditer(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(words[2:])):
                    if match.group(1) != "PIN":
                        pin_nets[(def_to_netlist(match.group(1)), match.group(2))] = net
    progress(f"{path}: {len(places)} components, {len(pin_nets)} connected pins")
    return places, pin_nets


def def_to_netlist(name):
    return name.replace("\\", "")


def netlist_to_def(name):
    return re.sub(r"([\[\]])", r"\\\1", name) if ("." in name or "$" in name) and "[" in name else name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="synthesized netlist of the released RTL")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the routed start")
    parser.add_argument("--cut", required=True, help="INSTANCE/PIN whose functional loads take the new logic")
    parser.add_argument("--prefix", required=True, help="name prefix of new cells and nets")
    parser.add_argument("--inserted", nargs="*", default=[], help="output ports that layout adds or rewires, not compared")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    library = read_liberty(options.liberty)
    progress(f"{len(library)} Liberty cells")
    base = Design(options.base, library)
    patched = Design(options.patched, library)
    for port in list(patched.endpoints):
        if port[0] == "port" and any(fnmatch.fnmatch(port[1], pattern) for pattern in options.inserted):
            del patched.endpoints[port]
    base_values = base.simulate()
    patched_values = patched.simulate()

    # Endpoints whose function the patch changes
    missing = [key for key in patched.endpoints if key not in base.endpoints]
    if missing:
        raise SystemExit(f"derive_changes: FAIL, endpoints only in the patched netlist: {missing[:5]}")
    changed = [key for key, net in patched.endpoints.items()
               if patched_values.get(net, 0) != base_values.get(base.endpoints[key], 0)]
    progress(f"{len(changed)} of {len(patched.endpoints)} endpoints change")
    for key in changed[:40]:
        progress(f"  changes: {' '.join(str(k) for k in key[1:] if k is not None)}")

    # Nets that carry the cut's value through inverters and buffers, and the
    # other pins that read them
    cut_instance, cut_pin = options.cut.rsplit("/", 1)
    base_cut = base.instances[cut_instance][1][cut_pin]
    patched_cut = patched.instances[cut_instance][1][cut_pin]
    family = base.buffer_family(base_cut)
    carriers = {base.driver[net][0] for net in family if net in base.driver}
    pins = sorted((name, pin, net) for net in family for name, pin in base.loads.get(net, [])
                  if name not in carriers)
    progress(f"cut at {options.cut}: {len(family)} nets carry it in the base netlist, read by {len(pins)} pins")

    # Find the patched net, and the fewest pins that must read it, that make
    # every endpoint of the base equal to the patched netlist's
    mask = (1 << PATTERN_BITS) - 1
    order = base.order()

    def mismatches(value, chosen):
        overrides = {(name, pin): value ^ (mask if family[net] else 0) for name, pin, net in chosen}
        trial = base.resimulate(base_values, overrides, order)
        return {key for key, net in patched.endpoints.items()
                if patched_values.get(net, 0) != endpoint_value(base, key, trial, overrides)}

    candidates = sorted((net for net in patched.fanout_nets(patched_cut) if cone_size(patched, net) <= 64),
                        key=lambda net: cone_size(patched, net))
    progress(f"{len(candidates)} nets of the patched netlist to try at the cut")
    choice = None
    for net in candidates:
        for inverted in (False, True):
            value = patched_values[net] ^ (mask if inverted else 0)
            if mismatches(value, pins):
                continue
            chosen = []
            left = mismatches(value, chosen)
            while left:
                trials = [(len(mismatches(value, chosen + [p])), p) for p in pins if p not in chosen]
                count, best = min(trials)
                if count >= len(left):
                    break
                chosen.append(best)
                left = mismatches(value, chosen)
            if not left:
                choice = (net, inverted, sorted(chosen))
                break
        if choice:
            break
    if not choice:
        raise SystemExit("derive_changes: FAIL, no net of the patched netlist at the cut makes the netlists equal")
    progress(f"new logic: net {choice[0]}{' inverted' if choice[1] else ''} of the patched netlist, "
             f"read by {len(choice[2])} of the {len(pins)} pins")

    # Reuse base nets of equal value that the cut does not reach. A value that
    # is nearly constant over the patterns can hide a different function, so
    # only sources and nets that take each value in a tenth of the patterns
    # or more are reused.
    downstream = base.fanout_nets(base_cut)
    places, pin_nets = read_def(options.def_file)
    layout_nets = set(pin_nets.values())
    reusable = {}
    for net, value in base_values.items():
        if net in downstream or net not in layout_nets:
            continue
        ones = bin(value).count("1")
        if net not in base.sources and min(ones, PATTERN_BITS - ones) < PATTERN_BITS // 10:
            continue
        if value not in reusable or net in base.sources:
            reusable[value] = net

    # Copy the patched cone down to reusable nets
    added, net_names = [], {}

    def net_for(net):
        if net in net_names:
            return net_names[net]
        value = patched_values[net]
        if value in reusable:
            net_names[net] = reusable[value]
            return net_names[net]
        if net not in patched.driver:
            raise SystemExit(f"derive_changes: FAIL, source {net} of the patched netlist has no net in the layout")
        name, pin = patched.driver[net]
        master, connections = patched.instances[name]
        inputs = {p: net_for(connections[p]) for p in library[master]["inputs"]}
        new_net = f"{options.prefix}_net_{len(added) + 1}"
        net_names[net] = new_net
        added.append((f"{options.prefix}_cell_{len(added) + 1}", master, name, inputs, pin, new_net))
        return new_net

    # Nets of the new logic in both polarities, and the pins that move to them
    positive = net_for(choice[0])
    inverter = "INVx1_ASAP7_75t_L"
    polarity_nets = {False: positive}
    moved = []
    for name, pin, net in choice[2]:
        layout_net = pin_nets.get((name, pin))
        if layout_net != net:
            raise SystemExit(f"derive_changes: FAIL, {name}/{pin} is on {layout_net} in the layout, not on {net}")
        wanted = choice[1] ^ family[net]
        if wanted not in polarity_nets:
            new_net = f"{options.prefix}_net_{len(added) + 1}"
            added.append((f"{options.prefix}_cell_{len(added) + 1}", inverter, "an inverter for the other polarity",
                          {"A": positive}, "Y", new_net))
            polarity_nets[wanted] = new_net
        moved.append((name, pin, polarity_nets[wanted]))

    # Place each new cell at the mean of the cells that it connects
    def driver_instance(net):
        if net in base.driver:
            return base.driver[net][0]
        source = base.sources.get(net)
        return source[1] if source and source[0] == "cell" else None

    position = {}
    for _ in range(20):
        for cell, master, origin, inputs, pin, new_net in added:
            points = []
            for net in inputs.values():
                if net.startswith(options.prefix):
                    points += [position[c] for c, *_, n in added if n == net and c in position]
                elif driver_instance(net) in places:
                    points.append(places[driver_instance(net)])
            points += [position[c] for c, _, _, i, _, _ in added if new_net in i.values() and c in position]
            points += [places[name] for name, _, target in moved if target == new_net]
            if points:
                position[cell] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    # Write the change list
    with open(options.out, "w") as handle:
        handle.write("# Functional ECO on the routed release, as a netlist edit\n")
        handle.write(f"# Generated by eco/derive_changes.py from {options.patched} against {options.base}\n")
        handle.write(f"# and {options.def_file}, with the cut at {options.cut}. Do not edit by hand.\n")
        handle.write(f"# {len(added)} cells added, {len(moved)} pins moved, {len(changed)} endpoints change\n\n")
        for cell, master, origin, inputs, pin, new_net in added:
            x, y = position.get(cell, places[cut_instance])
            handle.write(f"# {cell} copies {origin}\n")
            handle.write(f"add {cell} {master} {x:.3f} {y:.3f}\n")
            handle.write(f"net {new_net}\n")
            for input_pin, net in inputs.items():
                handle.write(f"connect {cell} {input_pin} {netlist_to_def(net)}\n")
            handle.write(f"connect {cell} {pin} {new_net}\n")
        handle.write("\n# Loads of the cut that take the new logic\n")
        for name, pin, target in moved:
            handle.write(f"disconnect {netlist_to_def(name)} {pin}\n")
            handle.write(f"connect {netlist_to_def(name)} {pin} {target}\n")
    progress(f"{options.out}: {len(added)} cells added, {len(moved)} loads moved")


def endpoint_value(design, key, values, overrides):
    if key[0] == "cell" and (key[1], key[2]) in overrides:
        return overrides[(key[1], key[2])]
    return values.get(design.endpoints[key], 0)


def cone_size(design, net):
    seen, stack = set(), [net]
    while stack:
        current = stack.pop()
        if current in seen or current not in design.driver:
            continue
        seen.add(current)
        name, _ = design.driver[current]
        master, pins = design.instances[name]
        stack += [pins[p] for p in design.library[master]["inputs"] if p in pins]
    return len(seen)


if __name__ == "__main__":
    main()
