#!/usr/bin/env python3
"""Power breakdown of a signed-off layout, from sign-off's own output.

Reads sign-off's report.json (figures), power/instances.tsv (power of each
instance), activity/activity.tcl (each pin's toggle rate and share of time
high over the workload's window), the final DEF (cells and nets) and the
macros' Liberty (energy of a clock edge). Writes one table:

  macro clock pins         each macro's clock-pin energy per edge from its
                           Liberty times its clock pin's toggle rate
  macro data pins          the rest of the macros' internal and switching power
  macro fixed estimate     sign-off's macro_power_mw less the macro instances
  macro leakage
  clock-tree buffers and gates   buffers and clock gates on the clock nets
  register clock pins      per register cell, energy per clock toggle fitted
                           over all its instances (internal power against
                           clock, D and Q toggle rates), times each register's
                           clock toggle rate; a cell of fewer than 20
                           instances takes the most numerous cell's fit
  register data            the rest of the registers' internal and switching
  combinational logic      every other standard cell, internal and switching
  standard-cell leakage

It also lists each macro's share of cycles with its chip enable high, each
clock gate's enable duty and register count, and the registers of each unit
behind no clock gate. It stops on a missing file, a line it can't parse, a
clock net sink of an unknown kind, or a total that does not match sign-off's
power_mw within 0.1%.
"""

import argparse
import json
import re
import sys
from collections import defaultdict


def fail(message):
    sys.exit(f"power_breakdown: FAIL, {message}")


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"can't read {path}: {error.strerror}")


def unescape(name):
    return name.replace("\\", "")


def read_activity(path):
    """Pin name (inst.pin, or a port) -> (toggles per second, share high)."""
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    in_loop = False
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if in_loop:
            if line == "}":
                in_loop = False
            continue
        if line.startswith("foreach "):
            in_loop = True
            continue
        match = pattern.match(line)
        if not match:
            fail(f"{path}:{number}: unparsed line: {line[:80]}")
        activity[unescape(match.group(1))] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        fail(f"{path}: no pin activity")
    return activity


def read_instances(path):
    rows = {}
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{path}: unexpected header")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{path}:{number}: unparsed line: {line[:80]}")
        try:
            values = [float(field) for field in fields[2:]]
        except ValueError:
            fail(f"{path}:{number}: unparsed line: {line[:80]}")
        rows[fields[0]] = (fields[1], *values)
    if not rows:
        fail(f"{path}: no instances")
    return rows


def read_def(path):
    """Component masters and, for each net, its (instance, pin) list."""
    text = read_text(path)
    section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M)
    if not section or not nets:
        fail(f"{path}: no COMPONENTS or NETS section")
    masters = {}
    for line in section.group(1).splitlines():
        line = line.strip()
        if not line.startswith("- "):
            continue
        fields = line.split()
        masters[unescape(fields[1])] = fields[2]
    connections = {}
    for entry in re.split(r"^\s*- ", nets.group(1), flags=re.M)[1:]:
        head = entry.split(" + ", 1)[0].split(";", 1)[0]
        name = unescape(head.split(None, 1)[0])
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        connections[name] = [(unescape(inst), pin) for inst, pin in pins]
    if not masters or not connections:
        fail(f"{path}: no components or nets")
    return masters, connections


def clock_edge_energy_pj(path, cell):
    """Mean rising and falling clock-pin energy of a macro's Liberty, in pJ."""
    text = read_text(path)
    block = re.search(r"pin\s*\(\s*clk\s*\)\s*\{(.*?)\n    \}", text, re.S)
    if not block:
        fail(f"{path}: no clock pin in the view of {cell}")
    values = re.findall(r'(?:rise|fall)_power\s*\(\w+\)\s*\{[^}]*?values\s*\(\s*"([^"]+)"', block.group(1), re.S)
    if len(values) != 2:
        fail(f"{path}: expected a rise and a fall power table on {cell}'s clock pin")
    energies = [sum(float(v) for v in row.split(",")) / len(row.split(",")) for row in values]
    return sum(energies) / 2.0


REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL)")
GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|CKINV|INV)")


