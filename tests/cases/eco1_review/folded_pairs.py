"""Can one stuck-at fault reach both inputs of a folded bit of the one-port test word?

The one-port wrapper's test word folds two macro input pins into one register bit: A_DIN[k] with A_ADDR[k], and the
three data bits above the address with A_REN, A_WEN and A_MEN. A fault whose effect reaches both inputs of such an XOR
cancels there. For every folded pair of every one-port macro of a netlist, this script takes the combinational fan-in
cones of the two pin nets (up to flops, latches, clock gates, pads, macros, ties and ports, those nets included) and
reports the nets that the two cones share.

Usage: python3 folded_pairs.py NETLIST
Exit status 0 only if no pair shares a net.
"""

import sys

from netlist_graph import Graph


def main():
    if len(sys.argv) != 2:
        raise SystemExit(__doc__)
    graph = Graph(sys.argv[1])
    shared_total = 0
    pairs_total = 0
    for inst in graph.macros():
        if "_1P_" not in inst.cell:
            continue
        din = inst.pins["A_DIN"][::-1]
        addr = inst.pins["A_ADDR"][::-1]
        pairs = [(f"A_DIN[{k}]", din[k], f"A_ADDR[{k}]", addr[k]) for k in range(len(addr))]
        for offset, enable in enumerate(("A_REN", "A_WEN", "A_MEN")):
            k = len(addr) + offset
            pairs.append((f"A_DIN[{k}]", din[k], enable, inst.pins[enable][0]))
        for first, first_net, second, second_net in pairs:
            pairs_total += 1
            if "'" in first_net or "'" in second_net:
                continue
            shared = graph.fan_in(first_net) & graph.fan_in(second_net)
            if shared:
                shared_total += 1
                print(f"{inst.name}: {first} and {second} share {len(shared)} nets, such as {sorted(shared)[0]}")
        print(f"{inst.name}: {len(pairs)} folded pairs read")
    print(f"{pairs_total} pairs, {shared_total} with a shared net")
    print("PASS" if shared_total == 0 else "FAIL")
    return 0 if shared_total == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
