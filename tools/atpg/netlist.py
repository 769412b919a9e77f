"""Reader of the flat structural netlist that the layout flow writes: one module, ports, wires and cell instances
with named pin connections. Nets keep their netlist names; a bus bit is written name[k]."""

import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bB][01xXzZ]+|\d+|[()\[\]{}.,;:]")


class Instance:
    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins            # pin name -> list of net names (one for a scalar pin; MSB first for a bus)


class Netlist:
    def __init__(self):
        self.module = None
        self.inputs = []            # port bits, e.g. clk, ilink_data[3]
        self.outputs = []
        self.instances = []


def _name(token):
    if token.startswith("\\"):
        return token[1:]
    return token


def read(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    tokens = TOKEN.findall(text)
    netlist = Netlist()
    position = 0
    count = len(tokens)
    modules = 0

    def expect(value):
        nonlocal position
        if tokens[position] != value:
            raise ValueError(f"netlist: expected {value!r} at token {position}, found {tokens[position]!r}")
        position += 1

    def net_reference():
        """One net or a concatenation, as a list of net names, MSB first."""
        nonlocal position
        token = tokens[position]
        if token == "{":
            position += 1
            nets = []
            while tokens[position] != "}":
                if tokens[position] == ",":
                    position += 1
                    continue
                nets.extend(net_reference())
            position += 1
            return nets
        if re.match(r"\d+'", token):
            raise ValueError(f"netlist: constant {token} in a connection is not read")
        name = _name(token)
        position += 1
        if position < count and tokens[position] == "[":
            index = tokens[position + 1]
            if tokens[position + 2] != "]":
                raise ValueError(f"netlist: part select of {name} is not read")
            position += 3
            return [f"{name}[{index}]"]
        return [name]

    ranges = {}
    while position < count:
        token = tokens[position]
        if token == "module":
            modules += 1
            if modules > 1:
                raise ValueError("netlist: more than one module; the reader takes a flat netlist")
            netlist.module = _name(tokens[position + 1])
            position += 2
            expect("(")
            while tokens[position] != ")":
                position += 1
            position += 1
            expect(";")
            continue
        if token in ("input", "output", "wire", "inout"):
            kind = token
            position += 1
            width = None
            if tokens[position] == "[":
                high = int(tokens[position + 1])
                low = int(tokens[position + 3])
                width = (high, low)
                position += 5
            names = []
            while tokens[position] != ";":
                if tokens[position] != ",":
                    names.append(_name(tokens[position]))
                position += 1
            position += 1
            if kind == "inout":
                raise ValueError("netlist: inout ports are not read")
            for name in names:
                if width is None:
                    bits = [name]
                else:
                    step = -1 if width[0] >= width[1] else 1
                    bits = [f"{name}[{bit}]" for bit in range(width[0], width[1] + step, step)]
                if kind == "input":
                    netlist.inputs.extend(bits)
                elif kind == "output":
                    netlist.outputs.extend(bits)
                ranges[name] = width
            continue
        if token == "assign":
            raise ValueError("netlist: assign statements are not read")
        if token == "endmodule":
            position += 1
            continue
        # cell instance
        cell = _name(token)
        name = _name(tokens[position + 1])
        position += 2
        expect("(")
        pins = {}
        while tokens[position] != ")":
            if tokens[position] == ",":
                position += 1
                continue
            expect(".")
            pin = _name(tokens[position])
            position += 1
            expect("(")
            if tokens[position] == ")":
                nets = []
            else:
                nets = net_reference()
            expect(")")
            pins[pin] = nets
        position += 1
        expect(";")
        netlist.instances.append(Instance(cell, name, pins))
    if netlist.module is None:
        raise ValueError("netlist: no module")
    return netlist
