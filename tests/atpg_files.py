"""Readers of the pattern generator's patterns.txt and faults.txt for the parallel and fault checks.

These readers keep to the format of the test chapter's interface between the generator and the checks and share no
code with the generator or with the STIL writer. Every line must be a record of the format: an unknown record, a
count that does not match, a string of the wrong length or with a character outside its set stops the reader with
an error, which the checks report as a failure.
"""

import re

FAULT_CLASSES = ("detected_chain", "detected_capture", "untestable_tied", "untestable_redundant", "memory_shadow",
                 "not_decided")
DETECTED = ("detected_chain", "detected_capture")


class FormatError(Exception):
    pass


class Cell:
    __slots__ = ("chain", "position", "in_inv", "out_inv", "instance")

    def __init__(self, chain, position, in_inv, out_inv, instance):
        self.chain = chain
        self.position = position
        self.in_inv = in_inv
        self.out_inv = out_inv
        self.instance = instance


class Patterns:
    def __init__(self):
        self.design = None
        self.netlist = None
        self.netlist_sha256 = None
        self.period_ns = None
        self.inputs = []
        self.outputs = []
        self.shift = None
        self.chains = []
        # chain -> list of Cell by position
        self.cells = {}
        # each pattern: dict with index, kind, load {chain: str}, pi, po, unload {chain: str}
        self.patterns = []


def _lines(path):
    with open(path) as text:
        for number, line in enumerate(text, 1):
            stripped = line.strip()
            if stripped and not stripped.startswith("#"):
                yield number, stripped.split()


def _check(condition, number, message):
    if not condition:
        raise FormatError(f"line {number}: {message}")


def _string(text, length, allowed, number, what):
    _check(len(text) == length, number, f"{what} has {len(text)} characters, not {length}")
    _check(set(text) <= set(allowed), number, f"{what} holds characters outside {allowed}")
    return text


