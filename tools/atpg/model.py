"""Frame model of a scan design for the pattern generator.

The model is a list of nodes in topological order. Each node is a primitive (buffer, inverter, and, or, xor and their
inversions, a two-input multiplexer), a constant, an unknown source (an SRAM macro output), a chip input or a scan
flop's state. A fault site is a node: every standard-cell input pin is a buffer node of its own in front of the cell's
logic, every cell output and every chip port is the node that drives the net. The frame of one capture cycle, and of
one shift cycle, is evaluated on this list (the test chapter of the specification, What the generator models)."""

import itertools

import liberty

BUF, NOT, AND, NAND, OR, NOR, XOR, XNOR, MUX, CONST0, CONST1, XSRC, INPUT, STATE, XMACRO = range(15)
TYPE_NAMES = ["buf", "not", "and", "nand", "or", "nor", "xor", "xnor", "mux", "const0", "const1", "xsrc", "input",
              "state", "xmacro"]


class ModelError(Exception):
    pass


class Node:
    __slots__ = ("kind", "fanins", "site", "clock", "name")

    def __init__(self, kind, fanins):
        self.kind = kind
        self.fanins = fanins        # node ids, or ("net", name) before resolution
        self.site = None            # fault site name, or None
        self.clock = False
        self.name = None


class Site:
    """A fault site: its node, its name, and the value that each stuck-at fault forces at the node. Outside the
    clock network a stuck-at-v fault forces v. In the clock network a node's value says whether the cycle's pulse
    arrives there, so a stuck net at either value forces 0; at a latch's enable pin a stuck value at the enable's
    active level holds the latch open (1), the other value shut (0)."""

    def __init__(self, node, name, kind, cell=None, pin=None):
        self.node = node
        self.name = name
        self.kind = kind            # "pin", "output" or "port"
        self.cell = cell
        self.pin = pin
        self.forced = (0, 1)


class Model:
    def __init__(self):
        self.nodes = []
        self.sites = []
        self.inputs = []            # (node, port, capture value 0/1/None=free, shift value 0/1/"S")
        self.control = None         # node of the capture kind input: 0 clock capture, 1 reset capture
        self.flops = []             # (instance, state node, next node)
        self.outputs = []           # (port, site node, observed node)
        self.macro_inputs = []      # nodes that drive macro input pins
        self.chains = []            # [(scan_in port, scan_out port, [(flop index, in_inv, out_inv), ...])]
        self.cells = {}             # instance -> (cell name, {pin: site index})
        self.notes = []

    def add(self, kind, fanins=()):
        node = Node(kind, list(fanins))
        self.nodes.append(node)
        return len(self.nodes) - 1


def _expression(model, tree, pins):
    """Nodes for a Liberty expression; pins maps a pin name to its node."""
    kind = tree[0]
    if kind == "pin":
        if tree[1] not in pins:
            raise ModelError(f"function names pin {tree[1]}, which the cell lacks")
        return pins[tree[1]]
    if kind == "const":
        return model.add(CONST1 if tree[1] else CONST0)
    if kind == "not":
        return model.add(NOT, [_expression(model, tree[1], pins)])
    items = [_expression(model, item, pins) for item in tree[1]]
    return model.add({"and": AND, "or": OR, "xor": XOR}[kind], items)


def _root(model, tree, pins):
    """The node of a cell output: a fresh node, so that a fault there is the output's alone."""
    node = _expression(model, tree, pins)
    if tree[0] == "pin":
        node = model.add(BUF, [node])
    return node


class Roles:
    def __init__(self, clock, reset, test_mode, scan_enable, held_low, shift_high, scan_in, scan_out):
        self.clock = clock
        self.reset = reset
        self.test_mode = test_mode
        self.scan_enable = scan_enable
        self.held_low = set(held_low)
        self.shift_high = set(shift_high)
        self.scan_in = scan_in
        self.scan_out = scan_out


