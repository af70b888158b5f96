"""Flat gate-level netlist reader"""

import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")

# Cells that pass one input to one output, inverters among them
PASS_CELLS = re.compile(r"^(BUF|HB\d|INV|CKINV)\w*_ASAP7_75t_\w+$")
INVERTING_CELLS = re.compile(r"^(INV|CKINV)")

# Output pins of the kit's cells and the macros
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN", "rd_out"}


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def net_name(token):
    return token[1:] if token.startswith("\\") else token


def net_text(net):
    """Net as it is written in a netlist"""
    return net + " " if net.startswith("\\") else net


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}

    def __repr__(self):
        return f"{self.cell} {self.name}"


class Netlist:
    """Instances of one module, the nets on each pin and each net's pins.
    Escaped net names keep their backslash, so that a bit of a bus and an
    escaped name with brackets stay apart."""

    def __init__(self, path):
        self.path = path
        self.module = None
        self.inputs = set()
        self.outputs = set()
        self.instances = {}
        self.loads = {}
        self.drivers = {}
        with open(path) as stream:
            tokens = TOKEN.findall(strip_comments(stream.read()))
        self._parse(tokens)
        for instance in self.instances.values():
            for pin, nets in instance.pins.items():
                for net in nets:
                    if pin in OUTPUT_PINS:
                        self.drivers.setdefault(net, []).append((instance, pin))
                    else:
                        self.loads.setdefault(net, []).append((instance, pin))

    def _expression(self, tokens, position):
        """Nets of one connection, bit by bit, and the position after it"""
        nets = []
        while tokens[position] != ")":
            token = tokens[position]
            if token in ("{", "}", ","):
                position += 1
                continue
            name = token
            position += 1
            if tokens[position] == "[":
                index = tokens[position + 1]
                if tokens[position + 2] != "]":
                    raise ValueError(f"{self.path}: part select on {name} is not read")
                name = f"{name}[{index}]"
                position += 3
            nets.append(name)
        return nets, position + 1

    def _parse(self, tokens):
        position = 0
        count = len(tokens)
        while position < count:
            token = tokens[position]
            if token == "module":
                self.module = net_name(tokens[position + 1])
                position = tokens.index(";", position) + 1
            elif token in ("input", "output", "wire", "inout"):
                end = tokens.index(";", position)
                words = tokens[position + 1:end]
                width = None
                if words and words[0] == "[":
                    width = (int(words[1]), int(words[3]))
                    words = words[5:]
                names = [net_name(word) for word in words if word != ","]
                if token in ("input", "output"):
                    target = self.inputs if token == "input" else self.outputs
                    for name in names:
                        if width is None:
                            target.add(name)
                        else:
                            low, high = min(width), max(width)
                            target.update(f"{name}[{bit}]" for bit in range(low, high + 1))
                position = end + 1
            elif token == "assign":
                raise ValueError(f"{self.path}: assign statements are not read")
            elif token == "endmodule":
                position += 1
            else:
                cell = token
                name = net_name(tokens[position + 1])
                if tokens[position + 2] != "(":
                    raise ValueError(f"{self.path}: unexpected '{cell} {tokens[position + 1]}'")
                instance = Instance(cell, name)
                position += 3
                while tokens[position] != ")":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    if tokens[position] != ".":
                        raise ValueError(f"{self.path}: connection by order in {name}")
                    pin = tokens[position + 1]
                    nets, position = self._expression(tokens, position + 3)
                    instance.pins[pin] = nets
                if tokens[position + 1] != ";":
                    raise ValueError(f"{self.path}: no ';' after {name}")
                position += 2
                self.instances[name] = instance

    def pin_net(self, instance, pin):
        nets = instance.pins.get(pin, [])
        return nets[0] if len(nets) == 1 else None


def find_statement(text, instance):
    """Start and end of an instance's connections in the netlist's text"""
    name = instance.name
    if not re.fullmatch(r"[A-Za-z_][\w$]*", name):
        name = "\\" + name + " "
    header = re.compile(r"(?<![\w$\\])" + re.escape(instance.cell) + r"\s+" + re.escape(name) + r"\s*\(")
    found = header.search(text)
    if found is None:
        raise ValueError(f"instance {instance.name} not found in the text")
    return found.end(), text.index(";", found.end())


def replace_pin(text, instance, pin, net):
    """Text with one pin of an instance connected to another net, or left open for None"""
    start, end = find_statement(text, instance)
    statement = text[start:end]
    connection = re.search(r"\." + pin + r"\(\s*(\\\S+\s|[^)\s]+)\s*\)", statement)
    if connection is None:
        raise ValueError(f"{instance.name} has no {pin} connection")
    value = "" if net is None else net_text(net)
    statement = statement[:connection.start()] + f".{pin}({value})" + statement[connection.end():]
    return text[:start] + statement + text[end:]


def load(path):
    try:
        return Netlist(path)
    except (OSError, ValueError) as error:
        sys.exit(f"netlist: {error}")