def read_patterns(path):
    result = Patterns()
    state = "header"
    current = None
    expected_inputs = expected_outputs = expected_chains = expected_patterns = None
    for number, fields in _lines(path):
        keyword = fields[0]
        if keyword == "format":
            _check(fields[1:] == ["atpg-patterns", "1"], number, "not format atpg-patterns 1")
            state = "format"
        elif state == "header":
            raise FormatError(f"line {number}: the file does not begin with its format record")
        elif keyword == "design":
            _check(len(fields) == 2, number, "design record")
            result.design = fields[1]
        elif keyword == "netlist":
            _check(len(fields) == 4 and fields[2] == "sha256", number, "netlist record")
            result.netlist, result.netlist_sha256 = fields[1], fields[3]
        elif keyword == "period_ns":
            _check(len(fields) == 2, number, "period record")
            result.period_ns = float(fields[1])
        elif keyword == "inputs":
            expected_inputs = int(fields[1])
        elif keyword == "input":
            _check(len(fields) == 3 and int(fields[1]) == len(result.inputs), number, "input record out of order")
            result.inputs.append(fields[2])
        elif keyword == "outputs":
            expected_outputs = int(fields[1])
        elif keyword == "output":
            _check(len(fields) == 3 and int(fields[1]) == len(result.outputs), number, "output record out of order")
            result.outputs.append(fields[2])
        elif keyword == "shift":
            _check(len(fields) == 2, number, "shift record")
            result.shift = _string(fields[1], len(result.inputs), "01PS", number, "shift")
        elif keyword == "chains":
            expected_chains = int(fields[1])
        elif keyword == "chain":
            _check(len(fields) == 5 and int(fields[1]) == len(result.chains), number, "chain record out of order")
            result.chains.append((int(fields[2]), fields[3], fields[4]))
            result.cells[int(fields[1])] = [None] * int(fields[2])
        elif keyword == "cell":
            _check(len(fields) == 6, number, "cell record")
            chain, position = int(fields[1]), int(fields[2])
            _check(chain in result.cells and 0 <= position < len(result.cells[chain]), number, "cell out of range")
            _check(result.cells[chain][position] is None, number, "cell given twice")
            _check(fields[3] in ("0", "1") and fields[4] in ("0", "1"), number, "inversion not 0 or 1")
            result.cells[chain][position] = Cell(chain, position, int(fields[3]), int(fields[4]), fields[5])
        elif keyword == "patterns":
            expected_patterns = int(fields[1])
        elif keyword == "pattern":
            _check(current is None, number, "pattern before the end of the one before")
            _check(len(fields) == 3 and int(fields[1]) == len(result.patterns), number, "pattern out of order")
            _check(fields[2] in ("chain", "clock", "reset"), number, f"pattern kind {fields[2]}")
            current = {"index": int(fields[1]), "kind": fields[2], "load": {}, "unload": {}, "pi": None, "po": None}
        elif keyword in ("load", "unload"):
            _check(current is not None and len(fields) == 3, number, f"{keyword} outside a pattern")
            chain = int(fields[1])
            _check(chain < len(result.chains) and chain not in current[keyword], number, f"{keyword} of chain {chain}")
            allowed = "01" if keyword == "load" else "01X"
            current[keyword][chain] = _string(fields[2], result.chains[chain][0], allowed, number, keyword)
        elif keyword == "pi":
            _check(current is not None and len(fields) == 2, number, "pi outside a pattern")
            current["pi"] = _string(fields[1], len(result.inputs), "01P", number, "pi")
        elif keyword == "po":
            _check(current is not None and len(fields) == 2, number, "po outside a pattern")
            current["po"] = _string(fields[1], len(result.outputs), "01X", number, "po")
        elif keyword == "end":
            _check(current is not None, number, "end outside a pattern")
            _check(len(current["load"]) == len(result.chains) and len(current["unload"]) == len(result.chains),
                   number, "a pattern without a load and an unload of every chain")
            if current["kind"] == "chain":
                _check(current["pi"] is None and current["po"] is None, number, "a chain pattern with pi or po")
                _check(current["unload"] == current["load"], number, "a chain pattern whose unload is not its load")
            else:
                _check(current["pi"] is not None and current["po"] is not None, number, "a capture without pi or po")
            result.patterns.append(current)
            current = None
        else:
            raise FormatError(f"line {number}: unknown record {keyword}")
    if current is not None:
        raise FormatError("the last pattern has no end record")
    if (expected_inputs != len(result.inputs) or expected_outputs != len(result.outputs)
            or expected_chains != len(result.chains) or expected_patterns != len(result.patterns)):
        raise FormatError("a count record does not match the records that follow it")
    for chain, cells in result.cells.items():
        if any(cell is None for cell in cells):
            raise FormatError(f"chain {chain} has positions without a cell record")
    names = [cell.instance for cells in result.cells.values() for cell in cells]
    if len(set(names)) != len(names):
        raise FormatError("a cell stands in two places")
    return result


FAULT_LINE = re.compile(r"^fault (\d+) (\S+) ([01]) (\w+) (\d+|-) (\d+)$")


class Fault:
    __slots__ = ("id", "site", "stuck", "fault_class", "pattern", "representative")

    def __init__(self, fault_id, site, stuck, fault_class, pattern, representative):
        self.id = fault_id
        self.site = site
        self.stuck = stuck
        self.fault_class = fault_class
        self.pattern = pattern
        self.representative = representative


def read_faults(path):
    faults = []
    seen_format = False
    with open(path) as text:
        for number, line in enumerate(text, 1):
            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                continue
            if not seen_format:
                if stripped.split() != ["format", "atpg-faults", "1"]:
                    raise FormatError(f"line {number}: the file does not begin with format atpg-faults 1")
                seen_format = True
                continue
            match = FAULT_LINE.match(stripped)
            if match is None:
                raise FormatError(f"line {number}: not a fault record: {stripped}")
            fault_id, site, stuck, fault_class, pattern, representative = match.groups()
            if fault_class not in FAULT_CLASSES:
                raise FormatError(f"line {number}: fault class {fault_class}")
            if (fault_class in DETECTED) != (pattern != "-"):
                raise FormatError(f"line {number}: a detected fault names its pattern, another names none")
            faults.append(Fault(int(fault_id), site, int(stuck), fault_class,
                                None if pattern == "-" else int(pattern), int(representative)))
    if not seen_format:
        raise FormatError("no format record")
    ids = [fault.id for fault in faults]
    if len(set(ids)) != len(ids):
        raise FormatError("two faults of the same id")
    return faults