def build(netlist, libraries, roles):
    """libraries: {cell name: (kind, liberty.Cell)} with kind 'std', 'pad' or 'macro'."""
    model = Model()
    drivers = {}
    sinks = {}

    def drive(net, node):
        if net in drivers:
            raise ModelError(f"net {net} has two drivers")
        drivers[net] = node

    def sink(net, what):
        sinks.setdefault(net, []).append(what)

    # chip inputs
    # The capture kind input selects a clock capture (clk pulses, rst_n high) or a reset capture (rst_n low, clk
    # still); in the shift cycles it is 0.
    model.control = model.add(INPUT)
    model.nodes[model.control].name = "capture_kind"
    clock_kind = model.add(NOT, [model.control])
    for port in netlist.inputs:
        if port in (roles.clock, roles.reset):
            source = clock_kind
        else:
            source = model.add(INPUT)
            model.nodes[source].name = port
            if port == roles.test_mode:
                values = (1, 1)
            elif port == roles.scan_enable:
                values = (0, 1)
            elif port in roles.held_low:
                values = (0, 0)
            elif port in roles.scan_in:
                values = (None, "S")
            else:
                values = (None, 1 if port in roles.shift_high else 0)
            model.inputs.append((source, port, values[0], values[1]))
        node = model.add(BUF, [source])
        model.nodes[node].site = port
        model.sites.append(Site(node, port, "port"))
        drive(port, node)
    for port in (roles.clock, roles.reset):
        if port not in netlist.inputs:
            raise ModelError(f"the netlist has no input {port}")

    flop_index = {}
    for instance in netlist.instances:
        kind, cell = libraries[instance.cell]
        connections = {}
        for pin, nets in instance.pins.items():
            if len(nets) == 1:
                connections[pin] = nets[0]
            elif len(nets) > 1:
                width = cell.widths.get(pin)
                if width is None:
                    raise ModelError(f"{instance.name}: bus connection on pin {pin}, which is no bus of {cell.name}")
                step = -1 if width[0] >= width[1] else 1
                bits = list(range(width[0], width[1] + step, step))
                if len(bits) != len(nets):
                    raise ModelError(f"{instance.name}: pin {pin} has {len(nets)} nets for {len(bits)} bits")
                for bit, net in zip(bits, nets):
                    connections[f"{pin}[{bit}]"] = net
        if kind == "macro":
            for pin in cell.inputs:
                net = connections.get(pin)
                if net is not None:
                    sink(net, ("macro", instance.name, pin))
                    model.macro_inputs.append(("net", net))
            for pin in cell.outputs:
                net = connections.get(pin)
                if net is not None:
                    node = model.add(XMACRO)
                    drive(net, node)
            continue
        if kind == "pad":
            pins = {}
            for pin in cell.inputs:
                net = connections.get(pin)
                if net is None:
                    raise ModelError(f"pad {instance.name} pin {pin} is open")
                pins[pin] = ("net", net)
                sink(net, ("pad", instance.name, pin))
            for pin, function in cell.outputs.items():
                net = connections.get(pin)
                if net is None or function is None:
                    continue
                tree = liberty.parse_function(function)
                if tree[0] != "pin":
                    raise ModelError(f"pad {cell.name} output {pin} is not a buffer")
                node = model.add(BUF, [pins[tree[1]]])
                drive(net, node)
            continue
        # standard cell: one buffer node per input pin, a fault site each
        pin_nodes = {}
        site_of = {}
        for pin in cell.inputs:
            net = connections.get(pin)
            node = model.add(BUF, [("net", net)] if net is not None else [])
            if net is None:
                model.nodes[node].kind = XSRC
                model.notes.append(f"{instance.name}/{pin} is open and reads as unknown")
            else:
                sink(net, ("pin", instance.name, pin, node))
            model.nodes[node].site = f"{instance.name}/{pin}"
            site_of[pin] = len(model.sites)
            model.sites.append(Site(node, f"{instance.name}/{pin}", "pin", instance.name, pin))
            pin_nodes[pin] = node
        outputs = {}
        if cell.ff is not None:
            names, group = cell.ff
            clocked = liberty.parse_function(group["clocked_on"])
            if clocked[0] != "pin":
                raise ModelError(f"{cell.name}: clocked_on {group['clocked_on']} is not a rising edge of one pin")
            state = model.add(STATE)
            data = _expression(model, liberty.parse_function(group["next_state"]), pin_nodes)
            next_node = model.add(MUX, [pin_nodes[clocked[1]], state, data])
            if "preset" in group:
                preset = _expression(model, liberty.parse_function(group["preset"]), pin_nodes)
                next_node = model.add(OR, [preset, next_node])
            if "clear" in group:
                clear = _expression(model, liberty.parse_function(group["clear"]), pin_nodes)
                next_node = model.add(AND, [model.add(NOT, [clear]), next_node])
            flop_index[instance.name] = len(model.flops)
            model.flops.append((instance.name, state, next_node))
            internal = {names[0]: state, names[1]: model.add(NOT, [state])}
            for pin, function in cell.outputs.items():
                tree = liberty.parse_function(function)
                outputs[pin] = _root(model, tree, {**pin_nodes, **internal})
            model.nodes[state].name = instance.name
            clock_pins = {clocked[1]: None}
        elif cell.latch is not None:
            names, group = cell.latch
            enable = liberty.parse_function(group["enable"])
            if enable[0] == "not" and enable[1][0] == "pin":
                enable_pin, active = enable[1][1], 0
            elif enable[0] == "pin":
                enable_pin, active = enable[1], 1
            else:
                raise ModelError(f"{cell.name}: latch enable {group['enable']} is not one pin")
            # A latch on a clock opens once in every cycle that the clock pulses; at the rising edge it passes the
            # value that its input had before the edge. Shut, it keeps a value the frame does not know.
            unknown = model.add(XSRC)
            data = _expression(model, liberty.parse_function(group["data_in"]), pin_nodes)
            value = model.add(MUX, [pin_nodes[enable_pin], unknown, data])
            if "preset" in group:
                raise ModelError(f"{cell.name}: latch with preset is not modelled")
            if "clear" in group:
                clear = _expression(model, liberty.parse_function(group["clear"]), pin_nodes)
                value = model.add(AND, [model.add(NOT, [clear]), value])
            internal = {names[0]: value}
            for pin, function in cell.outputs.items():
                outputs[pin] = _root(model, liberty.parse_function(function), {**pin_nodes, **internal})
            site = model.sites[site_of[enable_pin]]
            site.forced = (1, 0) if active == 0 else (0, 1)
            clock_pins = {enable_pin: "latch"}
        elif cell.clock_gate is not None:
            gate_kind, gate_roles = cell.clock_gate
            if gate_kind != "latch_posedge_precontrol":
                raise ModelError(f"{cell.name}: clock gate kind {gate_kind} is not modelled")
            clock_pin = gate_roles["clock_gate_clock_pin"]
            enable = pin_nodes[gate_roles["clock_gate_enable_pin"]]
            test = pin_nodes[gate_roles["clock_gate_test_pin"]]
            enabled = model.add(OR, [enable, test])
            outputs[gate_roles["clock_gate_out_pin"]] = model.add(AND, [pin_nodes[clock_pin], enabled])
            clock_pins = {clock_pin: "gate"}
        else:
            if cell.statetable:
                raise ModelError(f"{cell.name}: state table cell is not modelled")
            for pin, function in cell.outputs.items():
                if function is None:
                    raise ModelError(f"{cell.name}: output {pin} has no function")
                outputs[pin] = _root(model, liberty.parse_function(function), pin_nodes)
            clock_pins = {}
        output_sites = {}
        for pin, node in outputs.items():
            net = connections.get(pin)
            model.nodes[node].site = f"{instance.name}/{pin}"
            output_sites[pin] = len(model.sites)
            model.sites.append(Site(node, f"{instance.name}/{pin}", "output", instance.name, pin))
            if net is not None:
                drive(net, node)
        model.cells[instance.name] = (cell.name, {**site_of, **output_sites}, clock_pins)

    # resolve nets
    for node in model.nodes:
        resolved = []
        for fanin in node.fanins:
            if isinstance(fanin, tuple):
                net = fanin[1]
                if net not in drivers:
                    raise ModelError(f"net {net} has no driver")
                resolved.append(drivers[net])
            else:
                resolved.append(fanin)
        node.fanins = resolved
    model.macro_inputs = sorted({drivers[net] for _, net in model.macro_inputs if net in drivers})
    for port in netlist.outputs:
        if port not in drivers:
            raise ModelError(f"output {port} has no driver")
        node = model.add(BUF, [drivers[port]])
        model.nodes[node].site = port
        model.sites.append(Site(node, port, "port"))
        observed = model.add(AND, [node, clock_kind])
        model.outputs.append((port, node, observed))
    model.drivers = drivers
    model.sinks = sinks
    model.flop_index = flop_index
    return model


