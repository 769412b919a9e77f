"""STIL view (IEEE 1450-1999) of the stuck-at patterns.

Reads the pattern generator's patterns.txt (the format of the test chapter's interface between the generator and the
STIL writer) and writes the STIL file of the tester protocol (test chapter, section "Tester protocol"): the signals,
their groups, one waveform table of 40 ns, the four scan chains, the procedures load_unload, capture_clock and
capture_reset, the macro test_setup and one Call of each procedure per pattern. It also writes a short excerpt of the
file for the documents.

The writer takes every value from patterns.txt and checks the file as it reads it: an unknown record, a count or a
length that does not match, or a pattern that does not keep to the protocol stops it with an error and no output.
"""

import argparse
import hashlib
import sys
from pathlib import Path

CLOCK = "clk"
RESET = "rst_n"
SCAN_ENABLE = "scan_en"
TEST_MODE = "test_mode"
PERIOD_NS = 40
INPUT_NS = 0
STROBE_NS = 24
CLOCK_FALL_NS = 12
CLOCK_RISE_NS = 32
WAVEFORM_TABLE = "tester_cycle"
PATTERN_BLOCK = "atpg_patterns"
BURST = "atpg_burst"
INPUTS_WITHOUT_CLOCK = "inputs_without_clk"
EXCERPT_CHARACTERS = 200
EXCERPT_CELLS = 6


class PatternFileError(Exception):
    pass


def file_sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


class Chain:
    def __init__(self, index, length, scan_in, scan_out):
        self.index = index
        self.length = length
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.cells = [None] * length
        self.in_inv = [None] * length
        self.out_inv = [None] * length


class Pattern:
    def __init__(self, index, kind):
        self.index = index
        self.kind = kind
        self.load = {}
        self.unload = {}
        self.pi = None
        self.po = None


class PatternFile:
    pass


def _fields(line, count, number):
    fields = line.split()
    if len(fields) != count:
        raise PatternFileError(f"line {number}: expected {count} fields: {line}")
    return fields


def _integer(text, number):
    if not text.isdigit():
        raise PatternFileError(f"line {number}: not a count or index: {text}")
    return int(text)


def _values(text, length, allowed, number, what):
    if len(text) != length:
        raise PatternFileError(f"line {number}: {what} has {len(text)} characters, not {length}")
    wrong = set(text) - set(allowed)
    if wrong:
        raise PatternFileError(f"line {number}: {what} holds {''.join(sorted(wrong))}, not only {allowed}")
    return text


