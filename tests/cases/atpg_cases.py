"""Broken copies of the pattern generator's files, and of the STIL view, on which the pattern checks must fail.

Each case is derived from the level's own files (generated; the copies are written into the build folder, not kept):

- stil-bit: the STIL file with one expected strobe flipped, the first L or H at scan_out[0] in the second
  load_unload Call, which unloads pattern 0; the serial check always runs pattern 0 and compares that unload, so it
  must fail with exactly two mismatches: the strobe, and the state of the cell that the strobe shows, which the
  check reads before the unload and expects from the same data.
- pattern-bit: patterns.txt with one expected bit flipped, the first 0 or 1 in the unload of chain 0 of the first
  clock pattern; the parallel check must fail with one mismatch in each of its two runs.
- swap-chains: the STIL file with the ScanLength and ScanCells of two chains exchanged in ScanStructures (two of
  equal length where the level has them); the serial check must fail on the cells' states.
- false-detected: faults.txt with one fault that cannot change any value (a tie cell's output stuck at the value it
  ties, or else the first untestable_tied fault) called detected_capture by the first clock pattern; the fault check
  must fail on it. Prints the fault's id for the check's --include.
- short-load: patterns.txt with one character cut from the first load record; the STIL writer must refuse it.
- inverted-chain: a copy of the netlist with an inverter put into chain 1 between positions 99 and 100, and a
  patterns.txt of the chain patterns alone whose inversions say so (in_inv 1 from position 100 on, out_inv 1 up to
  position 99), which names the copy and its sha256; its STIL view has a '!' and ScanInversion 1. The serial check
  must pass on the copy; on the netlist without the inverter it must refuse that file as made for another netlist,
  and fail by simulation on a second file with the same inversions that names the netlist without the inverter. This case covers the inversion marks, which the chip's own chains do not use.
- tied-select: a copy of the netlist in which one SRAM wrapper's test-mode select is tied to the function mode: in
  the cone of each read-data register's D pin, followed back through gates up to the nets at the macro's input pins
  (the test word's taps), a scan flop or the macro's outputs, every gate input whose value test_mode decides alone
  is cut from it and tied to the value it has with test_mode at 0: an input that the test_mode port drives through
  buffers and inverters, or one that buffers and inverters drive from an AND, NAND, OR or NOR gate that such a
  test_mode input holds at its controlling value (the wrapper's select, test_mode and its memory test flag). The
  gate itself is left as it is, and so is the register's load. The register's load
  (read_q | test_mode) is left as it is, so in capture the register loads the macro's output, which no pattern
  wrote: an expected value that needs a word never written. With a patterns.txt that names the copy; the serial
  check must fail on unknown values at strobes whose expected value is known, and the parallel check on the
  registers that follow the SRAM outputs at 0 and at 1.
- macro-access: a copy of the netlist in which one SRAM macro's memory and write enable pins and another's memory
  and read enable pins are tied to 1, with a patterns.txt that names it; the parallel check must fail on the macro
  writes and reads that its SRAM models count.
"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
import atpg_netlist  # noqa: E402

INVERTED_CHAIN = 1
INVERTED_POSITION = 100
TEST_MODE_PORT = "test_mode"
# cells that pass one input A to their output: buffers, inverters and delay cells
PASSING = re.compile(r"^sg13g2_(buf|inv|dlygate\w*|dly\w*)_\d+$")
# gates followed back from a read-data register's D pin for its selecting logic
SELECT_DEPTH = 6
OUTPUT_PINS = {"Y", "X", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "p2c", "A_DOUT", "B_DOUT"}


def fail(message):
    print(f"atpg cases: FAIL, {message}")
    sys.exit(1)


def stil_bit(source, target):
    text = source.read_text()
    calls = [match.start() for match in re.finditer(r'Call "load_unload" \{', text)]
    if len(calls) < 2:
        fail(f"{source} has fewer than two load_unload Calls")
    match = re.compile(r'"scan_out\[0\]" = ([^;]*);').search(text, calls[1])
    if match is None:
        fail(f"{source}: no scan_out[0] data in the second load_unload Call")
    data = match.group(1)
    index = next((position for position, character in enumerate(data) if character in "LH"), None)
    if index is None:
        fail(f"{source}: the second load_unload Call compares nothing at scan_out[0]")
    flipped = data[:index] + ("H" if data[index] == "L" else "L") + data[index + 1:]
    target.write_text(text[:match.start(1)] + flipped + text[match.end(1):])
    print(f"atpg cases: {target}: scan_out[0] shift cycle {index} of the second load_unload Call, {data[index]} "
          f"made {flipped[index]}")


def pattern_bit(source, target):
    lines = source.read_text().splitlines()
    kind = None
    for number, line in enumerate(lines):
        fields = line.split()
        if fields[:1] == ["pattern"]:
            kind = fields[2]
        if kind == "clock" and fields[:2] == ["unload", "0"]:
            data = fields[2]
            index = next((position for position, character in enumerate(data) if character in "01"), None)
            if index is None:
                continue
            flipped = data[:index] + ("1" if data[index] == "0" else "0") + data[index + 1:]
            lines[number] = f"unload 0 {flipped}"
            target.write_text("\n".join(lines) + "\n")
            print(f"atpg cases: {target}: line {number + 1}, chain 0 position {index} of the first clock pattern, "
                  f"{data[index]} made {flipped[index]}")
            return
    fail(f"{source} has no clock pattern with a compared bit in chain 0")


def swap_chains(source, target):
    text = source.read_text()
    blocks = list(re.finditer(r'  ScanChain "[^"]*" \{\n(.*?)\n  \}\n', text, re.DOTALL))
    if len(blocks) < 2:
        fail(f"{source} has fewer than two ScanChain blocks")
    bodies = []
    for block in blocks:
        body = block.group(1)
        length = re.search(r"ScanLength (\d+);", body)
        cells = re.search(r"    ScanCells\n.*?;", body, re.DOTALL)
        if length is None or cells is None:
            fail(f"{source}: a ScanChain block without ScanLength or ScanCells")
        bodies.append((int(length.group(1)), length, cells))
    pair = None
    for first in range(len(bodies)):
        for second in range(first + 1, len(bodies)):
            if pair is None and bodies[first][0] == bodies[second][0]:
                pair = (first, second)
    if pair is None:
        pair = (0, 1)
    first, second = pair

    def replaced(index, other):
        block = blocks[index]
        body = block.group(1)
        _, length, cells = bodies[index]
        _, other_length, other_cells = bodies[other]
        pieces = sorted([(length.start(), length.end(), other_length.group(0)),
                         (cells.start(), cells.end(), other_cells.group(0))])
        result = body
        for start, end, new in reversed(pieces):
            result = result[:start] + new + result[end:]
        return result

    new_first = replaced(first, second)
    new_second = replaced(second, first)
    pieces = sorted([(blocks[first].start(1), blocks[first].end(1), new_first),
                     (blocks[second].start(1), blocks[second].end(1), new_second)])
    for start, end, new in reversed(pieces):
        text = text[:start] + new + text[end:]
    target.write_text(text)
    print(f"atpg cases: {target}: the cells of chains {first} and {second} exchanged")


def false_detected(source, target, patterns, netlist_path):
    first_clock = None
    for line in patterns.read_text().splitlines():
        fields = line.split()
        if fields[:1] == ["pattern"] and fields[2] == "clock":
            first_clock = int(fields[1])
            break
    if first_clock is None:
        fail(f"{patterns} has no clock pattern")
    netlist = atpg_netlist.read_netlist(netlist_path)
    tie_outputs = {}
    for instance in netlist.instances:
        if instance.cell == "sg13g2_tiehi":
            tie_outputs[f"{instance.name}/L_HI"] = 1
        elif instance.cell == "sg13g2_tielo":
            tie_outputs[f"{instance.name}/L_LO"] = 0
    lines = source.read_text().splitlines()
    chosen = None
    fallback = None
    for number, line in enumerate(lines):
        fields = line.split()
        if fields[:1] != ["fault"] or len(fields) != 7:
            continue
        if fields[4] in ("detected_chain", "detected_capture"):
            continue
        if tie_outputs.get(fields[2]) == int(fields[3]) and chosen is None:
            chosen = number
        if fields[4] == "untestable_tied" and fallback is None:
            fallback = number
    number = chosen if chosen is not None else fallback
    if number is None:
        fail(f"{source} has no tie cell output fault at its tied value and no untestable_tied fault")
    fields = lines[number].split()
    was = fields[4]
    fields[4] = "detected_capture"
    fields[5] = str(first_clock)
    lines[number] = " ".join(fields)
    target.write_text("\n".join(lines) + "\n")
    print(f"atpg cases: {target}: fault {fields[1]} at {fields[2]} stuck-at-{fields[3]}, {was}, called "
          f"detected_capture by pattern {first_clock}")
    print(f"fault {fields[1]}")


def short_load(source, target):
    lines = source.read_text().splitlines()
    for number, line in enumerate(lines):
        if line.startswith("load "):
            lines[number] = line[:-1]
            target.write_text("\n".join(lines) + "\n")
            print(f"atpg cases: {target}: line {number + 1} one character short")
            return
    fail(f"{source} has no load record")


def inverted_chain(source, target, netlist_path, netlist_target, original_target):
    lines = source.read_text().splitlines()
    output = []
    cell_at = {}
    kind = None
    keep = True
    count = 0
    patterns_line = None
    for line in lines:
        fields = line.split()
        if fields[:1] == ["cell"]:
            chain, position = int(fields[1]), int(fields[2])
            cell_at[(chain, position)] = fields[5]
            if chain == INVERTED_CHAIN:
                in_inv = int(fields[3]) ^ (1 if position >= INVERTED_POSITION else 0)
                out_inv = int(fields[4]) ^ (1 if position < INVERTED_POSITION else 0)
                line = f"cell {chain} {position} {in_inv} {out_inv} {fields[5]}"
            output.append(line)
            continue
        if fields[:1] == ["patterns"]:
            patterns_line = len(output)
            output.append(line)
            continue
        if fields[:1] == ["pattern"]:
            kind = fields[2]
            keep = kind == "chain"
            if keep:
                line = f"pattern {count} chain"
                count += 1
        if patterns_line is not None and not keep:
            continue
        output.append(line)
    if patterns_line is None or count == 0:
        fail(f"{source} has no chain pattern")
    output[patterns_line] = f"patterns {count}"
    before = cell_at.get((INVERTED_CHAIN, INVERTED_POSITION - 1))
    after = cell_at.get((INVERTED_CHAIN, INVERTED_POSITION))
    if before is None or after is None:
        fail(f"chain {INVERTED_CHAIN} is shorter than {INVERTED_POSITION + 1} cells")
    netlist = atpg_netlist.read_netlist(netlist_path)
    buses = {name: width for name, (_, width) in netlist.ports.items() if width is not None}
    receiver = netlist.by_name[after]
    if "SCD" not in receiver.pins:
        fail(f"{after} has no scan input")
    wire = "atpg_case_inverted_scan"
    line = (f" sg13g2_inv_1 atpg_case_inverter (.A({atpg_netlist.verilog_name(receiver.pins['SCD'][0], buses)}), "
            f".Y({wire}));")
    atpg_netlist.write_netlist(netlist, netlist_target, extra_wires=[wire], extra_lines=[line],
                               pin_override={(after, "SCD"): [wire]})
    # the patterns name the copy, which they are made for; the second file names the netlist without the inverter
    netlist_line = next(index for index, text in enumerate(output) if text.startswith("netlist "))
    output[netlist_line] = f"netlist {netlist_target} sha256 {atpg_netlist.sha256_of(netlist_target)}"
    target.write_text("\n".join(output) + "\n")
    output[netlist_line] = f"netlist {netlist_path} sha256 {atpg_netlist.sha256_of(netlist_path)}"
    original_target.write_text("\n".join(output) + "\n")
    print(f"atpg cases: {netlist_target}: an inverter before {after}'s scan input (chain {INVERTED_CHAIN} position "
          f"{INVERTED_POSITION}); {target}: the {count} chain patterns with that chain's inversions; {original_target}: "
          "the same, naming the netlist without the inverter")


def named_patterns(source, target, netlist_target):
    """patterns.txt with its netlist line naming the copy and its sha256."""
    lines = source.read_text().splitlines()
    numbers = [index for index, text in enumerate(lines) if text.startswith("netlist ")]
    if len(numbers) != 1:
        fail(f"{source} has no netlist line, or more than one")
    lines[numbers[0]] = f"netlist {netlist_target} sha256 {atpg_netlist.sha256_of(netlist_target)}"
    target.write_text("\n".join(lines) + "\n")


def connections(netlist):
    drivers = {}
    loads = {}
    for instance in netlist.instances:
        for pin, bits in instance.pins.items():
            for bit in bits:
                if pin in OUTPUT_PINS:
                    drivers[bit] = (instance, pin)
                else:
                    loads.setdefault(bit, []).append((instance, pin))
    return drivers, loads


def test_mode_nets(netlist, loads):
    """net -> 0 where it carries test_mode, 1 where it carries its complement: the test_mode pad's output and the
    nets that buffers, inverters and delay cells make of it."""
    pads = [instance for instance in netlist.instances
            if instance.pins.get("pad") == [TEST_MODE_PORT] and "p2c" in instance.pins]
    if len(pads) != 1:
        fail(f"no single input pad on port {TEST_MODE_PORT}")
    start = pads[0].pins["p2c"][0]
    polarity = {start: 0}
    waiting = [start]
    while waiting:
        net = waiting.pop()
        for instance, pin in loads.get(net, []):
            if pin != "A" or not PASSING.match(instance.cell):
                continue
            outputs = [bit for name, bits in instance.pins.items() if name in OUTPUT_PINS for bit in bits]
            if len(outputs) != 1:
                fail(f"{instance.name} ({instance.cell}) has {len(outputs)} outputs")
            if outputs[0] not in polarity:
                polarity[outputs[0]] = polarity[net] ^ (1 if "_inv_" in instance.cell else 0)
                waiting.append(outputs[0])
    return polarity


# gates whose output a single input can decide: the input value that decides, the output it gives, and the pins
# that the cell inverts before the gate
DECIDING = [(re.compile(r"^sg13g2_and\d_\d+$"), 0, 0, set()), (re.compile(r"^sg13g2_nand\d_\d+$"), 0, 1, set()),
            (re.compile(r"^sg13g2_or\d_\d+$"), 1, 1, set()), (re.compile(r"^sg13g2_nor\d_\d+$"), 1, 0, set()),
            (re.compile(r"^sg13g2_nor2b_\d+$"), 1, 0, {"B_N"}), (re.compile(r"^sg13g2_nand2b_\d+$"), 0, 1, {"A_N"}),
            (re.compile(r"^sg13g2_nand3b_\d+$"), 0, 1, {"A_N"})]


def function_mode_value(net, drivers, polarity):
    """The value that test_mode at 0 alone gives the net, or None: a net of the test_mode tree, or one that buffers
    and inverters drive from a gate that an input of the test_mode tree decides."""
    inversions = 0
    for _ in range(32):
        if net in polarity:
            return polarity[net] ^ inversions
        driver = drivers.get(net)
        if driver is None:
            return None
        gate = driver[0]
        if PASSING.match(gate.cell) and "A" in gate.pins:
            inversions ^= 1 if "_inv_" in gate.cell else 0
            net = gate.pins["A"][0]
            continue
        for pattern, deciding, output, inverted in DECIDING:
            if not pattern.match(gate.cell):
                continue
            for pin, bits in gate.pins.items():
                if pin in OUTPUT_PINS or len(bits) != 1 or bits[0] not in polarity:
                    continue
                if polarity[bits[0]] ^ (1 if pin in inverted else 0) == deciding:
                    return output ^ inversions
        return None
    return None


def tied_select(source, target, netlist_path, netlist_target, wrapper):
    netlist = atpg_netlist.read_netlist(netlist_path)
    wrappers = atpg_netlist.read_data_registers(netlist)
    if not wrappers:
        fail(f"{netlist_path} has no SRAM wrapper")
    wrapper = wrapper or sorted(wrappers)[0]
    if wrapper not in wrappers:
        fail(f"no SRAM wrapper {wrapper}; the wrappers are {', '.join(sorted(wrappers))}")
    drivers, loads = connections(netlist)
    polarity = test_mode_nets(netlist, loads)
    buses = {name: width for name, (_, width) in netlist.ports.items() if width is not None}
    override = {}
    tied = 0
    wires = {0: "atpg_case_function_mode_0", 1: "atpg_case_function_mode_1"}
    # the nets at the macros' input pins, where the test word taps them
    macro_inputs = {bit for instance in netlist.instances if atpg_netlist.SRAM_CELL.match(instance.cell)
                    for pin, bits in instance.pins.items() if pin not in OUTPUT_PINS for bit in bits}
    for register in wrappers[wrapper]:
        cut = 0
        seen = set()
        waiting = [(netlist.by_name[register].pins["D"][0], 0)]
        while waiting:
            net, depth = waiting.pop()
            driver = drivers.get(net)
            if net in seen or net in macro_inputs or driver is None or depth > SELECT_DEPTH:
                continue
            seen.add(net)
            gate = driver[0]
            if gate.cell.startswith("sg13g2_sdfrbpq") or atpg_netlist.SRAM_CELL.match(gate.cell):
                continue
            for pin, bits in gate.pins.items():
                if pin in OUTPUT_PINS or len(bits) != 1:
                    continue
                value = function_mode_value(bits[0], drivers, polarity)
                if value is not None:
                    override[(gate.name, pin)] = [wires[value]]
                    cut += 1
                elif not PASSING.match(gate.cell) or pin == "A":
                    waiting.append((bits[0], depth + 1))
        if cut == 0:
            fail(f"{register}: no gate input in the cone of its D pin comes from {TEST_MODE_PORT}")
        tied += cut
    lines = [f" sg13g2_tielo atpg_case_tie_0 (.L_LO({wires[0]}));",
             f" sg13g2_tiehi atpg_case_tie_1 (.L_HI({wires[1]}));"]
    atpg_netlist.write_netlist(netlist, netlist_target, extra_wires=list(wires.values()), extra_lines=lines,
                               pin_override=override)
    named_patterns(source, target, netlist_target)
    print(f"atpg cases: {netlist_target}: the test-mode select of {wrapper} tied to the function mode, {tied} gate "
          f"inputs in the cones of its {len(wrappers[wrapper])} read-data registers; {target}: the patterns, naming "
          "the copy")


def macro_access(source, target, netlist_path, netlist_target):
    netlist = atpg_netlist.read_netlist(netlist_path)
    macros = sorted((instance for instance in netlist.instances if atpg_netlist.SRAM_CELL.match(instance.cell)),
                    key=lambda instance: instance.name)
    if len(macros) < 2:
        fail(f"{netlist_path} has fewer than two SRAM macros")
    wire = "atpg_case_enable"
    override = {}
    for instance, pins in ((macros[0], ("A_MEN", "A_WEN")), (macros[1], ("A_MEN", "A_REN"))):
        for pin in pins:
            if pin not in instance.pins:
                fail(f"{instance.name} has no pin {pin}")
            override[(instance.name, pin)] = [wire]
    atpg_netlist.write_netlist(netlist, netlist_target, extra_wires=[wire],
                               extra_lines=[f" sg13g2_tiehi atpg_case_tie_enable (.L_HI({wire}));"],
                               pin_override=override)
    named_patterns(source, target, netlist_target)
    print(f"atpg cases: {netlist_target}: A_MEN and A_WEN of {macros[0].name} and A_MEN and A_REN of "
          f"{macros[1].name} tied to 1; {target}: the patterns, naming the copy")


def main():
    parser = argparse.ArgumentParser(description="Write a broken copy on which a pattern check must fail.")
    parser.add_argument("case", choices=["stil-bit", "pattern-bit", "swap-chains", "false-detected", "short-load",
                                         "inverted-chain", "tied-select", "macro-access"])
    parser.add_argument("--source", type=Path, required=True)
    parser.add_argument("--target", type=Path, required=True)
    parser.add_argument("--patterns", type=Path, help="false-detected: the patterns whose first clock pattern it names")
    parser.add_argument("--netlist", type=Path,
                        help="false-detected, inverted-chain, tied-select and macro-access: the final netlist")
    parser.add_argument("--netlist-target", type=Path,
                        help="inverted-chain, tied-select and macro-access: the changed copy of the netlist")
    parser.add_argument("--wrapper", help="tied-select: the SRAM wrapper (by default the first by name)")
    parser.add_argument("--original-target", type=Path,
                        help="inverted-chain: the patterns with the inversions, naming the netlist without the inverter")
    arguments = parser.parse_args()
    if not arguments.source.is_file():
        fail(f"no file {arguments.source}")
    arguments.target.parent.mkdir(parents=True, exist_ok=True)
    if arguments.case == "stil-bit":
        stil_bit(arguments.source, arguments.target)
    elif arguments.case == "pattern-bit":
        pattern_bit(arguments.source, arguments.target)
    elif arguments.case == "swap-chains":
        swap_chains(arguments.source, arguments.target)
    elif arguments.case == "false-detected":
        if arguments.patterns is None or arguments.netlist is None:
            fail("false-detected needs --patterns and --netlist")
        false_detected(arguments.source, arguments.target, arguments.patterns, arguments.netlist)
    elif arguments.case == "short-load":
        short_load(arguments.source, arguments.target)
    elif arguments.case in ("tied-select", "macro-access"):
        if arguments.netlist is None or arguments.netlist_target is None:
            fail(f"{arguments.case} needs --netlist and --netlist-target")
        if arguments.case == "tied-select":
            tied_select(arguments.source, arguments.target, arguments.netlist, arguments.netlist_target,
                        arguments.wrapper)
        else:
            macro_access(arguments.source, arguments.target, arguments.netlist, arguments.netlist_target)
    else:
        if arguments.netlist is None or arguments.netlist_target is None or arguments.original_target is None:
            fail("inverted-chain needs --netlist, --netlist-target and --original-target")
        inverted_chain(arguments.source, arguments.target, arguments.netlist, arguments.netlist_target,
                       arguments.original_target)


if __name__ == "__main__":
    main()
