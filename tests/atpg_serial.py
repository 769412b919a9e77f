"""Serial check of the STIL view on the final netlist.

Reads the STIL file with its own reader (tests/atpg_stil_reader.py), takes the first 16 patterns, 16 more drawn by a
fixed seed and the first pattern of each kind (chain, clock, reset) that those leave out, and runs them through the
tester's cycles on the final netlist in the four-state simulator, from X, with the kit's Verilog models of the cells,
pads and SRAMs and no timing: the test setup, and for each pattern the load_unload Call that loads it, its capture
and the next load_unload Call, which unloads it. Every strobe with an expected value is compared, except those of a
load_unload Call whose previous pattern did not run just before it (among them the first Call, which starts from X).
After each load the state of every scan cell that ScanStructures names is read from the netlist and compared with
the value that the Call's scan data, the cell's place and its inversions give; before each compared unload the same
is done with the unload's expected data. An unknown value where the STIL expects a known one is a mismatch. The
netlist must be the one whose sha256 the STIL's Header names. The check passes only if every compared bit matches,
the numbers of compared strobes and cell states are those that this script counts from the STIL, and at least
--min-macro-patterns of the patterns run use a macro.

A pattern uses a macro when its capture clocks a read-data register of an SRAM wrapper (dout_q, a_dout_q, b_dout_q;
tests/atpg_netlist.py finds them by name, one for each output bit of the wrapper's macro) and its unload expects a
known value of that register. In test mode the wrappers keep their macros disabled and the read-data registers load
the test word made of the macro's input pins, on every capture clock that reaches them; the kit's SRAM models start
from X and are never enabled, so such a known value can only come through that path, and a register that loaded
the macro's output instead shows X at a strobe whose expected value is known. The testbench reports which
registers each capture cycle clocked.

A run of 2,000 shift cycles of the one-lane netlist with the same models took 2.4 s in the four-state simulator and
66 s in Icarus Verilog 13, compilation included, so this check runs in the former.
"""

import argparse
import os
import random
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import atpg_netlist  # noqa: E402
import atpg_stil_reader as reader  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
FIRST = 16
DRAWN = 16
SEED = 1450
SCAN_PROCEDURE = "load_unload"
SETUP_MACRO = "test_setup"
CLOCK = "clk"
# the testbench's port order (tests/atpg_serial_tb.sv)
TB_INPUTS = (["clk", "ilink_frame", "link_clk", "rst_n", "scan_en", "spi_csn", "spi_mosi", "spi_sclk", "sync",
              "test_mode"] + [f"ilink_data[{index}]" for index in range(16)] + [f"scan_in[{index}]" for index in range(4)])
TB_OUTPUTS = (["irq", "olink_frame", "spi_miso"] + [f"olink_data[{index}]" for index in range(16)]
              + [f"scan_out[{index}]" for index in range(4)])
ANNOTATION = re.compile(r"^pattern (\d+) (chain|clock|reset)$")
CLOCKED = re.compile(r"^atpg serial: capture cycle (\d+) read-data registers clocked ([01xz]+)$")
MIN_MACRO_PATTERNS = 16
SUMMARY = re.compile(r"^atpg serial: ran (\d+) cycles, compared (\d+) strobes and (\d+) cell states, (\d+) mismatches, "
                     r"(\d+) of them with a known value")
MISMATCH = re.compile(r"^atpg serial: mismatch cycle (\d+) (output (\d+)|read (\d+) cell (\d+)) observed (\S+) "
                      r"expected (\S+)")


def fail(message):
    print(f"atpg serial: FAIL, {message}")
    sys.exit(1)


