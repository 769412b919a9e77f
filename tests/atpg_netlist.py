"""Reader and writer of the flat final netlist for the pattern checks.

The final netlist is one module, avs_chip, of port declarations, wire declarations and cell instances whose pins
connect to nets, bits of the port buses or concatenations of them. This module reads that subset and nothing more:
any other statement stops the reader with an error. A net is named as the netlist names it, without the backslash
and trailing space of an escaped identifier, and a bit of a port bus as name[k], for example scan_in[0].

The writer puts the module back as text, with extra wires, continuous assignments and changed pin connections, for
the checks that inject faults into a copy of the netlist.

Pin directions come from the cell models that the Liberty reader writes from the kit's Liberty files (the same
reader as the scan flush), since the netlist itself does not give them.
"""

import hashlib
import re
from pathlib import Path

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<punct>[().,;{}\[\]:])
""", re.VERBOSE | re.DOTALL)


class NetlistError(Exception):
    pass


def sha256_of(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def tokens(text):
    position = 0
    length = len(text)
    while position < length:
        match = TOKEN.match(text, position)
        if match is None:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"line {line}: cannot read {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        value = match.group(kind)
        if kind == "escaped":
            yield "id", value[1:]
        elif kind == "name":
            yield "id", value
        else:
            yield kind, value


class Instance:
    __slots__ = ("cell", "name", "pins")

    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        # pin name -> list of bits, the first the most significant, as in the netlist's concatenation; a bit is a net
        # name or a constant such as 1'b0
        self.pins = pins


class Netlist:
    def __init__(self, module, ports, port_order, wires, instances):
        self.module = module
        # port name -> (direction, width or None for a scalar)
        self.ports = ports
        self.port_order = port_order
        self.wires = wires
        self.instances = instances
        self.by_name = {instance.name: instance for instance in instances}
        if len(self.by_name) != len(instances):
            raise NetlistError("two instances of the same name")

    def port_bits(self, direction):
        """Bits of the ports of one direction, in declaration order, each bus from bit 0 upwards."""
        bits = []
        for name in self.port_order:
            port_direction, width = self.ports[name]
            if port_direction != direction:
                continue
            if width is None:
                bits.append(name)
            else:
                bits.extend(f"{name}[{index}]" for index in range(width))
        return bits


class _Reader:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.index = 0

    def peek(self):
        if self.index >= len(self.items):
            return (None, None)
        return self.items[self.index]

    def take(self, kind=None, value=None):
        item = self.peek()
        if item[0] is None:
            raise NetlistError("unexpected end of the netlist")
        if (kind is not None and item[0] != kind) or (value is not None and item[1] != value):
            raise NetlistError(f"expected {value or kind}, found {item[1]!r} at token {self.index}")
        self.index += 1
        return item[1]

    def range_width(self):
        self.take("punct", "[")
        high = int(self.take("number"))
        self.take("punct", ":")
        low = int(self.take("number"))
        self.take("punct", "]")
        if low != 0:
            raise NetlistError(f"bus range [{high}:{low}] does not end at 0")
        return high + 1

    def bit(self, buses):
        kind, value = self.peek()
        if kind == "number":
            self.index += 1
            return [value]
        name = self.take("id")
        if self.peek() == ("punct", "["):
            self.index += 1
            index = int(self.take("number"))
            self.take("punct", "]")
            if name not in buses:
                raise NetlistError(f"bit select of {name}, which is no bus")
            return [f"{name}[{index}]"]
        if name in buses:
            width = buses[name]
            return [f"{name}[{index}]" for index in range(width - 1, -1, -1)]
        return [name]

    def expression(self, buses):
        if self.peek() == ("punct", "{"):
            self.index += 1
            bits = []
            while True:
                bits.extend(self.bit(buses))
                if self.peek() == ("punct", ","):
                    self.index += 1
                    continue
                self.take("punct", "}")
                return bits
        return self.bit(buses)


def read_netlist(path):
    text = Path(path).read_text()
    reader = _Reader(text)
    reader.take("id", "module")
    module = reader.take("id")
    reader.take("punct", "(")
    port_order = []
    while reader.peek() != ("punct", ")"):
        port_order.append(reader.take("id"))
        if reader.peek() == ("punct", ","):
            reader.index += 1
    reader.take("punct", ")")
    reader.take("punct", ";")
    ports = {}
    wires = []
    buses = {}
    instances = []
    while True:
        kind, value = reader.peek()
        if kind is None:
            raise NetlistError("no endmodule")
        if value == "endmodule":
            reader.index += 1
            break
        if value in ("input", "output", "inout", "wire"):
            reader.index += 1
            width = None
            if reader.peek() == ("punct", "["):
                width = reader.range_width()
            names = [reader.take("id")]
            while reader.peek() == ("punct", ","):
                reader.index += 1
                names.append(reader.take("id"))
            reader.take("punct", ";")
            for name in names:
                if width is not None:
                    buses[name] = width
                if value == "wire":
                    if width is not None:
                        raise NetlistError(f"wire bus {name}: only port buses are read")
                    wires.append(name)
                else:
                    ports[name] = (value, width)
            continue
        cell = reader.take("id")
        name = reader.take("id")
        reader.take("punct", "(")
        pins = {}
        while reader.peek() != ("punct", ")"):
            reader.take("punct", ".")
            pin = reader.take("id")
            reader.take("punct", "(")
            if reader.peek() == ("punct", ")"):
                bits = []
            else:
                bits = reader.expression(buses)
            reader.take("punct", ")")
            if pin in pins:
                raise NetlistError(f"{name}: pin {pin} given twice")
            pins[pin] = bits
            if reader.peek() == ("punct", ","):
                reader.index += 1
        reader.take("punct", ")")
        reader.take("punct", ";")
        instances.append(Instance(cell, name, pins))
    if reader.peek()[0] is not None:
        raise NetlistError("text after endmodule")
    if sorted(port_order) != sorted(ports):
        raise NetlistError("the port list and the port declarations differ")
    for name in port_order:
        if name in wires:
            raise NetlistError(f"port {name} declared as a wire too")
    return Netlist(module, ports, port_order, wires, instances)


SIMPLE = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")
PORT_BIT = re.compile(r"^([A-Za-z_][A-Za-z0-9_$]*)\[(\d+)\]$")


def verilog_name(net, buses):
    """The Verilog text of a net name: a port bit as name[k], a simple name as it is, any other escaped."""
    if "'" in net or net.isdigit():
        return net
    match = PORT_BIT.match(net)
    if match and match.group(1) in buses:
        return net
    if SIMPLE.match(net):
        return net
    return "\\" + net + " "


def write_netlist(netlist, path, extra_wires=(), extra_lines=(), pin_override=None, module_lines=()):
    """Write the module back. pin_override maps (instance, pin) to a list of Verilog texts of the pin's bits, most
    significant first; extra_wires are new scalar nets; extra_lines are continuous assignments; module_lines come
    right after the declarations."""
    buses = {name: width for name, (_, width) in netlist.ports.items() if width is not None}
    pin_override = pin_override or {}
    out = []
    out.append(f"module {netlist.module} (" + ",\n    ".join(netlist.port_order) + ");")
    for name in netlist.port_order:
        direction, width = netlist.ports[name]
        out.append(f" {direction} " + (f"[{width - 1}:0] " if width is not None else "") + f"{name};")
    for name in netlist.wires:
        out.append(f" wire {verilog_name(name, buses)};")
    for name in extra_wires:
        out.append(f" wire {verilog_name(name, buses)};")
    out.extend(module_lines)
    for line in extra_lines:
        out.append(line)
    for instance in netlist.instances:
        connections = []
        for pin, bits in instance.pins.items():
            override = pin_override.get((instance.name, pin))
            texts = override if override is not None else [verilog_name(bit, buses) for bit in bits]
            if len(texts) == 0:
                connections.append(f".{pin}()")
            elif len(texts) == 1:
                connections.append(f".{pin}({texts[0]})")
            else:
                connections.append(f".{pin}({{" + ", ".join(texts) + "})")
        out.append(f" {instance.cell} {verilog_name(instance.name, buses)} (" + ",\n    ".join(connections) + ");")
    out.append("endmodule")
    Path(path).write_text("\n".join(out) + "\n")


SRAM_CELL = re.compile(r"^RM_IHPSG13_\w+$")
SRAM_INSTANCE = re.compile(r"^(?P<wrapper>.+)\.u_sram$")
READ_DATA_REGISTER = re.compile(r"^(?:a_|b_)?dout_q\[\d+\](?:\$\S*)?$")
SRAM_OUTPUTS = ("A_DOUT", "B_DOUT")


def read_data_registers(netlist):
    """The read-data registers of the SRAM wrappers, as wrapper -> list of scan flop instance names.

    A wrapper is the hierarchy of an SRAM macro instance (wrapper.u_sram); its read-data registers are the scan flops
    that synthesis names wrapper.dout_q[k], wrapper.a_dout_q[k] or wrapper.b_dout_q[k]. Each wrapper must have one
    register for each output bit of its macro (A_DOUT, and B_DOUT on a two-port macro): a netlist whose names do not
    give that stops the reader with an error, so that no check counts on a partial list."""
    wrappers = {}
    for instance in netlist.instances:
        if not SRAM_CELL.match(instance.cell):
            continue
        match = SRAM_INSTANCE.match(instance.name)
        if match is None:
            raise NetlistError(f"SRAM macro {instance.name} is not named wrapper.u_sram")
        width = sum(len(instance.pins.get(pin, [])) for pin in SRAM_OUTPUTS)
        wrappers[match.group("wrapper")] = (instance.name, width, [])
    for instance in netlist.instances:
        if not instance.cell.startswith("sg13g2_sdfrbpq"):
            continue
        wrapper, _, local = instance.name.rpartition(".")
        if wrapper in wrappers and READ_DATA_REGISTER.match(local):
            wrappers[wrapper][2].append(instance.name)
    result = {}
    for wrapper, (macro, width, registers) in sorted(wrappers.items()):
        if len(registers) != width:
            raise NetlistError(f"wrapper {wrapper}: {len(registers)} read-data registers for the {width} output bits "
                               f"of {macro}")
        result[wrapper] = sorted(registers)
    return result


MODULE_HEADER = re.compile(r"^module (\w+)\s*\(")
DIRECTION = re.compile(r"^\s*(input|output|inout)\s+(?:logic\s+)?(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*[;,]?\s*$")


def read_pin_directions(model_files):
    """cell -> pin -> (direction, width or None), from Verilog models as the Liberty reader writes them (one
    declaration a line) and from the hand-written clock gate model (one port a line in the module's header)."""
    cells = {}
    current = None
    for path in model_files:
        for line in Path(path).read_text().splitlines():
            match = MODULE_HEADER.match(line)
            if match:
                current = cells.setdefault(match.group(1), {})
                continue
            if line.startswith("endmodule"):
                current = None
                continue
            if current is None:
                continue
            match = DIRECTION.match(line)
            if match:
                width = None
                if match.group(2) is not None:
                    width = int(match.group(2)) - int(match.group(3)) + 1
                current[match.group(4)] = (match.group(1), width)
    return cells


def drivers_and_loads(netlist, directions):
    """net -> (instance, pin, bit index) of its driver, and net -> list of (instance, pin, bit index) of its loads;
    the bit index counts from the least significant bit of the pin. Input ports drive their nets."""
    drivers = {}
    loads = {}
    for bit in netlist.port_bits("input"):
        drivers[bit] = (None, bit, 0)
    for instance in netlist.instances:
        cell_pins = directions.get(instance.cell)
        if cell_pins is None:
            raise NetlistError(f"no model of cell {instance.cell} ({instance.name})")
        for pin, bits in instance.pins.items():
            if pin not in cell_pins:
                raise NetlistError(f"cell {instance.cell} has no pin {pin} ({instance.name})")
            direction = cell_pins[pin][0]
            for position, net in enumerate(bits):
                index = len(bits) - 1 - position
                if "'" in net:
                    continue
                if direction == "output":
                    if net in drivers:
                        raise NetlistError(f"net {net} has two drivers")
                    drivers[net] = (instance, pin, index)
                else:
                    loads.setdefault(net, []).append((instance, pin, index))
    for bit in netlist.port_bits("output"):
        loads.setdefault(bit, []).append((None, bit, 0))
    return drivers, loads
