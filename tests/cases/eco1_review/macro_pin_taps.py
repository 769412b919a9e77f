"""Which functional input pins of each SRAM macro reach a read-data register in a netlist of the changed RTL.

Release 2.2's test-mode path makes each wrapper's read-data registers (dout_q; a_dout_q and b_dout_q on the two-port
wrapper) load the macro's input pins in test mode, so that every functional input pin reaches one register bit. This
script reads a flat netlist (the synthesis of the changed RTL, or a final netlist) and, for every bit of every
functional input pin that is not a constant, follows its net forward through combinational cells (not through flops,
latches, clock gates, pads or macros) and reports whether it reaches the D pin of a read-data register of any wrapper.

Expected to reach one: one-port A_ADDR, A_DIN, A_MEN, A_WEN, A_REN; two-port A_ADDR, A_MEN, A_REN, B_ADDR, B_DIN,
B_MEN, B_WEN (the two-port wrapper drives A_WEN, A_DIN, B_REN and A_BM, B_BM with constants). The test-mode path
leaves out the memory test's pins (A_BIST_*, B_BIST_*); they are counted and listed, not expected.

Pin directions as netlist_graph.py places them.

Usage: python3 macro_pin_taps.py NETLIST
Exit status 0 only if every expected pin bit reaches a read-data register.
"""

import sys

from netlist_graph import Graph, OUTPUTS, SEQUENTIAL

EXPECTED = {
    "1P": ["A_ADDR", "A_DIN", "A_MEN", "A_WEN", "A_REN"],
    "2P": ["A_ADDR", "A_MEN", "A_REN", "B_ADDR", "B_DIN", "B_MEN", "B_WEN"],
}
READ_DATA = ("dout_q", "a_dout_q", "b_dout_q")


def main():
    if len(sys.argv) != 2:
        raise SystemExit(__doc__)
    graph = Graph(sys.argv[1])
    loads = graph.loads

    def reaches(net):
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in loads[current]:
                if inst.cell.startswith(SEQUENTIAL):
                    if pin == "D" and any(f".{name}[" in inst.name or f"/{name}[" in inst.name for name in READ_DATA):
                        return True
                    continue
                for out_pin, bits in inst.pins.items():
                    if out_pin in OUTPUTS:
                        stack.extend(b for b in bits if "'" not in b)
        return False

    missing_total = 0
    for inst in graph.macros():
        kind = "2P" if "_2P_" in inst.cell else "1P"
        misses = []
        reached = 0
        constant = 0
        for pin in EXPECTED[kind]:
            bits = inst.pins.get(pin)
            if bits is None:
                raise SystemExit(f"{inst.name}: no pin {pin}")
            for position, net in enumerate(bits):
                index = len(bits) - 1 - position
                if "'" in net:
                    constant += 1
                elif reaches(net):
                    reached += 1
                else:
                    misses.append(f"{pin}[{index}]" if len(bits) > 1 else pin)
        bist = sum(len(b) for p, b in inst.pins.items() if "_BIST_" in p and "CLK" not in p)
        print(f"{inst.name}: {reached} pin bits reach a read-data register, {len(misses)} do not, "
              f"{constant} constant; memory test pins not expected: {bist} bits")
        if misses:
            print(f"  not reaching: {' '.join(misses)}")
        missing_total += len(misses)
    print("PASS" if missing_total == 0 else f"FAIL: {missing_total} expected pin bits reach no read-data register")
    return 0 if missing_total == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
