#!/usr/bin/env python3
# Per-layer wire RC fitted to an extraction

import argparse
import re
import sys

import numpy

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)\s*")
PATCH = re.compile(r"RECT\s*\(\s*-?\d+\s+-?\d+\s+-?\d+\s+-?\d+\s*\)\s*")
UNITS = {"FF": 1.0, "PF": 1e3, "OHM": 1e-3, "KOHM": 1.0}


class ParseError(Exception):
    pass


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise ParseError("%s: '%s' is no number" % (where, text)) from None


def read_lef(path):
    types = {}
    routing = []
    vias = {}
    block = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if block is None and words[0] in ("LAYER", "VIA") and not line[0].isspace():
                block = words[:2]
                if words[0] == "VIA":
                    vias[words[1]] = set()
            elif block and words[:2] == ["END", block[1]]:
                block = None
            elif block and block[0] == "LAYER" and words[0] == "TYPE" and block[1] not in types:
                types[block[1]] = words[1]
                if words[1] == "ROUTING":
                    routing.append(block[1])
            elif block and block[0] == "VIA" and words[0] == "LAYER":
                vias[block[1]].add(words[1])
    if not routing:
        raise ParseError("%s: no routing layers" % path)
    return types, routing, vias


# A via is its cut layer and its two metals
def via(names, types, where):
    cuts = [name for name in names if types.get(name) == "CUT"]
    metals = sorted(name for name in names if types.get(name) == "ROUTING")
    if len(cuts) != 1 or len(metals) != 2:
        raise ParseError("%s: layers %s are not two metals and a cut" % (where, " ".join(sorted(names))))
    return cuts[0], metals


# Add up a route statement's wire length and vias
def add_route(text, layer, vias, lengths, counts, scale, where):
    last = None
    while text:
        point = POINT.match(text)
        patch = PATCH.match(text)
        name = text.split()[0]
        if point:
            if last is None and "*" in point.group(0):
                raise ParseError("%s: a route starts at '%s'" % (where, point.group(0).strip()))
            x = last[0] if point.group(1) == "*" else number(point.group(1), where) / scale
            y = last[1] if point.group(2) == "*" else number(point.group(2), where) / scale
            if last:
                lengths[layer] = lengths.get(layer, 0.0) + abs(x - last[0]) + abs(y - last[1])
            last = (x, y)
            text = text[point.end():]
        elif patch:
            # A patch is pin-access metal, not wire length
            text = text[patch.end():]
        elif name in vias and layer in vias[name][1]:
            cut, metals = vias[name]
            counts[cut] = counts.get(cut, 0) + 1
            layer = metals[1 - metals.index(layer)]
            text = text[len(name):].lstrip()
        else:
            raise ParseError("%s: cannot read '%s'" % (where, text.strip()))


def read_def(path, types, lef_vias):
    vias = {name: via(names, types, "%s: via %s" % (path, name)) for name, names in lef_vias.items()}
    nets = {}
    scale = None
    section = None
    net = None
    with open(path) as def_file:
        for line_number, line in enumerate(def_file, 1):
            where = "%s:%d" % (path, line_number)
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                scale = number(words[3], where)
            elif section is None and words[0] in ("VIAS", "NETS"):
                if scale is None:
                    raise ParseError("%s: %s before the units" % (where, words[0]))
                section = words[0]
            elif section and words[:2] == ["END", section]:
                section = None
            elif section == "VIAS" and words[0] == "-":
                names = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", line)
                names = names.groups() if names else re.findall(r"\+ RECT (\S+)", line)
                vias[words[1]] = via(set(names), types, where)
            elif section == "NETS":
                if words[0] == "-":
                    net = words[1].replace("\\", "")
                    nets[net] = ({}, {})
                    words = words[2:]
                elif net is None:
                    raise ParseError("%s: route outside a net" % where)
                text = " ".join(words).replace(";", " ; ")
                while text.strip():
                    words = text.split()
                    if words[0] == ";":
                        net = None
                        text = text.split(";", 1)[1]
                    elif words[0] == "(":
                        text = text.split(")", 1)[1]
                    elif words[0] == "+" and words[1] in ("USE", "NONDEFAULTRULE", "SOURCE", "WEIGHT"):
                        text = " ".join(words[3:])
                    elif words[0] == "NEW" or words[0] == "+" and words[1] in ("ROUTED", "FIXED", "COVER"):
                        first = 2 if words[0] == "+" else 1
                        if types.get(words[first]) != "ROUTING":
                            raise ParseError("%s: no routing layer %s" % (where, words[first]))
                        route = " ".join(word for word in words[first + 1:] if word != "TAPER")
                        route, end, rest = route.partition(";")
                        add_route(route.strip(), words[first], vias, *nets[net], scale, where)
                        text = end + rest
                    else:
                        raise ParseError("%s: cannot read '%s'" % (where, text.strip()))
    if not nets:
        raise ParseError("%s: no nets" % path)
    return nets


