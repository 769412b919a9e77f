"""Standard cells whose every load path ends at macro input pins that the test-mode path does not observe.

The test-mode path of the SRAM wrappers observes the functional input pins (one-port A_ADDR, A_DIN and the three
enables; two-port A_ADDR, B_ADDR and B_DIN, and the enables where synthesis keeps their taps). The memory test's pins
(A_BIST_*, B_BIST_*), the byte masks, A_DLY and B_DLY and the constant inputs of the two-port macro are not observed.
A cell whose outputs lead only to such pins, through any number of combinational cells, keeps its pin faults out of
reach of the scan patterns. The script counts these cells by kind in a netlist and the stuck-at faults on their pins
(two a pin; a tie cell's one pin is counted once, since its stuck-at at its own value is tied).

Usage: python3 memory_test_pin_cells.py NETLIST
Prints the counts; exit status 0 when the netlist was read.
"""

import collections
import sys

from netlist_graph import Graph, SEQUENTIAL

OBSERVED = {
    "1P": {"A_ADDR", "A_DIN", "A_MEN", "A_WEN", "A_REN"},
    "2P": {"A_ADDR", "B_ADDR", "B_DIN", "A_MEN", "A_REN", "B_MEN", "B_WEN"},
}
SKIP = SEQUENTIAL + ("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna")


def main():
    if len(sys.argv) != 2:
        raise SystemExit(__doc__)
    graph = Graph(sys.argv[1])
    memo = {}

    def unobserved_only(net):
        if net in memo:
            return memo[net]
        memo[net] = False
        loads = graph.loads[net]
        result = bool(loads)
        for inst, pin in loads:
            if inst.cell.startswith("RM_"):
                kind = "2P" if "_2P_" in inst.cell else "1P"
                if pin in OBSERVED[kind] or "CLK" in pin:
                    result = False
            elif inst.cell.startswith(SEQUENTIAL):
                result = False
            elif not all(unobserved_only(out) for out in graph.outputs[inst.name]):
                result = False
            if not result:
                break
        memo[net] = result
        return result

    cells = collections.Counter()
    faults = collections.Counter()
    for inst in graph.netlist.instances:
        if inst.cell.startswith(SKIP) or not graph.outputs[inst.name]:
            continue
        if all(unobserved_only(net) for net in graph.outputs[inst.name]):
            kind = "tie" if inst.cell.startswith("sg13g2_tie") else "logic"
            pins = sum(len(bits) for bits in inst.pins.values())
            cells[kind] += 1
            faults[kind] += pins if kind == "tie" else 2 * pins
    for kind in ("logic", "tie"):
        print(f"{kind} cells {cells[kind]}, pin faults {faults[kind]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
