"""Reader of the STIL view (IEEE 1450-1999) for the serial pattern check.

It reads the subset of STIL that the project's STIL view uses and expands the Pattern block into tester cycles. It
shares no code with the writer (tools/atpg_stil.py) or the pattern generator: it sees only the STIL text. Any
statement outside the subset, a name that is not defined, a parameter that a procedure does not consume exactly,
or a waveform that the serial testbench cannot apply stops it with an error.

The subset: STIL 1.0; Header (Title, Source, Ann); Signals (In, Out); SignalGroups of quoted names joined by '+';
one Timing block of WaveformTables with a Period and Waveforms of the events D, U, L, H and X, several waveform
characters with events separated by '/'; ScanStructures with ScanChain blocks (ScanLength, ScanIn, ScanOut,
ScanInversion, ScanMasterClock, ScanCells with '!'); PatternBurst with PatList; PatternExec with PatternBurst;
Procedures and MacroDefs made of W, V, Shift and Ann; one Pattern block of W, V, Macro, Call and Ann. Vector data are
literal waveform characters or '#', one character a signal, with no repeat counts. Comments are '//' lines.
"""

import re

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*)
  | (?P<annotation>\{\*.*?\*\})
  | (?P<string>"[^"]*")
  | (?P<expression>'[^']*')
  | (?P<punct>[{};=:!])
  | (?P<word>[^\s{};=:!"']+)
""", re.VERBOSE | re.DOTALL)

TIME = re.compile(r"^'(\d+(?:\.\d+)?)ns'$")


class StilError(Exception):
    pass


def tokenize(text):
    items = []
    position = 0
    line = 1
    length = len(text)
    while position < length:
        match = TOKEN.match(text, position)
        if match is None:
            raise StilError(f"line {line}: cannot read {text[position:position + 30]!r}")
        kind = match.lastgroup
        value = match.group(kind)
        if kind not in ("space", "comment"):
            items.append((kind, value, line))
        line += value.count("\n")
        position = match.end()
    return items


class Chain:
    def __init__(self, name):
        self.name = name
        self.length = None
        self.scan_in = None
        self.scan_out = None
        self.inversion = 0
        self.master_clock = None
        self.cells = []
        self.marks = []

    def in_inv(self):
        """Inversion from the scan input to each cell: the parity of the '!' marks up to and with the cell."""
        parity = 0
        result = []
        for mark in self.marks:
            parity ^= mark
            result.append(parity)
        return result


class Stil:
    """The file's definitions. A statement of a procedure, macro or the Pattern block is one of ('W', table),
    ('V', [(sigref, data)]), ('Shift', [statements]), ('Macro', name), ('Call', name, {sigref: data}) and
    ('Ann', text)."""

    def __init__(self):
        self.signals = {}
        self.signal_order = []
        self.groups = {}
        self.tables = {}
        self.chains = []
        self.procedures = {}
        self.macros = {}
        self.pattern_name = None
        self.pattern = []
        self.bursts = {}
        self.exec_burst = None
        # the Header's Source strings
        self.sources = []

    def members(self, sigref):
        if sigref in self.signals:
            return [sigref]
        if sigref in self.groups:
            return self.groups[sigref]
        raise StilError(f"no signal or group {sigref}")


class Parser:
    def __init__(self, text):
        self.items = tokenize(text)
        self.index = 0

    def peek(self):
        if self.index >= len(self.items):
            return (None, None, None)
        return self.items[self.index]

    def line(self):
        item = self.peek()
        return item[2] if item[2] is not None else "end"

    def take(self, kind=None, value=None):
        item = self.peek()
        if item[0] is None:
            raise StilError("unexpected end of the file")
        if (kind is not None and item[0] != kind) or (value is not None and item[1] != value):
            raise StilError(f"line {item[2]}: expected {value or kind}, found {item[1]!r}")
        self.index += 1
        return item[1]

    def name(self):
        return self.take("string")[1:-1]

    def end_statement(self):
        self.take("punct", ";")

    def word_is(self, value):
        item = self.peek()
        return item[0] == "word" and item[1] == value

    def punct_is(self, value):
        item = self.peek()
        return item[0] == "punct" and item[1] == value

    def parse(self):
        stil = Stil()
        self.take("word", "STIL")
        version = self.take("word")
        if version != "1.0":
            raise StilError(f"STIL version {version}, the reader knows 1.0")
        self.end_statement()
        handlers = {
            "Header": self.header,
            "Signals": self.signals,
            "SignalGroups": self.signal_groups,
            "Timing": self.timing,
            "ScanStructures": self.scan_structures,
            "PatternBurst": self.pattern_burst,
            "PatternExec": self.pattern_exec,
            "Procedures": self.procedures,
            "MacroDefs": self.macro_defs,
            "Pattern": self.pattern_block,
        }
        seen = set()
        while self.peek()[0] is not None:
            keyword = self.take("word")
            if keyword not in handlers:
                raise StilError(f"line {self.line()}: block {keyword} is outside the subset")
            if keyword in seen and keyword != "PatternBurst":
                raise StilError(f"block {keyword} given twice")
            seen.add(keyword)
            handlers[keyword](stil)
        for needed in ("Signals", "SignalGroups", "Timing", "ScanStructures", "Procedures", "MacroDefs", "Pattern",
                       "PatternExec"):
            if needed not in seen:
                raise StilError(f"no {needed} block")
        if stil.exec_burst not in stil.bursts or stil.bursts[stil.exec_burst] != [stil.pattern_name]:
            raise StilError("PatternExec does not run the Pattern block through its PatternBurst")
        return stil

    def header(self, stil):
        self.take("punct", "{")
        while not self.punct_is("}"):
            keyword = self.take("word")
            if keyword in ("Title", "Source", "Date"):
                text = self.name()
                if keyword == "Source":
                    stil.sources.append(text)
                self.end_statement()
            elif keyword == "Ann":
                self.take("annotation")
            else:
                raise StilError(f"line {self.line()}: Header statement {keyword} is outside the subset")
        self.take("punct", "}")

    def signals(self, stil):
        self.take("punct", "{")
        while not self.punct_is("}"):
            name = self.name()
            direction = self.take("word")
            if direction not in ("In", "Out"):
                raise StilError(f"signal {name}: direction {direction} is outside the subset")
            if name in stil.signals:
                raise StilError(f"signal {name} given twice")
            stil.signals[name] = direction
            stil.signal_order.append(name)
            self.end_statement()
        self.take("punct", "}")

    def signal_groups(self, stil):
        self.take("punct", "{")
        while not self.punct_is("}"):
            name = self.name()
            self.take("punct", "=")
            expression = self.take("expression")[1:-1]
            members = []
            for part in expression.split("+"):
                part = part.strip()
                if not (part.startswith('"') and part.endswith('"')):
                    raise StilError(f"group {name}: member {part} is not a quoted signal name")
                member = part[1:-1]
                if member not in stil.signals:
                    raise StilError(f"group {name}: no signal {member}")
                members.append(member)
            if len(set(members)) != len(members):
                raise StilError(f"group {name} names a signal twice")
            if name in stil.signals or name in stil.groups:
                raise StilError(f"group {name} given twice or named as a signal")
            stil.groups[name] = members
            self.end_statement()
        self.take("punct", "}")

    def timing(self, stil):
        self.take("punct", "{")
        while not self.punct_is("}"):
            self.take("word", "WaveformTable")
            table_name = self.name()
            self.take("punct", "{")
            period = None
            waveforms = {}
            while not self.punct_is("}"):
                keyword = self.take("word")
                if keyword == "Period":
                    match = TIME.match(self.take("expression"))
                    if match is None:
                        raise StilError(f"table {table_name}: period is not in ns")
                    period = float(match.group(1))
                    self.end_statement()
                elif keyword == "Waveforms":
                    self.waveforms(stil, table_name, waveforms)
                else:
                    raise StilError(f"table {table_name}: statement {keyword} is outside the subset")
            self.take("punct", "}")
            if period is None:
                raise StilError(f"table {table_name} has no Period")
            stil.tables[table_name] = (period, waveforms)
        self.take("punct", "}")

    def waveforms(self, stil, table_name, waveforms):
        self.take("punct", "{")
        while not self.punct_is("}"):
            sigref = self.name()
            members = stil.members(sigref)
            self.take("punct", "{")
            while not self.punct_is("}"):
                characters = self.take("word")
                self.take("punct", "{")
                events = []
                while not self.punct_is("}"):
                    match = TIME.match(self.take("expression"))
                    if match is None:
                        raise StilError(f"table {table_name}, {sigref}: event time is not in ns")
                    codes = self.take("word").split("/")
                    self.end_statement()
                    if len(codes) == 1:
                        codes = codes * len(characters)
                    if len(codes) != len(characters):
                        raise StilError(f"table {table_name}, {sigref}: {len(codes)} events for {len(characters)} "
                                        "waveform characters")
                    events.append((float(match.group(1)), codes))
                self.take("punct", "}")
                for index, character in enumerate(characters):
                    waveform = [(time, codes[index]) for time, codes in events]
                    for member in members:
                        key = (member, character)
                        if key in waveforms:
                            raise StilError(f"table {table_name}: waveform {character} of {member} given twice")
                        waveforms[key] = waveform
            self.take("punct", "}")
        self.take("punct", "}")

    def scan_structures(self, stil):
        self.take("punct", "{")
        while not self.punct_is("}"):
            self.take("word", "ScanChain")
            chain = Chain(self.name())
            self.take("punct", "{")
            while not self.punct_is("}"):
                keyword = self.take("word")
                if keyword == "ScanLength":
                    chain.length = int(self.take("word"))
                    self.end_statement()
                elif keyword == "ScanIn":
                    chain.scan_in = self.name()
                    self.end_statement()
                elif keyword == "ScanOut":
                    chain.scan_out = self.name()
                    self.end_statement()
                elif keyword == "ScanInversion":
                    value = self.take("word")
                    if value not in ("0", "1"):
                        raise StilError(f"chain {chain.name}: ScanInversion {value}")
                    chain.inversion = int(value)
                    self.end_statement()
                elif keyword == "ScanMasterClock":
                    chain.master_clock = self.name()
                    self.end_statement()
                elif keyword == "ScanCells":
                    mark = 0
                    while not self.punct_is(";"):
                        if self.punct_is("!"):
                            self.index += 1
                            mark = 1
                            continue
                        chain.cells.append(self.name())
                        chain.marks.append(mark)
                        mark = 0
                    self.end_statement()
                else:
                    raise StilError(f"chain {chain.name}: statement {keyword} is outside the subset")
            self.take("punct", "}")
            if chain.length is None or chain.length != len(chain.cells):
                raise StilError(f"chain {chain.name}: ScanLength {chain.length} and {len(chain.cells)} ScanCells")
            for port, direction in ((chain.scan_in, "In"), (chain.scan_out, "Out")):
                if stil.signals.get(port) != direction:
                    raise StilError(f"chain {chain.name}: {port} is not a signal of direction {direction}")
            stil.chains.append(chain)
        self.take("punct", "}")
        cells = [cell for chain in stil.chains for cell in chain.cells]
        if len(set(cells)) != len(cells):
            raise StilError("a scan cell stands in two chains or twice in one")

    def pattern_burst(self, stil):
        name = self.name()
        self.take("punct", "{")
        self.take("word", "PatList")
        self.take("punct", "{")
        patterns = []
        while not self.punct_is("}"):
            patterns.append(self.name())
            self.end_statement()
        self.take("punct", "}")
        self.take("punct", "}")
        stil.bursts[name] = patterns

    def pattern_exec(self, stil):
        self.take("punct", "{")
        self.take("word", "PatternBurst")
        stil.exec_burst = self.name()
        self.end_statement()
        self.take("punct", "}")

    def vector(self, stil):
        self.take("punct", "{")
        assignments = []
        while not self.punct_is("}"):
            sigref = self.name()
            stil.members(sigref)
            self.take("punct", "=")
            data = self.take("word")
            self.end_statement()
            assignments.append((sigref, data))
        self.take("punct", "}")
        return assignments

    def statements(self, stil, allowed):
        self.take("punct", "{")
        result = []
        while not self.punct_is("}"):
            keyword = self.take("word")
            if keyword not in allowed:
                raise StilError(f"line {self.line()}: statement {keyword} is outside the subset here")
            if keyword == "W":
                table = self.name()
                if table not in stil.tables:
                    raise StilError(f"no WaveformTable {table}")
                self.end_statement()
                result.append(("W", table))
            elif keyword == "V":
                result.append(("V", self.vector(stil)))
            elif keyword == "Shift":
                result.append(("Shift", self.statements(stil, ("V",))))
            elif keyword == "Ann":
                result.append(("Ann", self.take("annotation")[2:-2].strip()))
            elif keyword == "Macro":
                name = self.name()
                self.end_statement()
                result.append(("Macro", name))
            elif keyword == "Call":
                name = self.name()
                self.take("punct", "{")
                parameters = {}
                while not self.punct_is("}"):
                    sigref = self.name()
                    stil.members(sigref)
                    self.take("punct", "=")
                    data = self.take("word")
                    self.end_statement()
                    if sigref in parameters:
                        raise StilError(f"Call {name}: parameter {sigref} given twice")
                    parameters[sigref] = data
                self.take("punct", "}")
                result.append(("Call", name, parameters))
        self.take("punct", "}")
        return result

    def procedures(self, stil):
        self.take("punct", "{")
        while not self.punct_is("}"):
            name = self.name()
            stil.procedures[name] = self.statements(stil, ("W", "V", "Shift", "Ann"))
        self.take("punct", "}")

    def macro_defs(self, stil):
        self.take("punct", "{")
        while not self.punct_is("}"):
            name = self.name()
            stil.macros[name] = self.statements(stil, ("W", "V", "Ann"))
        self.take("punct", "}")

    def pattern_block(self, stil):
        stil.pattern_name = self.name()
        stil.pattern = self.statements(stil, ("W", "V", "Macro", "Call", "Ann"))


def read_stil(path):
    with open(path) as text:
        return Parser(text.read()).parse()


class Cycle:
    __slots__ = ("table", "characters", "call", "shift")

    def __init__(self, table, characters, call, shift):
        self.table = table
        # signal -> waveform character in this cycle
        self.characters = characters
        # index of the top-level Pattern statement that made the cycle, and the shift cycle within a Shift block
        self.call = call
        self.shift = shift


class Expander:
    """Runs the Pattern block's statements into cycles; each V statement is one cycle, which keeps every signal's
    waveform character from the cycle before unless the V statement sets it."""

    def __init__(self, stil):
        self.stil = stil
        self.table = None
        self.characters = {}

    def assign(self, assignments, parameters, positions):
        for sigref, data in assignments:
            members = self.stil.members(sigref)
            if len(data) != len(members):
                raise StilError(f"{sigref}: {len(data)} characters for {len(members)} signals")
            for member, character in zip(members, data):
                if character == "#":
                    if sigref not in parameters:
                        raise StilError(f"'#' for {sigref}, which the Call does not pass")
                    value = parameters[sigref]
                    position = positions.get(sigref, 0)
                    if position >= len(value):
                        raise StilError(f"the Call's data for {sigref} ran out")
                    character = value[position]
                    positions[sigref] = position + 1
                    if character == "#":
                        raise StilError(f"the Call's data for {sigref} holds '#'")
                self.characters[member] = character

    def cycle(self, call, shift):
        if self.table is None:
            raise StilError("a vector before any W statement")
        return Cycle(self.table, dict(self.characters), call, shift)

    def run(self, statements, parameters, call, cycles, selected=None):
        positions = {}
        for statement in statements:
            kind = statement[0]
            if kind == "W":
                self.table = statement[1]
            elif kind == "Ann":
                continue
            elif kind == "V":
                self.assign(statement[1], parameters, positions)
                cycles.append(self.cycle(call, None))
            elif kind == "Shift":
                consumed = set()
                for inner in statement[1]:
                    for sigref, data in inner[1]:
                        if "#" in data:
                            consumed.add(sigref)
                if not consumed:
                    raise StilError("a Shift block that consumes no data")
                counts = {len(parameters.get(sigref, "")) - positions.get(sigref, 0) for sigref in consumed}
                if len(counts) != 1:
                    raise StilError(f"the Shift block's parameters have unequal lengths {sorted(counts)}")
                shift = 0
                while any(positions.get(sigref, 0) < len(parameters.get(sigref, "")) for sigref in consumed):
                    for inner in statement[1]:
                        self.assign(inner[1], parameters, positions)
                        cycles.append(self.cycle(call, shift))
                    shift += 1
            else:
                raise StilError(f"statement {kind} inside a procedure")
        for sigref, data in parameters.items():
            if positions.get(sigref, 0) != len(data):
                raise StilError(f"the procedure consumed {positions.get(sigref, 0)} of {len(data)} characters of "
                                f"{sigref}")

    def call(self, statement, call, cycles):
        kind = statement[0]
        if kind == "Macro":
            if statement[1] not in self.stil.macros:
                raise StilError(f"no macro {statement[1]}")
            self.run(self.stil.macros[statement[1]], {}, call, cycles)
        elif kind == "Call":
            if statement[1] not in self.stil.procedures:
                raise StilError(f"no procedure {statement[1]}")
            table = self.table
            self.run(self.stil.procedures[statement[1]], statement[2], call, cycles)
            self.table = table
        elif kind == "W":
            self.table = statement[1]
        elif kind == "V":
            self.assign(statement[1], {}, {})
            cycles.append(self.cycle(call, None))