def unit_of(name):
    match = re.match(r"^([^./]+)[./]", name)
    return match.group(1) if match else "(top level)"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--signoff", required=True, help="sign-off's output folder of one configuration")
    parser.add_argument("--def", dest="def_file", required=True, help="the final DEF that sign-off read")
    parser.add_argument("--macro-lib", nargs="+", required=True, help="CELL=LIBERTY for each macro")
    parser.add_argument("--clocks", nargs="+", default=["clk", "pclk"])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    report = json.loads(read_text(f"{args.signoff}/report.json"))
    figures = report.get("figures", {})
    names = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
             "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns"]
    for name in names:
        if name not in figures:
            fail(f"{args.signoff}/report.json has no figure {name}")
    instances = read_instances(f"{args.signoff}/power/instances.tsv")
    activity = read_activity(f"{args.signoff}/activity/activity.tcl")
    masters, connections = read_def(args.def_file)

    energy = {}
    for item in args.macro_lib:
        cell, _, path = item.partition("=")
        energy[cell] = clock_edge_energy_pj(path, cell)

    # Net of each pin, and the driver of each net
    net_of = {}
    for net, pins in connections.items():
        for pin in pins:
            net_of[pin] = net

    # Walk the clock nets from the ports through buffers and gates
    clock_cells = {}          # buffer or gate -> clock
    register_gate = {}        # register -> nearest gate above it, or None
    register_clock = {}       # register -> clock
    macro_gate = {}
    gate_registers = defaultdict(int)
    for clock in args.clocks:
        start = [net for net, pins in connections.items() if ("PIN", clock) in pins]
        if len(start) != 1:
            fail(f"{args.def_file}: no single net on port {clock}")
        queue = [(start[0], None)]
        seen = set()
        while queue:
            net, gate = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for inst, pin in connections[net]:
                if inst == "PIN":
                    continue
                master = masters.get(inst)
                if master is None:
                    fail(f"{args.def_file}: net {net} reaches unknown instance {inst}")
                if (GATE.match(master) and pin == "GCLK") or (BUFFER.match(master) and pin == "Y"):
                    continue
                if GATE.match(master) and pin == "CLK":
                    clock_cells[inst] = clock
                    below = net_of.get((inst, "GCLK"))
                    if below:
                        queue.append((below, inst))
                elif BUFFER.match(master) and pin == "A":
                    clock_cells[inst] = clock
                    below = net_of.get((inst, "Y"))
                    if below:
                        queue.append((below, gate))
                elif REGISTER.match(master) and pin == "CLK":
                    register_gate[inst] = gate
                    register_clock[inst] = clock
                    if gate:
                        gate_registers[gate] += 1
                elif master in energy and pin == "clk":
                    macro_gate[inst] = gate
                elif GATE.match(master) and pin in ("ENA", "SE"):
                    fail(f"clock net {net} drives {inst}/{pin}, a gate's enable")
                else:
                    fail(f"clock net {net} drives {inst}/{pin} ({master}), a sink of unknown kind")

    # Power lines, in mW
    lines = defaultdict(float)
    registers = defaultdict(list)
    for inst, (cell, internal, switching, leakage, total) in instances.items():
        if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
            fail(f"instances.tsv: {inst}'s parts don't add up to its total")
        if cell in energy:
            clock_rate = activity.get(f"{inst}.clk")
            if clock_rate is None:
                fail(f"no activity on {inst}.clk")
            clock_mw = energy[cell] * 1e-12 * clock_rate[0] * 1e3
            lines["macro clock pins"] += clock_mw
            lines["macro data pins"] += (internal + switching) * 1e3 - clock_mw
            lines["macro leakage"] += leakage * 1e3
            continue
        lines["standard-cell leakage"] += leakage * 1e3
        if inst in clock_cells:
            lines["clock-tree buffers and gates"] += (internal + switching) * 1e3
        elif REGISTER.match(cell):
            rates = [activity.get(f"{inst}.{pin}", (0.0, 0.0))[0] for pin in ("CLK", "D", "QN", "Q")]
            registers[cell].append((inst, internal, switching, rates[0], rates[1], rates[2] + rates[3]))
        else:
            lines["combinational logic"] += (internal + switching) * 1e3

    # Fit each register cell's internal power as a * clock + b * D + c * Q.
    # A cell with few instances takes the fit of the most numerous one, since
    # a handful of points gives no stable fit.
    fitted = {}
    common = max(registers, key=lambda cell: len(registers[cell])) if registers else None
    for cell in sorted(registers, key=lambda cell: cell != common):
        rows = registers[cell]
        if cell != common and len(rows) < 20 and not all(row[4] == 0 and row[5] == 0 for row in rows):
            fitted[cell] = fitted[common]
            for inst, internal, switching, clock_rate, _, _ in rows:
                clock_mw = min(fitted[cell][0] * clock_rate, internal) * 1e3
                lines["register clock pins"] += clock_mw
                lines["register data"] += (internal + switching) * 1e3 - clock_mw
            continue
        matrix = [[0.0] * 3 for _ in range(3)]
        vector = [0.0] * 3
        for _, internal, _, clock_rate, d_rate, q_rate in rows:
            x = (clock_rate, d_rate, q_rate)
            for i in range(3):
                vector[i] += x[i] * internal
                for j in range(3):
                    matrix[i][j] += x[i] * x[j]
        coefficients = solve(matrix, vector)
        if coefficients is None and all(row[4] == 0 and row[5] == 0 for row in rows):
            # Data that never moves, as in a reset synchronizer: all of it is clock power
            clock_sum = sum(row[3] for row in rows)
            coefficients = [sum(row[1] for row in rows) / clock_sum, 0.0, 0.0] if clock_sum else None
        if coefficients is None or coefficients[0] <= 0:
            fail(f"can't fit a clock energy for {cell} from its {len(rows)} instances")
        fitted[cell] = coefficients
        for inst, internal, switching, clock_rate, _, _ in rows:
            clock_mw = min(coefficients[0] * clock_rate, internal) * 1e3
            lines["register clock pins"] += clock_mw
            lines["register data"] += (internal + switching) * 1e3 - clock_mw

    fixed = figures["macro_power_mw"] - sum(
        (total for (cell, _, _, _, total) in instances.values() if cell in energy)) * 1e3
    lines["macro fixed estimate"] = fixed

    total = sum(lines.values())
    if abs(total - figures["power_mw"]) > 1e-3 * figures["power_mw"]:
        fail(f"the lines add up to {total:.3f} mW, sign-off's power_mw is {figures['power_mw']:.3f}")

    # Chip enable duty of each macro, clock gate enable duty
    clock_rate = activity.get(args.clocks[0])
    if clock_rate is None:
        fail(f"no activity on port {args.clocks[0]}")
    frequency = clock_rate[0] / 2.0
    out = []
    out.append(f"Power breakdown of {args.signoff}, from sign-off's figures, power/instances.tsv,")
    out.append(f"activity/activity.tcl and {args.def_file}; written by flow/power_breakdown.py")
    out.append(f"workload window {figures['workload_ns']:.0f} ns, {args.clocks[0]} at {frequency / 1e6:.0f} MHz")
    out.append("")
    out.append(f"{'line':32s} {'mW':>9s} {'share':>7s}")
    order = ["macro clock pins", "macro data pins", "macro fixed estimate", "macro leakage",
             "clock-tree buffers and gates", "register clock pins", "register data", "combinational logic",
             "standard-cell leakage"]
    for name in order:
        out.append(f"{name:32s} {lines[name]:9.2f} {100 * lines[name] / total:6.1f}%")
    out.append(f"{'total':32s} {total:9.2f}   (sign-off power_mw {figures['power_mw']:.2f})")
    out.append("")
    out.append("sign-off's groups (mW): " + ", ".join(
        f"{name[:-9]} {figures[name]:.2f}" for name in names[1:8]))
    out.append("")
    out.append("register clock energy fitted per cell (fJ per clock toggle, per D toggle, per Q toggle):")
    for cell in sorted(fitted):
        a, b, c = fitted[cell]
        note = f", fit of {common}" if fitted[cell] is fitted[common] and cell != common else ""
        out.append(f"  {cell:28s} {a * 1e15:7.3f} {b * 1e15:7.3f} {c * 1e15:7.3f}  ({len(registers[cell])} instances{note})")
    out.append("")
    out.append(f"{'macro':52s} {'cell':16s} {'ce high':>8s} {'clocked':>8s} {'gate':s}")
    for inst in sorted(macro_gate):
        cell = masters[inst]
        ce = activity.get(f"{inst}.ce_in")
        clk = activity.get(f"{inst}.clk")
        if ce is None or clk is None:
            fail(f"no activity on {inst}'s ce_in or clk")
        out.append(f"{inst:52s} {cell:16s} {100 * ce[1]:7.1f}% {100 * clk[0] / clock_rate[0]:7.1f}% "
                   f"{macro_gate[inst] or 'none'}")
    out.append("")
    gates = sorted(inst for inst in clock_cells if GATE.match(masters[inst]))
    out.append(f"{len(gates)} clock gates: enable duty (share of time ENA high), registers behind")
    for gate in gates:
        enable = activity.get(f"{gate}.ENA")
        if enable is None:
            fail(f"no activity on {gate}.ENA")
        out.append(f"  {gate:56s} {100 * enable[1]:6.1f}% {gate_registers[gate]:5d}")
    out.append("")
    out.append(f"{'unit':24s} {'registers':>9s} {'gated':>7s} {'ungated':>8s}")
    units = defaultdict(lambda: [0, 0])
    for inst, gate in register_gate.items():
        units[unit_of(inst)][0 if gate else 1] += 1
    all_gated = all_ungated = 0
    for unit in sorted(units):
        gated, ungated = units[unit]
        all_gated += gated
        all_ungated += ungated
        out.append(f"{unit:24s} {gated + ungated:9d} {gated:7d} {ungated:8d}")
    share = 100.0 * all_gated / max(1, all_gated + all_ungated)
    out.append(f"{'total':24s} {all_gated + all_ungated:9d} {all_gated:7d} {all_ungated:8d}  "
               f"({share:.1f}% of registers behind a gate)")
    unreached = [inst for inst, master in masters.items() if REGISTER.match(master) and inst not in register_gate]
    if unreached:
        fail(f"{len(unreached)} registers lie on no clock net from {args.clocks}, such as {unreached[0]}")

    with open(args.out, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print("\n".join(out[4:16]))
    print(f"power_breakdown: wrote {args.out}")


def solve(matrix, vector):
    """Gaussian elimination on a 3x3 system; None if singular."""
    a = [row[:] + [v] for row, v in zip(matrix, vector)]
    n = len(a)
    for i in range(n):
        pivot = max(range(i, n), key=lambda r: abs(a[r][i]))
        if abs(a[pivot][i]) < 1e-300:
            return None
        a[i], a[pivot] = a[pivot], a[i]
        for r in range(n):
            if r != i:
                factor = a[r][i] / a[i][i]
                for c in range(i, n + 1):
                    a[r][c] -= factor * a[i][c]
    return [a[i][n] / a[i][i] for i in range(n)]


if __name__ == "__main__":
    main()