def read_spef(path):
    names = {}
    units = {}
    nets = {}
    section = None
    net = None
    with open(path) as spef:
        for line_number, line in enumerate(spef, 1):
            where = "%s:%d" % (path, line_number)
            words = line.split()
            if not words or words[0].startswith("//"):
                continue
            head = words[0]
            if head in ("*C_UNIT", "*R_UNIT"):
                if len(words) != 3 or words[2].upper() not in UNITS:
                    raise ParseError("%s: cannot read unit '%s'" % (where, line.strip()))
                units[head] = number(words[1], where) * UNITS[words[2].upper()]
            elif head in ("*NAME_MAP", "*PORTS", "*CONN", "*CAP", "*RES"):
                section = head
            elif head == "*D_NET":
                if len(units) != 2:
                    raise ParseError("%s: a net before the units" % where)
                net = names.get(words[1], words[1]).replace("\\", "")
                nets[net] = [number(words[2], where) * units["*C_UNIT"], 0.0]
                section = None
            elif head == "*END" and net:
                net = section = None
            elif section == "*NAME_MAP" and len(words) == 2:
                names[head] = words[1]
            elif section == "*PORTS" and len(words) >= 2 and words[1] in ("I", "O", "B"):
                continue
            elif section == "*CONN" and head in ("*P", "*I", "*N"):
                continue
            elif section == "*CAP" and len(words) in (3, 4):
                continue
            elif section == "*RES" and len(words) == 4:
                nets[net][1] += number(words[3], where) * units["*R_UNIT"]
            elif head.startswith("*") and net is None and section is None:
                continue
            else:
                raise ParseError("%s: cannot read '%s'" % (where, line.strip()))
    if not nets:
        raise ParseError("%s: no nets" % path)
    return nets


def fit(rows, values, names, what):
    matrix = numpy.array(rows)
    target = numpy.array(values)
    solution, _, rank, _ = numpy.linalg.lstsq(matrix, target, rcond=None)
    if rank < len(names):
        sys.exit("fit_layer_rc: the %s fit is underdetermined over %s" % (what, " ".join(names)))
    error = numpy.sqrt(numpy.mean((matrix @ solution - target) ** 2))
    print("fit_layer_rc: %s fitted over %d nets, rms error %.4g" % (what, len(values), error))
    return dict(zip(names, solution))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="technology LEF, for the layers and vias")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--spef", required=True, help="extraction of that DEF")
    parser.add_argument("--out", required=True, help="Tcl file to write")
    parser.add_argument("--min-share", type=float, default=0.01,
                        help="share of the wire length below which a layer is not fitted (0.01)")
    arguments = parser.parse_args()

    # Read the layers, the routed wires and the extraction
    try:
        types, routing, vias = read_lef(arguments.lef)
        print("fit_layer_rc: %d routing layers in %s" % (len(routing), arguments.lef))
        routed = read_def(arguments.def_file, types, vias)
        print("fit_layer_rc: %d nets in %s" % (len(routed), arguments.def_file))
        extracted = read_spef(arguments.spef)
        print("fit_layer_rc: %d nets in %s" % (len(extracted), arguments.spef))
    except (OSError, ParseError) as error:
        sys.exit("fit_layer_rc: %s" % error)
    missing = [net for net, (lengths, _) in routed.items() if lengths and net not in extracted]
    if missing:
        sys.exit("fit_layer_rc: %d routed nets are not in the extraction, such as %s" % (len(missing), missing[0]))

    # Leave out layers that carry too little wire to fit
    totals = {layer: sum(lengths.get(layer, 0.0) for lengths, _ in routed.values()) for layer in routing}
    whole = sum(totals.values())
    layers = [layer for layer in routing if totals[layer] >= arguments.min_share * whole]
    cuts = sorted({cut for _, counts in routed.values() for cut in counts})
    for layer in routing:
        print("fit_layer_rc: %s holds %.0f um, %.1f%%%s" % (layer, totals[layer], 100 * totals[layer] / whole,
                                                            "" if layer in layers else ", not fitted"))

    # Fit capacitance to length by layer, resistance to length and vias
    nets = [net for net, (lengths, _) in routed.items() if any(lengths.get(layer) for layer in layers)]
    lengths = [[routed[net][0].get(layer, 0.0) for layer in layers] for net in nets]
    capacitance = fit(lengths, [extracted[net][0] for net in nets], layers, "capacitance")
    resistance = fit([row + [routed[net][1].get(cut, 0) for cut in cuts] for row, net in zip(lengths, nets)],
                     [extracted[net][1] for net in nets], layers + cuts, "resistance")
    negative = sorted(name for values in (capacitance, resistance) for name, value in values.items() if value <= 0)
    if negative:
        sys.exit("fit_layer_rc: the fit gives no positive value for %s" % " ".join(negative))

    # Write the values in the units of the kit's libraries, fF and kohm per um
    length = sum(totals[layer] for layer in layers)
    with open(arguments.out, "w") as out:
        out.write("# Generated by flow/fit_layer_rc.py from %s and %s, with the layers of %s\n" %
                  (arguments.def_file, arguments.spef, arguments.lef))
        for layer in layers:
            out.write("set_layer_rc -layer %s -resistance %.5E -capacitance %.5E\n" %
                      (layer, resistance[layer], capacitance[layer]))
        for cut in cuts:
            out.write("set_layer_rc -via %s -resistance %.3E\n" % (cut, resistance[cut]))
        out.write("set_wire_rc -signal -resistance %.5E -capacitance %.5E\n" %
                  (sum(resistance[layer] * totals[layer] for layer in layers) / length,
                   sum(capacitance[layer] * totals[layer] for layer in layers) / length))
    print("fit_layer_rc: %s written" % arguments.out)


if __name__ == "__main__":
    main()
