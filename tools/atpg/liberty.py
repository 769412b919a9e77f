"""Liberty reader for the pattern generator: pin directions, functions and the sequential groups of the cells
that a netlist uses, read in place from the kit's files."""

import re

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def _tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return TOKEN.findall(text)


def _unquote(token):
    if token.startswith('"'):
        return token[1:-1]
    return token


def parse(text):
    tokens = _tokens(text)
    position = 0
    root = Group("root", [])
    stack = [root]
    count = len(tokens)
    while position < count:
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        if position + 1 >= count:
            raise ValueError(f"Liberty: statement cut off at token {position} ({token})")
        following = tokens[position + 1]
        if following == ":":
            # a simple attribute has one value; some of the kit's files leave out the semicolon
            if position + 2 >= count or tokens[position + 2] in "{}();:,":
                raise ValueError(f"Liberty: attribute {token} has no value")
            stack[-1].attributes[token] = _unquote(tokens[position + 2])
            position += 3
            if position < count and tokens[position] == ";":
                position += 1
            continue
        if following == "(":
            arguments = []
            position += 2
            while tokens[position] != ")":
                if tokens[position] != ",":
                    arguments.append(_unquote(tokens[position]))
                position += 1
            position += 1
            if position < count and tokens[position] == "{":
                group = Group(token, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                position += 1
            else:
                stack[-1].attributes.setdefault(token, arguments)
                if position < count and tokens[position] == ";":
                    position += 1
            continue
        raise ValueError(f"Liberty: unexpected token {following} after {token}")
    if len(stack) != 1:
        raise ValueError("Liberty: unbalanced braces")
    return root


class Cell:
    """What the generator needs of one cell: its pins by direction with functions, and its sequential group."""

    def __init__(self, group, types):
        self.name = group.args[0]
        self.inputs = []
        self.outputs = {}
        self.clock_pins = set()
        self.ff = None
        self.latch = None
        self.clock_gate = None
        self.statetable = bool(group.find("statetable"))
        self.widths = {}
        for pin in group.find("pin"):
            self._pin(pin)
        for bus in group.find("bus"):
            width = types.get(bus.attributes.get("bus_type"))
            if width is None:
                raise ValueError(f"Liberty: cell {self.name} bus {bus.args[0]} has no known bus_type")
            direction = bus.attributes.get("direction")
            name = bus.args[0]
            self.widths[name] = width
            for bit in range(width[1], width[0] + 1) if width[0] >= width[1] else range(width[0], width[1] + 1):
                if direction == "input":
                    self.inputs.append(f"{name}[{bit}]")
                elif direction == "output":
                    self.outputs[f"{name}[{bit}]"] = None
        for kind in ("ff", "latch"):
            found = group.find(kind)
            if found:
                if len(found) > 1:
                    raise ValueError(f"Liberty: cell {self.name} has {len(found)} {kind} groups")
                setattr(self, kind, (found[0].args, dict(found[0].attributes)))
        kind = group.attributes.get("clock_gating_integrated_cell")
        if kind is not None:
            roles = {}
            for pin in group.find("pin"):
                for role in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin",
                             "clock_gate_out_pin"):
                    if pin.attributes.get(role) == "true":
                        roles[role] = pin.args[0]
            self.clock_gate = (kind, roles)

    def _pin(self, pin):
        direction = pin.attributes.get("direction")
        for name in pin.args:
            if direction == "input":
                self.inputs.append(name)
                if pin.attributes.get("clock") == "true":
                    self.clock_pins.add(name)
            elif direction == "output":
                self.outputs[name] = pin.attributes.get("function")
            elif direction == "inout":
                raise ValueError(f"Liberty: cell {self.name} pin {name} is inout")
        for sub in pin.find("pin"):
            self._pin(sub)


def read_cells(path, wanted):
    with open(path) as handle:
        root = parse(handle.read())
    libraries = root.find("library")
    if len(libraries) != 1:
        raise ValueError(f"Liberty: {path} holds {len(libraries)} libraries")
    library = libraries[0]
    types = {}
    for group in library.find("type"):
        attributes = group.attributes
        types[group.args[0]] = (int(attributes["bit_from"]), int(attributes["bit_to"]))
    cells = {}
    for group in library.find("cell"):
        if group.args[0] in wanted:
            cells[group.args[0]] = Cell(group, types)
    return cells


# Boolean functions of Liberty: ! and ' for not, * & and juxtaposition for and, + | for or, ^ for xor, 0 and 1.
FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_\[\]]*)|([01])|(.))")


def parse_function(text):
    """Expression tree: ('pin', name), ('const', v), ('not', x), ('and', [..]), ('or', [..]), ('xor', [..])."""
    tokens = []
    for match in FUNCTION_TOKEN.finditer(text):
        name, constant, other = match.groups()
        if name:
            tokens.append(("name", name))
        elif constant:
            tokens.append(("const", int(constant)))
        elif other and other.strip():
            tokens.append(("op", other))
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        token = peek()
        position[0] += 1
        return token

    def primary():
        token = take()
        if token is None:
            raise ValueError(f"function {text!r} ends early")
        if token == ("op", "!"):
            node = ("not", primary())
        elif token == ("op", "("):
            node = expression()
            if take() != ("op", ")"):
                raise ValueError(f"function {text!r}: no closing parenthesis")
        elif token[0] == "name":
            node = ("pin", token[1])
        elif token[0] == "const":
            node = ("const", token[1])
        else:
            raise ValueError(f"function {text!r}: unexpected {token}")
        while peek() == ("op", "'"):
            take()
            node = ("not", node)
        return node

    def term():
        factors = [factor_xor()]
        while True:
            token = peek()
            if token in (("op", "*"), ("op", "&")):
                take()
                factors.append(factor_xor())
            elif token is not None and (token[0] in ("name", "const") or token in (("op", "("), ("op", "!"))):
                factors.append(factor_xor())
            else:
                break
        return factors[0] if len(factors) == 1 else ("and", factors)

    def factor_xor():
        items = [primary()]
        while peek() == ("op", "^"):
            take()
            items.append(primary())
        return items[0] if len(items) == 1 else ("xor", items)

    def expression():
        terms = [term()]
        while peek() in (("op", "+"), ("op", "|")):
            take()
            terms.append(term())
        return terms[0] if len(terms) == 1 else ("or", terms)

    tree = expression()
    if peek() is not None:
        raise ValueError(f"function {text!r}: unparsed rest at {peek()}")
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    items = [evaluate(item, values) for item in tree[1]]
    if kind == "and":
        return int(all(items))
    if kind == "or":
        return int(any(items))
    if kind == "xor":
        result = 0
        for item in items:
            result ^= item
        return result
    raise ValueError(f"unknown node {kind}")


def pins_of(tree, found=None):
    found = set() if found is None else found
    if tree[0] == "pin":
        found.add(tree[1])
    elif tree[0] in ("not",):
        pins_of(tree[1], found)
    elif tree[0] in ("and", "or", "xor"):
        for item in tree[1]:
            pins_of(item, found)
    return found