def fanout(model):
    result = [[] for _ in model.nodes]
    for index, node in enumerate(model.nodes):
        for fanin in node.fanins:
            result[fanin].append(index)
    return result


def topological_order(model):
    count = len(model.nodes)
    pending = [len(node.fanins) for node in model.nodes]
    outs = fanout(model)
    ready = [index for index in range(count) if pending[index] == 0]
    order = []
    while ready:
        index = ready.pop()
        order.append(index)
        for target in outs[index]:
            pending[target] -= 1
            if pending[target] == 0:
                ready.append(target)
    if len(order) != count:
        loop = [index for index in range(count) if pending[index] > 0][:10]
        raise ModelError(f"the frame has a combinational loop through {len([p for p in pending if p > 0])} nodes, "
                         f"e.g. {[model.nodes[i].site or i for i in loop]}")
    return order


def mark_clock_network(model, netlist, libraries, roles):
    """Follows every clock port through buffers, inverters, the data inputs of multiplexers and clock gates to the
    clock pins of flops, latches and macros. A node of the clock network says whether the cycle's pulse arrives, so an
    inverter there passes the pulse and becomes a buffer of the frame; every flop and clock gate must see an even
    number of inverters, that is the rising edge of the port. Any other load of a clock net is an error: the frame
    would not describe it."""
    by_name = {instance.name: instance for instance in netlist.instances}
    sites_by_node = {site.node: site for site in model.sites}
    clock_ports = [roles.clock, *sorted(roles.held_low)]
    pending = [(port, 0) for port in clock_ports]
    parity_of = {}
    errors = []
    inverters = []
    while pending:
        net, parity = pending.pop()
        if net in parity_of:
            if parity_of[net] != parity:
                errors.append(f"net {net} is reached with both polarities of a clock")
            continue
        parity_of[net] = parity
        node = model.drivers[net]
        model.nodes[node].clock = True
        for load in model.sinks.get(net, []):
            if load[0] == "macro":
                continue
            if load[0] == "pad":
                instance = by_name[load[1]]
                for pin, nets in instance.pins.items():
                    if pin != load[2] and nets:
                        pending.append((nets[0], parity))
                continue
            _, name, pin, pin_node = load
            model.nodes[pin_node].clock = True
            cell_name, sites, clock_pins = model.cells[name]
            kind, cell = libraries[cell_name]
            instance = by_name[name]
            if pin in clock_pins:
                if clock_pins[pin] != "latch" and parity:
                    errors.append(f"{name}/{pin}: the clock arrives inverted")
                if clock_pins[pin] == "gate":
                    output = cell.clock_gate[1]["clock_gate_out_pin"]
                    pending.append((instance.pins[output][0], parity))
                continue
            if cell.ff is not None or cell.latch is not None or cell.clock_gate is not None:
                errors.append(f"{name}/{pin}: a clock reaches a data pin of {cell_name}")
                continue
            through = None
            step = 0
            for output, function in cell.outputs.items():
                tree = liberty.parse_function(function)
                if tree == ("pin", pin):
                    through = output
                elif tree == ("not", ("pin", pin)):
                    through = output
                    step = 1
                elif tree[0] == "or" and len(tree[1]) == 2 and cell_name.startswith("sg13g2_mux2"):
                    if pin in ("A0", "A1"):
                        through = output
            if through is None:
                errors.append(f"{name}/{pin}: a clock reaches a logic input of {cell_name}")
                continue
            if step:
                inverters.append(sites[through])
            nets = instance.pins.get(through)
            if nets:
                pending.append((nets[0], parity ^ step))
    for site_index in inverters:
        node = model.nodes[model.sites[site_index].node]
        if node.kind != NOT:
            errors.append(f"{model.sites[site_index].name}: inverter output is not an inverter node")
        node.kind = BUF
    for net in parity_of:
        node = model.drivers[net]
        site = sites_by_node.get(node)
        if site is not None:
            site.forced = (0, 0)
    for site in model.sites:
        if model.nodes[site.node].clock and site.kind == "pin":
            cell_name, _, clock_pins = model.cells[site.cell]
            if clock_pins.get(site.pin) == "latch":
                continue
            site.forced = (0, 0)
    if errors:
        raise ModelError("clock network: " + "; ".join(errors[:20]) + (f" and {len(errors) - 20} more" if len(errors) > 20 else ""))
    model.clock_inverters = len(inverters)
    return parity_of