def kit_models(kit, netlist):
    cells = set()
    with open(netlist) as text:
        for line in text:
            match = re.match(r"^\s*(RM_IHPSG13_\w+)\s", line)
            if match:
                cells.add(match.group(1))
    models = [kit / "sg13g2_stdcell/verilog/sg13g2_udp.v", kit / "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
              kit / "sg13g2_io/verilog/sg13g2_io.v",
              kit / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
              kit / "sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
    models += [kit / f"sg13g2_sram/verilog/{cell}.v" for cell in sorted(cells)]
    for model in models:
        if not model.is_file():
            fail(f"no kit model {model}")
    return models


class Timing:
    """The waveform table's times as the testbench applies them, each checked against the shapes it can apply."""

    def __init__(self, stil, table_name):
        period, waveforms = stil.tables[table_name]
        self.period = period
        self.drive = {}
        self.expect = {}
        input_times = set()
        fall_times = set()
        rise_times = set()
        strobe_times = set()
        for (signal, character), events in waveforms.items():
            direction = stil.signals[signal]
            if direction == "In" and signal != CLOCK:
                if len(events) != 1 or events[0][1] not in ("D", "U"):
                    fail(f"{signal} waveform {character}: {events}, the testbench drives one D or U event a cycle")
                input_times.add(events[0][0])
                self.drive[(signal, character)] = "0" if events[0][1] == "D" else "1"
            elif direction == "In":
                codes = [code for _, code in events]
                if codes == ["D"]:
                    fall_times.add(events[0][0])
                    self.drive[(signal, character)] = "0"
                elif codes == ["D", "U"]:
                    fall_times.add(events[0][0])
                    rise_times.add(events[1][0])
                    self.drive[(signal, character)] = "1"
                else:
                    fail(f"{CLOCK} waveform {character}: {events}, the testbench applies D, or D then U")
            else:
                strobes = [(time, code) for time, code in events if code in ("L", "H")]
                others = [code for _, code in events if code not in ("L", "H", "X")]
                if others or len(strobes) > 1:
                    fail(f"{signal} waveform {character}: {events}, the testbench strobes once, L or H")
                if strobes:
                    strobe_times.add(strobes[0][0])
                    self.expect[(signal, character)] = "0" if strobes[0][1] == "L" else "1"
                else:
                    self.expect[(signal, character)] = None
        for label, times in (("input", input_times), ("clock fall", fall_times), ("clock rise", rise_times),
                             ("strobe", strobe_times)):
            if len(times) != 1:
                fail(f"table {table_name}: {label} times {sorted(times)}, the testbench applies one")
        self.t_input = input_times.pop()
        self.t_fall = fall_times.pop()
        self.t_rise = rise_times.pop()
        self.t_strobe = strobe_times.pop()
        times = [self.t_input, self.t_fall, self.t_strobe, self.t_rise]
        if len(set(times)) != 4 or max(times) >= period:
            fail(f"table {table_name}: input {self.t_input}, fall {self.t_fall}, strobe {self.t_strobe} and rise "
                 f"{self.t_rise} ns must differ and lie within the period of {period} ns")
        self.t_read = (max(times) + period) / 2

    def drive_value(self, signal, character):
        if (signal, character) not in self.drive:
            fail(f"waveform character {character} of {signal} is not in the table")
        return self.drive[(signal, character)]

    def expected(self, signal, character):
        if (signal, character) not in self.expect:
            fail(f"waveform character {character} of {signal} is not in the table")
        return self.expect[(signal, character)]


def pattern_calls(stil):
    """The Pattern block as the test setup, then one entry a pattern: (kind, load Call, capture Call or None), then
    the last load_unload Call. The kind comes from the capture procedure's name; the annotations must agree."""
    statements = [statement for statement in stil.pattern if statement[0] != "Ann"]
    annotations = [statement[1] for statement in stil.pattern if statement[0] == "Ann"]
    if len(statements) < 3 or statements[0][0] != "W" or statements[1] != ("Macro", SETUP_MACRO):
        fail(f"the Pattern block does not begin with W and Macro \"{SETUP_MACRO}\"")
    table = statements[0][1]
    calls = statements[2:]
    for statement in calls:
        if statement[0] != "Call":
            fail(f"the Pattern block holds a {statement[0]} statement after the test setup")
    patterns = []
    index = 0
    while index < len(calls):
        if calls[index][1] != SCAN_PROCEDURE:
            fail(f"Call \"{calls[index][1]}\" without a {SCAN_PROCEDURE} before it")
        load = calls[index]
        capture = None
        if index + 1 < len(calls) and calls[index + 1][1] != SCAN_PROCEDURE:
            capture = calls[index + 1]
            index += 1
        patterns.append((load, capture))
        index += 1
    last = patterns.pop()
    if last[1] is not None:
        fail("the Pattern block does not end with the load_unload Call that unloads the last pattern")
    kinds = []
    for number, (load, capture) in enumerate(patterns):
        if capture is None:
            kinds.append("chain")
        elif capture[1] == "capture_clock":
            kinds.append("clock")
        elif capture[1] == "capture_reset":
            kinds.append("reset")
        else:
            fail(f"pattern {number}: capture procedure {capture[1]}")
    labelled = [ANNOTATION.match(text) for text in annotations]
    labelled = [(int(match.group(1)), match.group(2)) for match in labelled if match]
    if labelled != list(enumerate(kinds)):
        fail("the Pattern block's annotations do not number the patterns as their Calls do")
    return table, [(kinds[number], load, capture) for number, (load, capture) in enumerate(patterns)], last[0]


def choose(patterns, first, drawn, seed):
    """The first patterns, more drawn by the seed, and the first pattern of each kind that neither gave."""
    count = len(patterns)
    chosen = set(range(min(first, count)))
    rest = list(range(min(first, count), count))
    chosen.update(random.Random(seed).sample(rest, min(drawn, len(rest))))
    for kind in ("chain", "clock", "reset"):
        numbers = [number for number, entry in enumerate(patterns) if entry[0] == kind]
        if numbers and not any(patterns[number][0] == kind for number in chosen):
            chosen.add(numbers[0])
    return sorted(chosen)


class SerialRun:
    """The tester cycles of a set of patterns and the files that the testbench reads."""

    def __init__(self, stil, netlist):
        inputs = [name for name in stil.signal_order if stil.signals[name] == "In"]
        outputs = [name for name in stil.signal_order if stil.signals[name] == "Out"]
        if sorted(inputs) != sorted(netlist.port_bits("input")) or \
                sorted(outputs) != sorted(netlist.port_bits("output")):
            fail("the STIL's Signals are not the netlist's ports")
        if netlist.port_bits("input") != TB_INPUTS or netlist.port_bits("output") != TB_OUTPUTS:
            fail("the netlist's ports are not those of the serial testbench")
        cell_names = {instance.name for instance in netlist.instances if instance.cell.startswith("sg13g2_sdfrbpq")}
        for chain in stil.chains:
            for cell in chain.cells:
                if cell not in cell_names:
                    fail(f"ScanCells of {chain.name} names {cell}, which is no scan flop of the netlist")
        self.stil = stil
        self.table, self.patterns, self.last_call = pattern_calls(stil)
        self.timing = Timing(stil, self.table)
        self.cells = [(chain, position) for chain in stil.chains for position in range(chain.length)]
        cell_index = {chain.cells[position]: index for index, (chain, position) in enumerate(self.cells)}
        try:
            wrappers = atpg_netlist.read_data_registers(netlist)
        except atpg_netlist.NetlistError as error:
            fail(f"{error}")
        # the read-data registers: (wrapper, instance, scan cell index)
        self.read_registers = []
        for wrapper, registers in wrappers.items():
            for name in registers:
                if name not in cell_index:
                    fail(f"read-data register {name} is in no chain of the STIL's ScanStructures")
                self.read_registers.append((wrapper, name, cell_index[name]))

    def expand(self, chosen, with_reads=True):
        """Cycles of the test setup, then for each chosen pattern the load_unload Call that loads it, its capture and
        the Call after it; the strobes of a Call are compared only if the pattern before it ran just before."""
        stil = self.stil
        patterns = self.patterns
        self.chosen = chosen
        chosen_set = set(chosen)
        calls_needed = sorted(chosen_set | {number + 1 for number in chosen})
        self.calls_needed = calls_needed
        expander = reader.Expander(stil)
        cycles = []
        labels = []
        reads = []
        try:
            expander.call(("W", self.table), "setup", cycles)
            expander.call(("Macro", SETUP_MACRO), "setup", cycles)
            labels.extend(("setup", None) for _ in cycles)
            first_call = True
            for number in calls_needed:
                call = patterns[number][1] if number < len(patterns) else self.last_call
                begin = len(cycles)
                expander.call(call, ("load", number), cycles)
                compared = (not first_call) and (number - 1) in chosen_set
                first_call = False
                shift_cycles = [index for index in range(begin, len(cycles)) if cycles[index].shift is not None]
                if not shift_cycles or shift_cycles[0] == begin:
                    fail(f"load_unload Call {number} has no shift cycle or no cycle before its shift")
                labels.extend(("unload" if compared else "masked", number) for _ in range(begin, len(cycles)))
                if with_reads:
                    reads.append((shift_cycles[0] - 1, "unload", number, compared, call))
                    reads.append((shift_cycles[-1], "load", number, True, call))
                if number in chosen_set and patterns[number][2] is not None:
                    begin = len(cycles)
                    expander.call(patterns[number][2], ("capture", number), cycles)
                    labels.extend(("capture", number) for _ in range(begin, len(cycles)))
        except reader.StilError as error:
            fail(f"{error}")
        self.cycles = cycles
        self.labels = labels
        self.reads = reads

    def write(self, out):
        """The testbench's files; sets the numbers of strobes and cell states that the run must compare."""
        stil = self.stil
        timing = self.timing
        peek_values = []
        peek_masks = []
        peek_cycles = {}
        expected_cells = 0
        # the compared unloads' masks by the number of the pattern that they unload, cell k at index k
        self.unload_masks = {}
        for cycle_index, kind, number, compared, call in self.reads:
            parameters = call[2]
            values = []
            masks = []
            for chain in stil.chains:
                in_inv = chain.in_inv()
                length = chain.length
                if kind == "load":
                    data = parameters.get(chain.scan_in)
                    if data is None:
                        fail(f"load_unload Call {number} passes no data for {chain.scan_in}")
                    shifts = len(data)
                    for position in range(length):
                        shift = shifts - 1 - position
                        if shift < 0:
                            fail(f"chain {chain.name} is longer than the Shift block of Call {number}")
                        value = int(timing.drive_value(chain.scan_in, data[shift])) ^ in_inv[position]
                        values.append(str(value))
                        masks.append("1")
                else:
                    data = parameters.get(chain.scan_out)
                    if data is None:
                        fail(f"load_unload Call {number} passes no data for {chain.scan_out}")
                    for position in range(length):
                        shift = length - 1 - position
                        expected = timing.expected(chain.scan_out, data[shift]) if shift < len(data) else None
                        if expected is None or not compared:
                            values.append("0")
                            masks.append("0")
                        else:
                            values.append(str(int(expected) ^ chain.inversion ^ in_inv[position]))
                            masks.append("1")
            if kind == "unload" and compared:
                self.unload_masks[number - 1] = masks
            # the testbench's bit k is cell k: the file's lines are written from the most significant bit down
            peek_values.append("".join(reversed(values)))
            peek_masks.append("".join(reversed(masks)))
            expected_cells += masks.count("1")
            if cycle_index in peek_cycles:
                fail(f"two cell reads after cycle {cycle_index}")
            peek_cycles[cycle_index] = len(peek_values) - 1
        if not peek_values:
            # the testbench's memories need one line; a line of no compared bit
            peek_values.append("0" * len(self.cells))
            peek_masks.append("0" * len(self.cells))
        self.peeks = len(peek_values) if self.reads else 0

        lines = []
        expected_strobes = 0
        for index, cycle in enumerate(self.cycles):
            bits = []
            for name in TB_INPUTS:
                character = cycle.characters.get(name)
                bits.append("x" if character is None else timing.drive_value(name, character))
            expected_bits = []
            mask_bits = []
            compare = self.labels[index][0] in ("unload", "capture", "setup")
            for name in TB_OUTPUTS:
                character = cycle.characters.get(name)
                value = None if character is None else timing.expected(name, character)
                if value is None or not compare:
                    expected_bits.append("0")
                    mask_bits.append("0")
                else:
                    expected_bits.append(value)
                    mask_bits.append("1")
                    expected_strobes += 1
            bits += expected_bits + mask_bits + ["1" if self.labels[index][0] == "capture" else "0",
                                                 "1" if index in peek_cycles else "0"]
            if len(bits) != len(TB_INPUTS) + 2 * len(TB_OUTPUTS) + 2:
                fail(f"tester cycle {index} has {len(bits)} bits")
            lines.append("".join(bits))
        out.mkdir(parents=True, exist_ok=True)
        (out / "vectors.mem").write_text("\n".join(lines) + "\n")
        (out / "peek_value.mem").write_text("\n".join(peek_values) + "\n")
        (out / "peek_mask.mem").write_text("\n".join(peek_masks) + "\n")
        cycle_labels = [f"{index} {label[0]} {label[1]} {cycle.shift}" for index, (label, cycle) in
                        enumerate(zip(self.labels, self.cycles))]
        (out / "cycles.txt").write_text("\n".join(cycle_labels) + "\n")
        # cell reads: cell k of the chains in ScanStructures order
        include = [f"localparam int CELLS = {len(self.cells)};", "",
                   "// written by tests/atpg_serial.py from the STIL file's ScanStructures",
                   "task automatic read_cells(output logic [CELLS-1:0] state);"]
        for index, (chain, position) in enumerate(self.cells):
            include.append(f"  state[{index}] = u_chip.\\{chain.cells[position]} .Q;")
        include.append("endtask")
        # the read-data registers' clock pins, watched in the capture cycles
        registers = self.read_registers
        include += ["", f"localparam int READ_REGISTERS = {len(registers)};",
                    f"logic [{max(len(registers), 1) - 1}:0] read_clocked = '0;"]
        for index, (_, name, _) in enumerate(registers):
            include.append(f"always @(posedge u_chip.\\{name} .CLK) if (in_capture && u_chip.\\{name} .CLK === 1'b1) "
                           f"read_clocked[{index}] = 1'b1;")
        (out / "atpg_serial_cells.svh").write_text("\n".join(include) + "\n")
        self.expected_strobes = expected_strobes
        self.expected_cells = expected_cells
        self.out = out

    def command(self, simulator, models, netlist, threads, plusargs=()):
        timing = self.timing
        out = self.out
        return [*shlex.split(simulator), *map(str, models), str(ROOT / "tests/atpg_sim_pkg.sv"), str(netlist),
                str(ROOT / "tests/atpg_serial_tb.sv"), "-nospecify", "--top", "atpg_serial_tb",
                "--threads", str(threads), "--build-threads", str(threads), "-I", str(out),
                f"-GCYCLES={len(self.cycles)}", f"-GPEEKS={max(self.peeks, 1)}",
                f"-GT_INPUT_PS={round(timing.t_input * 1000)}", f"-GT_FALL_PS={round(timing.t_fall * 1000)}",
                f"-GT_STROBE_PS={round(timing.t_strobe * 1000)}", f"-GT_RISE_PS={round(timing.t_rise * 1000)}",
                f"-GT_READ_PS={round(timing.t_read * 1000)}", f"-GPERIOD_PS={round(timing.period * 1000)}",
                f"+vectors={out / 'vectors.mem'}", f"+peek_value={out / 'peek_value.mem'}",
                f"+peek_mask={out / 'peek_mask.mem'}", f"+peeks={self.peeks}", *plusargs]

    def where(self, match):
        cycle = int(match.group(1))
        label = self.labels[cycle]
        if match.group(3) is not None:
            place = TB_OUTPUTS[int(match.group(3))]
        else:
            chain, position = self.cells[int(match.group(5))]
            place = f"{chain.name} cell {position} {chain.cells[position]}"
        if label[0] == "capture":
            context = f"capture of pattern {label[1]}"
        elif label[0] == "setup":
            context = "test setup"
        elif label[1] == 0:
            context = "load_unload Call 0, the first load, from X"
        else:
            context = (f"load_unload Call {label[1]}, which loads pattern {label[1]} and unloads pattern {label[1] - 1}"
                       f"{'' if label[0] == 'unload' else ', unload not compared'}")
        return (f"tester cycle {cycle} ({context}, shift cycle {self.cycles[cycle].shift}): {place} "
                f"observed {match.group(6)}, expected {match.group(7)}")


def macro_use(run, text):
    """The patterns run that use a macro: pattern -> set of wrappers whose read-data registers the pattern's capture
    clocked and whose unload expects a known value there. Also returns the capture cycles reported and the clock
    patterns run."""
    clocked = {}
    reported = 0
    registers = run.read_registers
    for line in text.splitlines():
        match = CLOCKED.match(line)
        if not match:
            continue
        reported += 1
        cycle = int(match.group(1))
        bits = match.group(2)
        label = run.labels[cycle] if cycle < len(run.labels) else None
        if label is None or label[0] != "capture" or len(bits) != max(len(registers), 1):
            fail(f"the testbench reports read-data registers for tester cycle {cycle}, which is no capture cycle of "
                 f"{len(registers)} registers")
        number = label[1]
        for index in range(len(registers)):
            # %b prints the most significant bit first
            if bits[len(bits) - 1 - index] == "1":
                clocked.setdefault(number, set()).add(index)
    uses = {}
    for number, indices in clocked.items():
        masks = run.unload_masks.get(number)
        if masks is None:
            continue
        wrappers = {registers[index][0] for index in indices if masks[registers[index][2]] == "1"}
        if wrappers:
            uses[number] = wrappers
    captures = sum(1 for label in run.labels if label[0] == "capture")
    return uses, reported, captures


def parse_summary(text):
    for line in text.splitlines():
        match = SUMMARY.match(line)
        if match:
            return [int(field) for field in match.groups()]
    return None


def main():
    parser = argparse.ArgumentParser(description="Run the STIL view's patterns serially on the final netlist.")
    parser.add_argument("--stil", type=Path, required=True)
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--simulator", required=True,
                        help="the four-state simulator's command (FOUR_STATE_SIMULATION in tools/flow.mk)")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--first", type=int, default=FIRST)
    parser.add_argument("--drawn", type=int, default=DRAWN)
    parser.add_argument("--seed", type=int, default=SEED)
    parser.add_argument("--record", type=Path, help="also write every strobed output and cell read to this file")
    parser.add_argument("--min-macro-patterns", type=int, default=MIN_MACRO_PATTERNS,
                        help="the fewest patterns run that must use a macro (see above)")
    arguments = parser.parse_args()
    start = time.monotonic()
    out = arguments.out.resolve()
    out.mkdir(parents=True, exist_ok=True)
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
    for path in (arguments.stil, arguments.netlist):
        if not path.is_file():
            fail(f"no file {path}")
    try:
        stil = reader.read_stil(arguments.stil)
    except reader.StilError as error:
        fail(f"{arguments.stil}: {error}")
    try:
        netlist = atpg_netlist.read_netlist(arguments.netlist)
    except atpg_netlist.NetlistError as error:
        fail(f"{arguments.netlist}: {error}")
    # the netlist must be the one that the patterns were made for, as the STIL's Header names it
    sums = [source.split()[-1] for source in stil.sources if re.match(r"^netlist \S+ sha256 [0-9a-f]{64}$", source)]
    netlist_sum = atpg_netlist.sha256_of(arguments.netlist)
    if len(sums) != 1:
        fail(f"{arguments.stil}: the Header names no netlist with its sha256, or more than one")
    if sums[0] != netlist_sum:
        fail(f"{arguments.netlist} (sha256 {netlist_sum}) is not the netlist of the patterns (sha256 {sums[0]})")
    run = SerialRun(stil, netlist)
    chosen = choose(run.patterns, arguments.first, arguments.drawn, arguments.seed)
    run.expand(chosen)
    run.write(out)
    counts = {kind: sum(1 for number in chosen if run.patterns[number][0] == kind) for kind in ("chain", "clock", "reset")}
    print(f"atpg serial: {arguments.stil}: {len(run.patterns)} patterns, running {len(chosen)} ({counts['chain']} chain, "
          f"{counts['clock']} clock, {counts['reset']} reset): {', '.join(str(number) for number in chosen)}")
    print(f"atpg serial: {len(run.calls_needed)} load_unload Calls, {len(run.cycles)} tester cycles, "
          f"{run.expected_strobes} strobes and {run.expected_cells} cell states to compare; "
          f"{len(run.read_registers)} read-data registers in {len({entry[0] for entry in run.read_registers})} SRAM "
          "wrappers watched in the captures")
    prepared = time.monotonic()

    models = kit_models(kit, arguments.netlist)
    plusargs = [] if arguments.record is None else [f"+record={arguments.record.resolve()}"]
    command = run.command(arguments.simulator, models, arguments.netlist.resolve(), arguments.threads, plusargs)
    log = out / "simulation.log"
    with log.open("w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT)
    finished = time.monotonic()
    text = log.read_text()
    for line in text.splitlines():
        mismatch = MISMATCH.match(line)
        if mismatch:
            print(f"atpg serial: mismatch in {run.where(mismatch)}")
    print(f"atpg serial: preparation {prepared - start:.0f} s, simulation {finished - prepared:.0f} s, log {log}")
    summary = parse_summary(text)
    if summary is None:
        print(text[-3000:])
        fail(f"the simulation printed no summary (exit {result.returncode})")
    ran, strobes, states, mismatches, known = summary
    print(f"atpg serial: simulated {ran} cycles, compared {strobes} strobes (expected {run.expected_strobes}) and "
          f"{states} cell states (expected {run.expected_cells}), {mismatches} mismatches, {known} of them with a "
          "known value")
    uses, reported, captures = macro_use(run, text)
    clock_run = [number for number in chosen if run.patterns[number][0] == "clock"]
    wrappers = sorted({wrapper for found in uses.values() for wrapper in found})
    all_wrappers = sorted({entry[0] for entry in run.read_registers})
    print(f"atpg serial: {len(uses)} of the {len(clock_run)} clock patterns run use a macro (a read-data register "
          f"clocked in the capture with a known expected unload): "
          f"{', '.join(str(number) for number in sorted(uses)) or 'none'}")
    print(f"atpg serial: wrappers so reached: {len(wrappers)} of {len(all_wrappers)}"
          + "".join(f"; {wrapper} in {sum(1 for found in uses.values() if wrapper in found)} patterns"
                    for wrapper in all_wrappers))
    if ran != len(run.cycles) or strobes != run.expected_strobes or states != run.expected_cells:
        fail("the simulation compared other numbers of bits than the STIL gives")
    if reported != captures:
        fail(f"the testbench reported the read-data registers of {reported} capture cycles of {captures}")
    if mismatches != 0 or result.returncode != 0 or "atpg serial: simulation done" not in text:
        fail(f"{mismatches} mismatches, {known} of them with a known value, simulator exit {result.returncode}")
    if len(uses) < arguments.min_macro_patterns:
        fail(f"{len(uses)} patterns use a macro, fewer than {arguments.min_macro_patterns}")
    print(f"atpg serial: PASS, {len(chosen)} patterns, {strobes + states} bits compared, no mismatch, {len(uses)} "
          "patterns use a macro")


if __name__ == "__main__":
    main()