def read_patterns(path):
    lines = []
    with open(path) as text:
        for number, line in enumerate(text, 1):
            stripped = line.strip()
            if stripped == "" or stripped.startswith("#"):
                continue
            lines.append((number, stripped))
    position = [0]

    def record(keyword, count):
        if position[0] >= len(lines):
            raise PatternFileError(f"end of file where '{keyword}' was expected")
        number, line = lines[position[0]]
        position[0] += 1
        fields = line.split()
        if fields[0] != keyword:
            raise PatternFileError(f"line {number}: expected '{keyword}', found: {line}")
        return _fields(line, count, number), number

    result = PatternFile()
    fields, number = record("format", 3)
    if fields[1:] != ["atpg-patterns", "1"]:
        raise PatternFileError(f"line {number}: format {' '.join(fields[1:])} is not atpg-patterns 1")
    fields, _ = record("design", 2)
    result.design = fields[1]
    fields, number = record("netlist", 4)
    if fields[2] != "sha256":
        raise PatternFileError(f"line {number}: netlist record without its sha256")
    result.netlist, result.netlist_sha256 = fields[1], fields[3]
    fields, number = record("period_ns", 2)
    if _integer(fields[1], number) != PERIOD_NS:
        raise PatternFileError(f"line {number}: period {fields[1]} ns, the tester protocol's is {PERIOD_NS} ns")
    fields, number = record("inputs", 2)
    result.inputs = []
    for index in range(_integer(fields[1], number)):
        fields, number = record("input", 3)
        if _integer(fields[1], number) != index:
            raise PatternFileError(f"line {number}: input {fields[1]} where {index} was expected")
        result.inputs.append(fields[2])
    fields, number = record("outputs", 2)
    result.outputs = []
    for index in range(_integer(fields[1], number)):
        fields, number = record("output", 3)
        if _integer(fields[1], number) != index:
            raise PatternFileError(f"line {number}: output {fields[1]} where {index} was expected")
        result.outputs.append(fields[2])
    names = result.inputs + result.outputs
    if len(set(names)) != len(names):
        raise PatternFileError("a port is listed twice")
    fields, number = record("shift", 2)
    result.shift = _values(fields[1], len(result.inputs), "01PS", number, "shift")
    fields, number = record("chains", 2)
    chain_count = _integer(fields[1], number)
    result.chains = []
    seen = set()
    cells_read = 0
    # chain and cell records in any order, each cell after its chain, up to the patterns record
    while True:
        try:
            number, line = lines[position[0]]
        except IndexError:
            raise PatternFileError("end of file where 'patterns' was expected") from None
        fields = line.split()
        if fields[0] == "patterns":
            break
        position[0] += 1
        if fields[0] == "chain":
            fields = _fields(line, 5, number)
            if _integer(fields[1], number) != len(result.chains):
                raise PatternFileError(f"line {number}: chain {fields[1]} where {len(result.chains)} was expected")
            length = _integer(fields[2], number)
            if length < 1:
                raise PatternFileError(f"line {number}: chain of no flops")
            if fields[3] not in result.inputs or fields[4] not in result.outputs:
                raise PatternFileError(f"line {number}: scan ports {fields[3]} and {fields[4]} are not listed ports")
            result.chains.append(Chain(len(result.chains), length, fields[3], fields[4]))
        elif fields[0] == "cell":
            fields = _fields(line, 6, number)
            chain_index = _integer(fields[1], number)
            cell_position = _integer(fields[2], number)
            if chain_index >= len(result.chains) or cell_position >= result.chains[chain_index].length:
                raise PatternFileError(f"line {number}: no chain {chain_index} position {cell_position}")
            chain = result.chains[chain_index]
            if chain.cells[cell_position] is not None:
                raise PatternFileError(f"line {number}: chain {chain_index} position {cell_position} given twice")
            if fields[3] not in ("0", "1") or fields[4] not in ("0", "1"):
                raise PatternFileError(f"line {number}: inversions must be 0 or 1")
            if fields[5] in seen:
                raise PatternFileError(f"line {number}: cell {fields[5]} stands in two places")
            seen.add(fields[5])
            chain.cells[cell_position] = fields[5]
            chain.in_inv[cell_position] = int(fields[3])
            chain.out_inv[cell_position] = int(fields[4])
            cells_read += 1
        else:
            raise PatternFileError(f"line {number}: expected 'chain', 'cell' or 'patterns', found: {line}")
    if len(result.chains) != chain_count:
        raise PatternFileError(f"{len(result.chains)} chain records, the chains record gives {chain_count}")
    for chain in result.chains:
        if None in chain.cells:
            raise PatternFileError(f"chain {chain.index} has positions without a cell record")
    fields, number = record("patterns", 2)
    result.patterns = []
    for index in range(_integer(fields[1], number)):
        fields, number = record("pattern", 3)
        if _integer(fields[1], number) != index:
            raise PatternFileError(f"line {number}: pattern {fields[1]} where {index} was expected")
        if fields[2] not in ("chain", "clock", "reset"):
            raise PatternFileError(f"line {number}: pattern kind {fields[2]}")
        pattern = Pattern(index, fields[2])
        for chain in result.chains:
            fields, number = record("load", 3)
            if _integer(fields[1], number) != chain.index:
                raise PatternFileError(f"line {number}: load of chain {fields[1]} where {chain.index} was expected")
            pattern.load[chain.index] = _values(fields[2], chain.length, "01", number, "load")
        if pattern.kind != "chain":
            fields, number = record("pi", 2)
            pattern.pi = _values(fields[1], len(result.inputs), "01P", number, "pi")
            fields, number = record("po", 2)
            pattern.po = _values(fields[1], len(result.outputs), "01X", number, "po")
        for chain in result.chains:
            fields, number = record("unload", 3)
            if _integer(fields[1], number) != chain.index:
                raise PatternFileError(f"line {number}: unload of chain {fields[1]} where {chain.index} was expected")
            pattern.unload[chain.index] = _values(fields[2], chain.length, "01X", number, "unload")
        if pattern.kind == "chain" and pattern.unload != pattern.load:
            raise PatternFileError(f"pattern {index}: a chain pattern's unload must equal its load")
        fields, number = record("end", 1)
        result.patterns.append(pattern)
    if position[0] < len(lines):
        number, line = lines[position[0]]
        raise PatternFileError(f"line {number}: text after the last pattern: {line}")
    check_protocol(result)
    return result


