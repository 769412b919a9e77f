"""Edits of a copy of a final netlist for the check of the ECO's equivalence, each chosen by a fixed rule.

swap-gate: the first two-input AND cell (sg13g2_and2_1) of a functional unit, in the order of instance names, among
those none of whose three nets has bist, scan or test in its name, becomes a two-input OR cell (sg13g2_or2_1) on the
same nets. The unit is a prefix of instance names (default u_core.u_peak., the peak search, which has no SRAM and no
test-mode logic; its scan is inside its scan flops). A netlist with this change has not the function of the
original, so the check must fail on it.

swap-scan: the scan data (SCD) nets of the first two scan flops of the same unit, in the order of instance names,
whose SCD nets differ, are swapped: the scan chains are reordered while no functional path changes. The check holds
scan_en free, so it must fail on this copy.

test-mode-mux: a two-input multiplexer (sg13g2_mux2_1) is put in front of the D pin of one read-data register of an
SRAM wrapper (dout_q, a_dout_q or b_dout_q; the first in the order of instance names): input A0 is the register's
former D net, input A1 the Q net of the next read-data register in that order, and the select is the net that the
test_mode input pad drives. This is the shape of the ECO of release 2.2 (the SRAM wrappers' test word) on one bit:
with test_mode held at 0 the function is unchanged, with test_mode free it is not.

Each edit prints one line naming the instance and nets that it changed, and exits 1 if its rule finds nothing.
"""

import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^ (\w+) (\\\S+ |\w+) \(", re.MULTILINE)
TEST_NET = re.compile(r"bist|scan|test", re.IGNORECASE)
READ_DATA = re.compile(r"\.(a_|b_)?dout_q\[\d+\]")


def instances(text):
    """Yields (cell, name, start, end) for each cell instance; end is just after its closing ');'."""
    for match in INSTANCE.finditer(text):
        end = text.index(");", match.end()) + 2
        yield match.group(1), match.group(2).strip(), match.start(), end


def pin_net(statement, pin):
    match = re.search(r"\." + pin + r"\(([^()]*)\)", statement)
    if match is None:
        raise SystemExit(f"netlist edit: no pin {pin} in: {statement[:200]}")
    return match.group(1).strip()


def connection(net):
    """A net as written in a pin connection: an escaped name ends with a space."""
    return net + " " if net.startswith("\\") else net


def swap_gate(text, unit):
    prefix = "\\" + unit
    chosen = []
    for cell, name, start, end in instances(text):
        if cell == "sg13g2_and2_1" and name.startswith(prefix):
            nets = [pin_net(text[start:end], pin) for pin in ("A", "B", "X")]
            if not any(TEST_NET.search(net) for net in nets):
                chosen.append((name, start, end))
    chosen.sort()
    if not chosen:
        raise SystemExit(f"netlist edit: no sg13g2_and2_1 instance in unit {unit} off the test nets")
    name, start, end = chosen[0]
    statement = text[start:end]
    changed = statement.replace(" sg13g2_and2_1 ", " sg13g2_or2_1 ", 1)
    print(f"netlist edit: {name} sg13g2_and2_1 -> sg13g2_or2_1 (A {pin_net(statement, 'A')}, "
          f"B {pin_net(statement, 'B')}, X {pin_net(statement, 'X')})")
    return text[:start] + changed + text[end:]


def swap_scan(text, unit):
    prefix = "\\" + unit
    flops = sorted((name, start, end) for cell, name, start, end in instances(text)
                   if cell.startswith("sg13g2_sdfrbpq_") and name.startswith(prefix))
    first = flops[0] if flops else None
    second = next((flop for flop in flops[1:]
                   if pin_net(text[flop[1]:flop[2]], "SCD") != pin_net(text[first[1]:first[2]], "SCD")), None)
    if second is None:
        raise SystemExit(f"netlist edit: no two scan flops with different scan data nets in unit {unit}")
    nets = [pin_net(text[start:end], "SCD") for name, start, end in (first, second)]
    pieces = []
    position = 0
    for (name, start, end), net in sorted(zip((first, second), reversed(nets)), key=lambda item: item[0][1]):
        statement = re.sub(r"\.SCD\([^()]*\)", lambda match: f".SCD({connection(net)})", text[start:end], count=1)
        pieces += [text[position:start], statement]
        position = end
    pieces.append(text[position:])
    print(f"netlist edit: scan data of {first[0]} ({nets[0]}) and {second[0]} ({nets[1]}) swapped")
    return "".join(pieces)


def test_mode_mux(text):
    select = None
    registers = []
    for cell, name, start, end in instances(text):
        statement = text[start:end]
        if cell == "sg13g2_IOPadIn" and pin_net(statement, "pad") == "test_mode":
            select = pin_net(statement, "p2c")
        elif cell.startswith("sg13g2_sdfrbpq_") and READ_DATA.search(name):
            registers.append((name, start, end))
    if select is None:
        raise SystemExit("netlist edit: no input pad on test_mode")
    if len(registers) < 2:
        raise SystemExit("netlist edit: fewer than two read-data registers")
    registers.sort()
    name, start, end = registers[0]
    statement = text[start:end]
    other = pin_net(text[registers[1][1]:registers[1][2]], "Q")
    former = pin_net(statement, "D")
    net = "eco_test_mux_d"
    if re.search(r"\b" + net + r"\b", text):
        raise SystemExit(f"netlist edit: net {net} already in the netlist")
    changed = re.sub(r"\.D\([^()]*\)", f".D({net})", statement, count=1)
    mux = (f" sg13g2_mux2_1 eco_test_mux (.A0({connection(former)}),\n    .A1({connection(other)}),\n"
           f"    .S({connection(select)}),\n    .X({net}));\n")
    text = text[:start] + mux + changed + text[end:]
    first_wire = text.index("\n wire ") + 1
    text = text[:first_wire] + f" wire {net};\n" + text[first_wire:]
    print(f"netlist edit: mux eco_test_mux in front of {name} D (A0 {former}, A1 {other}, select {select})")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("edit", choices=["swap-gate", "swap-scan", "test-mode-mux"])
    parser.add_argument("netlist", type=Path)
    parser.add_argument("output", type=Path)
    parser.add_argument("--unit", default="u_core.u_peak.", help="prefix of instance names for swap-gate and swap-scan")
    args = parser.parse_args()
    text = args.netlist.read_text()
    if args.edit == "swap-gate":
        text = swap_gate(text, args.unit)
    elif args.edit == "swap-scan":
        text = swap_scan(text, args.unit)
    else:
        text = test_mode_mux(text)
    args.output.write_text(text)


if __name__ == "__main__":
    sys.exit(main())