def truth_table(tree, pins):
    table = []
    for values in itertools.product((0, 1), repeat=len(pins)):
        table.append(liberty.evaluate(tree, dict(zip(pins, values))))
    return tuple(table)


class UnionFind:
    def __init__(self, count):
        self.parent = list(range(count))

    def find(self, item):
        while self.parent[item] != item:
            self.parent[item] = self.parent[self.parent[item]]
            item = self.parent[item]
        return item

    def join(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first != second:
            if second < first:
                first, second = second, first
            self.parent[second] = first


def collapse(model, netlist, libraries):
    """Fault i is stuck-at-(i % 2) at site i // 2. Returns the representative of each fault: equivalence only, on
    the pins of one combinational cell or clock gate, and between a net's driver and its only load."""
    count = 2 * len(model.sites)
    classes = UnionFind(count)
    by_name = {instance.name: instance for instance in netlist.instances}
    for name, (cell_name, sites, _) in model.cells.items():
        kind, cell = libraries[cell_name]
        if cell.ff is not None or cell.latch is not None:
            continue
        if cell.clock_gate is not None:
            roles = cell.clock_gate[1]
            tree = ("and", [("pin", roles["clock_gate_clock_pin"]),
                            ("or", [("pin", roles["clock_gate_enable_pin"]), ("pin", roles["clock_gate_test_pin"])])])
            functions = {roles["clock_gate_out_pin"]: tree}
        else:
            functions = {pin: liberty.parse_function(function) for pin, function in cell.outputs.items()}
        if len(functions) != 1:
            continue
        (output, tree), = functions.items()
        inputs = list(cell.inputs)
        if len(inputs) > 8:
            continue
        faulty = {}
        for pin in inputs:
            for value in (0, 1):
                stuck = ("const", value)

                def replace(node, pin=pin, stuck=stuck):
                    if node[0] == "pin":
                        return stuck if node[1] == pin else node
                    if node[0] == "const":
                        return node
                    if node[0] == "not":
                        return ("not", replace(node[1]))
                    return (node[0], [replace(item) for item in node[1]])
                faulty.setdefault(truth_table(replace(tree), inputs), []).append(2 * sites[pin] + value)
        for value in (0, 1):
            faulty.setdefault(tuple([value] * (2 ** len(inputs))), []).append(2 * sites[output] + value)
        for members in faulty.values():
            for member in members[1:]:
                classes.join(members[0], member)
    # a driver with one load
    site_of_node = {site.node: index for index, site in enumerate(model.sites)}
    for net, loads in model.sinks.items():
        node = model.drivers.get(net)
        driver = site_of_node.get(node)
        if driver is None or len(loads) != 1 or loads[0][0] != "pin":
            continue
        if any(port == net for port, _, _ in model.outputs):
            continue
        load = site_of_node[loads[0][3]]
        for value in (0, 1):
            classes.join(2 * driver + value, 2 * load + value)
    # an input port through its pad to one load
    for index, site in enumerate(model.sites):
        if site.kind != "port" or site.name not in model.sinks:
            continue
        loads = model.sinks[site.name]
        if len(loads) != 1 or loads[0][0] != "pad":
            continue
        pad = by_name[loads[0][1]]
        nets = [nets[0] for pin, nets in pad.pins.items() if pin != loads[0][2] and nets]
        if len(nets) != 1:
            continue
        core = model.sinks.get(nets[0], [])
        if len(core) == 1 and core[0][0] == "pin":
            load = site_of_node[core[0][3]]
            for value in (0, 1):
                classes.join(2 * index + value, 2 * load + value)
    # an output port fed by a pad from a net with one load
    for port, node, _ in model.outputs:
        index = site_of_node[node]
        pad_node = model.nodes[node].fanins[0]
        pad_input = model.nodes[pad_node].fanins[0] if model.nodes[pad_node].fanins else None
        driver = site_of_node.get(pad_input)
        if driver is None:
            continue
        nets = [net for net, candidate in model.drivers.items() if candidate == pad_input]
        if len(nets) == 1 and len(model.sinks.get(nets[0], [])) == 1:
            for value in (0, 1):
                classes.join(2 * index + value, 2 * driver + value)
    return [classes.find(fault) for fault in range(count)]