def check_protocol(patterns):
    """The ports and values that the tester protocol names."""
    inputs = patterns.inputs
    for name in (CLOCK, RESET, SCAN_ENABLE, TEST_MODE):
        if name not in inputs:
            raise PatternFileError(f"no input {name}")
    shift = dict(zip(inputs, patterns.shift))
    clocks = [name for name, value in shift.items() if value == "P"]
    if clocks != [CLOCK]:
        raise PatternFileError(f"shift pulses {clocks}, the protocol pulses {CLOCK} alone")
    scan_ports = sorted(name for name, value in shift.items() if value == "S")
    if scan_ports != sorted(chain.scan_in for chain in patterns.chains):
        raise PatternFileError("the shift record's scan data ports are not the chains' scan inputs")
    if len(set(chain.scan_out for chain in patterns.chains)) != len(patterns.chains):
        raise PatternFileError("two chains share a scan output")
    for name, value in ((SCAN_ENABLE, "1"), (TEST_MODE, "1"), (RESET, "1")):
        if shift[name] != value:
            raise PatternFileError(f"shift holds {name} at {shift[name]}, the protocol at {value}")
    for pattern in patterns.patterns:
        if pattern.kind == "chain":
            continue
        pi = dict(zip(inputs, pattern.pi))
        if pi[SCAN_ENABLE] != "0" or pi[TEST_MODE] != "1":
            raise PatternFileError(f"pattern {pattern.index}: capture with scan_en {pi[SCAN_ENABLE]} and "
                                   f"test_mode {pi[TEST_MODE]}")
        pulsed = [name for name, value in pi.items() if value == "P"]
        if pattern.kind == "clock":
            if pulsed != [CLOCK]:
                raise PatternFileError(f"pattern {pattern.index}: a clock capture pulses {CLOCK} alone, not {pulsed}")
            if pi[RESET] != "1":
                raise PatternFileError(f"pattern {pattern.index}: a clock capture holds {RESET} at 1")
        else:
            if pulsed or pi[CLOCK] != "0" or pi[RESET] != "0":
                raise PatternFileError(f"pattern {pattern.index}: a reset capture has {CLOCK} 0 and {RESET} 0")
            if set(pattern.po) != {"X"}:
                raise PatternFileError(f"pattern {pattern.index}: a reset capture strobes no output")


def quoted(name):
    return '"' + name + '"'


def group(names):
    return "'" + " + ".join(quoted(name) for name in names) + "'"


def strobe(value):
    return {"0": "L", "1": "H", "X": "X"}[value]


def scan_data(patterns, call):
    """Parameters of the load_unload Call number call (0 to P): it loads pattern call, or zeros after the last
    pattern, and unloads pattern call - 1 (nothing is compared in the first)."""
    longest = max(chain.length for chain in patterns.chains)
    count = len(patterns.patterns)
    scan_in = {}
    scan_out = {}
    for chain in patterns.chains:
        length = chain.length
        bits = []
        for shift in range(longest):
            position = longest - 1 - shift
            if position >= length or call == count:
                bits.append("0")
            else:
                state = int(patterns.patterns[call].load[chain.index][position])
                bits.append(str(state ^ chain.in_inv[position]))
        scan_in[chain.index] = "".join(bits)
        expected = []
        for shift in range(longest):
            if call == 0 or shift >= length:
                expected.append("X")
                continue
            position = length - 1 - shift
            value = patterns.patterns[call - 1].unload[chain.index][position]
            if value == "X":
                expected.append("X")
            else:
                expected.append(strobe(str(int(value) ^ chain.out_inv[position])))
        scan_out[chain.index] = "".join(expected)
    return scan_in, scan_out


class StilWriter:
    def __init__(self, patterns, sources):
        self.patterns = patterns
        self.sources = sources
        self.inputs = patterns.inputs
        self.outputs = patterns.outputs
        self.without_clock = [name for name in self.inputs if name != CLOCK]

    def vector(self, names, values):
        return "".join(values[name] for name in names)

    def shift_values(self):
        values = {}
        for name, value in zip(self.inputs, self.patterns.shift):
            values[name] = "0" if value in ("P", "S") else value
        return values

    def head(self):
        lines = ["STIL 1.0;", ""]
        lines.append("// STIL view of the stuck-at patterns of " + self.patterns.design + ", written by tools/atpg_stil.py")
        lines.append("// from the pattern generator's files:")
        for label, path, digest in self.sources:
            lines.append(f"//   {label} {path} sha256 {digest}")
        lines.append(f"//   netlist named in the patterns {self.patterns.netlist} sha256 {self.patterns.netlist_sha256}")
        lines.append("// The tester protocol is that of the test chapter, section \"Tester protocol\".")
        lines.append("")
        lines.append("Header {")
        lines.append(f"  Title \"{self.patterns.design} stuck-at patterns\";")
        for label, path, digest in self.sources:
            lines.append(f"  Source \"{label} {Path(path).name} sha256 {digest}\";")
        lines.append(f"  Source \"netlist {Path(self.patterns.netlist).name} sha256 {self.patterns.netlist_sha256}\";")
        lines.append("}")
        lines.append("")
        return lines

    def signals(self):
        lines = ["Signals {"]
        lines.extend(f"  {quoted(name)} In;" for name in self.inputs)
        lines.extend(f"  {quoted(name)} Out;" for name in self.outputs)
        lines.append("}")
        lines.append("")
        lines.append("SignalGroups {")
        lines.append(f"  \"inputs\" = {group(self.inputs)};")
        lines.append(f"  \"outputs\" = {group(self.outputs)};")
        lines.append(f"  \"scan_in\" = {group([chain.scan_in for chain in self.patterns.chains])};")
        lines.append(f"  \"scan_out\" = {group([chain.scan_out for chain in self.patterns.chains])};")
        lines.append(f"  {quoted(INPUTS_WITHOUT_CLOCK)} = {group(self.without_clock)};")
        lines.append("}")
        lines.append("")
        return lines

    def timing(self):
        return [
            "Timing {",
            f"  WaveformTable {quoted(WAVEFORM_TABLE)} {{",
            f"    Period '{PERIOD_NS}ns';",
            "    Waveforms {",
            f"      {quoted(INPUTS_WITHOUT_CLOCK)} {{ 01 {{ '{INPUT_NS}ns' D/U; }} }}",
            f"      {quoted(CLOCK)} {{ 0 {{ '{CLOCK_FALL_NS}ns' D; }} P {{ '{CLOCK_FALL_NS}ns' D; '{CLOCK_RISE_NS}ns' U; }} }}",
            f"      \"outputs\" {{ LHX {{ '{INPUT_NS}ns' X; '{STROBE_NS}ns' L/H/X; }} }}",
            "    }",
            "  }",
            "}",
            "",
        ]

    def scan_structures(self, cells_shown=None):
        lines = ["ScanStructures {"]
        for chain in self.patterns.chains:
            lines.append(f"  ScanChain \"chain{chain.index}\" {{")
            lines.append(f"    ScanLength {chain.length};")
            lines.append(f"    ScanIn {quoted(chain.scan_in)};")
            lines.append(f"    ScanOut {quoted(chain.scan_out)};")
            inversion = chain.in_inv[-1] ^ chain.out_inv[-1]
            for position in range(chain.length):
                if chain.in_inv[position] ^ chain.out_inv[position] != inversion:
                    raise PatternFileError(f"chain {chain.index} position {position}: in_inv and out_inv do not add "
                                           "up to the chain's inversion")
            if inversion:
                lines.append("    ScanInversion 1;")
            lines.append(f"    ScanMasterClock {quoted(CLOCK)};")
            lines.append("    ScanCells")
            previous = 0
            shown = chain.length if cells_shown is None else min(cells_shown, chain.length)
            for position in range(shown):
                mark = "! " if chain.in_inv[position] != previous else ""
                previous = chain.in_inv[position]
                lines.append(f"      {mark}{quoted(chain.cells[position])}")
            lines[-1] += ";"
            if shown < chain.length:
                lines.append(f"      // ... {chain.length - shown} more cells in the full file")
            lines.append("  }")
        lines.append("}")
        lines.append("")
        return lines

    def burst(self):
        return [
            f"PatternBurst {quoted(BURST)} {{",
            f"  PatList {{ {quoted(PATTERN_BLOCK)}; }}",
            "}",
            "",
            "PatternExec {",
            f"  PatternBurst {quoted(BURST)};",
            "}",
            "",
        ]

    def procedures(self):
        shift = self.shift_values()
        all_unknown = "X" * len(self.outputs)
        lines = ["Procedures {"]
        lines.append("  \"load_unload\" {")
        lines.append(f"    W {quoted(WAVEFORM_TABLE)};")
        lines.append(f"    V {{ \"inputs\" = {self.vector(self.inputs, shift)}; \"outputs\" = {all_unknown}; }}")
        lines.append("    Shift {")
        lines.append("      V {")
        for chain in self.patterns.chains:
            lines.append(f"        {quoted(chain.scan_in)} = #;")
        for chain in self.patterns.chains:
            lines.append(f"        {quoted(chain.scan_out)} = #;")
        lines.append(f"        {quoted(CLOCK)} = P;")
        lines.append("      }")
        lines.append("    }")
        lines.append("  }")
        parameter = "#" * len(self.without_clock)
        lines.append("  \"capture_clock\" {")
        lines.append(f"    W {quoted(WAVEFORM_TABLE)};")
        lines.append(f"    V {{ {quoted(INPUTS_WITHOUT_CLOCK)} = {parameter}; {quoted(CLOCK)} = 0; "
                     f"\"outputs\" = {all_unknown}; }}")
        lines.append(f"    V {{ {quoted(CLOCK)} = P; \"outputs\" = {'#' * len(self.outputs)}; }}")
        lines.append("  }")
        lines.append("  \"capture_reset\" {")
        lines.append(f"    W {quoted(WAVEFORM_TABLE)};")
        lines.append(f"    V {{ {quoted(INPUTS_WITHOUT_CLOCK)} = {parameter}; {quoted(CLOCK)} = 0; "
                     f"\"outputs\" = {all_unknown}; }}")
        lines.append(f"    V {{ {quoted(RESET)} = 0; }}")
        lines.append(f"    V {{ {quoted(RESET)} = 1; }}")
        lines.append("  }")
        lines.append("}")
        lines.append("")
        return lines

    def macros(self):
        setup = self.shift_values()
        setup[TEST_MODE] = "1"
        setup[SCAN_ENABLE] = "1"
        setup[CLOCK] = "0"
        setup[RESET] = "0"
        released = dict(setup)
        released[RESET] = "1"
        all_unknown = "X" * len(self.outputs)
        return [
            "MacroDefs {",
            "  \"test_setup\" {",
            f"    W {quoted(WAVEFORM_TABLE)};",
            f"    V {{ \"inputs\" = {self.vector(self.inputs, setup)}; \"outputs\" = {all_unknown}; }}",
            f"    V {{ \"inputs\" = {self.vector(self.inputs, setup)}; }}",
            f"    V {{ \"inputs\" = {self.vector(self.inputs, released)}; }}",
            "  }",
            "}",
            "",
        ]

    def load_unload_call(self, call, truncate=None):
        scan_in, scan_out = scan_data(self.patterns, call)

        def shown(port, data):
            if truncate is None or len(data) <= truncate:
                return f"    {quoted(port)} = {data};"
            return f"    {quoted(port)} = {data[:truncate]}; // ... {len(data) - truncate} more characters"

        lines = ["  Call \"load_unload\" {"]
        for chain in self.patterns.chains:
            lines.append(shown(chain.scan_in, scan_in[chain.index]))
        for chain in self.patterns.chains:
            lines.append(shown(chain.scan_out, scan_out[chain.index]))
        lines.append("  }")
        return lines

    def capture_call(self, pattern):
        pi = dict(zip(self.inputs, pattern.pi))
        if pattern.kind == "reset":
            pi[RESET] = "1"
            procedure = "capture_reset"
        else:
            procedure = "capture_clock"
        lines = [f"  Call {quoted(procedure)} {{",
                 f"    {quoted(INPUTS_WITHOUT_CLOCK)} = {self.vector(self.without_clock, pi)};"]
        if pattern.kind == "clock":
            lines.append(f"    \"outputs\" = {''.join(strobe(value) for value in pattern.po)};")
        lines.append("  }")
        return lines

    def pattern_block(self, output):
        output.write(f"Pattern {quoted(PATTERN_BLOCK)} {{\n")
        output.write(f"  W {quoted(WAVEFORM_TABLE)};\n")
        output.write("  Macro \"test_setup\";\n")
        for pattern in self.patterns.patterns:
            output.write(f"  Ann {{* pattern {pattern.index} {pattern.kind} *}}\n")
            output.write("\n".join(self.load_unload_call(pattern.index)) + "\n")
            if pattern.kind != "chain":
                output.write("\n".join(self.capture_call(pattern)) + "\n")
        output.write(f"  Ann {{* unload of pattern {len(self.patterns.patterns) - 1} *}}\n")
        output.write("\n".join(self.load_unload_call(len(self.patterns.patterns))) + "\n")
        output.write("}\n")

    def write(self, path):
        with open(path, "w") as output:
            for block in (self.head(), self.signals(), self.timing(), self.scan_structures(), self.burst(),
                          self.procedures(), self.macros()):
                output.write("\n".join(block) + "\n")
            self.pattern_block(output)

    def write_excerpt(self, path):
        captures = [pattern for pattern in self.patterns.patterns if pattern.kind != "chain"]
        lines = ["// Excerpt of the STIL view, not a complete STIL file: the header, the scan chains with their first",
                 f"// {EXCERPT_CELLS} cells, the procedures, the test setup and the first capture pattern with its scan data "
                 f"cut at {EXCERPT_CHARACTERS}",
                 "// characters a chain. Written by tools/atpg_stil.py with the full file.", ""]
        lines += self.head() + self.signals() + self.timing() + self.scan_structures(EXCERPT_CELLS)
        lines += self.burst() + self.procedures() + self.macros()
        lines.append(f"Pattern {quoted(PATTERN_BLOCK)} {{")
        lines.append(f"  W {quoted(WAVEFORM_TABLE)};")
        lines.append("  Macro \"test_setup\";")
        if captures:
            first = captures[0]
            lines.append(f"  // ... the load_unload Calls of patterns 0 to {first.index - 1}")
            lines.append(f"  Ann {{* pattern {first.index} {first.kind} *}}")
            lines += self.load_unload_call(first.index, EXCERPT_CHARACTERS)
            lines += self.capture_call(first)
            lines.append(f"  // ... patterns {first.index + 1} to {len(self.patterns.patterns) - 1} and the last unload")
        else:
            lines.append("  // the pattern set has no capture pattern")
        lines.append("}")
        Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Write the STIL view of the pattern generator's patterns.txt.")
    parser.add_argument("--patterns", type=Path, required=True)
    parser.add_argument("--faults", type=Path, help="the generator's fault list, named with its sum in the header")
    parser.add_argument("--output", type=Path, required=True)
    parser.add_argument("--excerpt", type=Path, required=True)
    arguments = parser.parse_args()
    sources = [("patterns", str(arguments.patterns), file_sha256(arguments.patterns))]
    if arguments.faults is not None:
        sources.append(("faults", str(arguments.faults), file_sha256(arguments.faults)))
    try:
        patterns = read_patterns(arguments.patterns)
        writer = StilWriter(patterns, sources)
        temporary = arguments.output.with_name(arguments.output.name + ".partial")
        writer.write(temporary)
        writer.write_excerpt(arguments.excerpt)
        temporary.replace(arguments.output)
    except (PatternFileError, OSError) as error:
        print(f"atpg stil: FAIL, {arguments.patterns}: {error}")
        sys.exit(1)
    counts = {kind: sum(1 for pattern in patterns.patterns if pattern.kind == kind) for kind in ("chain", "clock", "reset")}
    print(f"atpg stil: wrote {arguments.output}: {len(patterns.patterns)} patterns ({counts['chain']} chain, "
          f"{counts['clock']} clock, {counts['reset']} reset), {len(patterns.chains)} chains of "
          f"{', '.join(str(chain.length) for chain in patterns.chains)} cells, "
          f"{len(patterns.patterns) + 1} load_unload Calls; excerpt {arguments.excerpt}")


if __name__ == "__main__":
    main()
