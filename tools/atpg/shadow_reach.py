"""Which faults of the memory shadow each of the two test-mode designs of the test chapter can reach.

Reads a generator run's fault list and the final netlist it ran on, and the ECO's edits (the Tcl of
flow/functional_eco_cones.py), which name the macro pins that design (b) taps. For every fault of the memory shadow it follows the fault's net
forward through buffers, inverters and delay cells to what the net feeds, and sorts it into the groups of the test
chapter's Results, with the macro pin kind where it feeds a macro. A fault counts as reachable:
- by design (a), the macros active in capture, when its net feeds a macro input other than the delay setting (A_DLY,
  B_DLY) and the built-in self-test pins (which test mode keeps off), or when it sits on a read-data register or its
  clock gate: a write and a later read can carry it; an address fault needs two writes and a read;
- by design (b), the test-mode path, when its net feeds a macro pin that the edits tap, or when it sits on a
  read-data register's D or SCE pin or on the clock gate of such a register.
This is a structural count of where a test can exist, not a test: the generator's run on the changed netlist decides.
"""

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist as netlist_reader  # noqa: E402

PASS = ("sg13g2_buf_", "sg13g2_inv_", "sg13g2_dlygate", "sg13g2_antenna")
OUTPUT_PINS = {"X", "Y", "Q", "GCLK", "L_HI", "L_LO", "p2c"}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("faults")
    parser.add_argument("netlist")
    parser.add_argument("edits")
    args = parser.parse_args()

    design = netlist_reader.read(args.netlist)
    cells = {}
    pins = {}
    loads = defaultdict(list)
    for inst in design.instances:
        cells[inst.name] = inst.cell
        pins[inst.name] = {}
        for pin, nets in inst.pins.items():
            if len(nets) == 1:
                pins[inst.name][pin] = nets[0]
            else:
                for k, net in enumerate(nets):
                    pins[inst.name][f"{pin}[{len(nets) - 1 - k}]"] = net
        for pin, net in pins[inst.name].items():
            if pin not in OUTPUT_PINS and not cells[inst.name].startswith("RM_") or \
                    cells[inst.name].startswith("RM_") and "DOUT" not in pin:
                loads[net].append((inst.name, pin))

    tapped = set()
    registers = set()
    gates = set()
    for line in open(args.edits):
        words = re.findall(r"\{([^}]*)\}|(\S+)", line)
        words = [a or b for a, b in words]
        if len(words) >= 6 and words[0] in ("eco_connect", "eco1_connect") and words[3] == "pin":
            tapped.add((words[4], words[5]))
        if len(words) >= 3 and words[0] in ("eco_reconnect", "eco1_reconnect"):
            (registers if words[2] == "D" else gates).add(words[1])

    def feeds(net):
        """Macro pins and other ends that a net reaches through buffers, inverters and delay cells."""
        ends = set()
        stack = [net]
        seen = set()
        while stack:
            n = stack.pop()
            if n in seen:
                continue
            seen.add(n)
            for inst, pin in loads.get(n, ()):
                cell = cells[inst]
                if cell.startswith(PASS):
                    out = pins[inst].get("X", pins[inst].get("Y"))
                    if out:
                        stack.append(out)
                elif cell.startswith("RM_"):
                    ends.add(("macro", inst, pin))
                else:
                    ends.add(("cell", inst, pin))
        return ends

    def pin_kind(pin):
        base = pin.split("[")[0]
        if base.endswith("_DLY"):
            return "delay setting"
        if "BIST" in base:
            return "built-in self-test pins"
        if base.endswith("ADDR"):
            return "address"
        if base.endswith("DIN"):
            return "write data"
        if base.endswith("_BM"):
            return "bit mask"
        if base.endswith("CLK"):
            return "clock"
        return "enables"

    table = Counter()
    reach_a = Counter()
    reach_b = Counter()
    kinds = Counter()
    total = 0
    for line in open(args.faults):
        if not line.startswith("fault "):
            continue
        _, _, site, stuck, cls, _, _ = line.split()
        if cls != "memory_shadow":
            continue
        total += 1
        inst, _, pin = site.rpartition("/")
        cell = cells.get(inst, "port")
        if cell == "port":
            group = "other logic"
            net = site
        else:
            if cell.startswith(("sg13g2_buf", "sg13g2_dlygate", "sg13g2_inv", "sg13g2_antenna")):
                group = "buffers, inverters and delay cells"
            elif cell.startswith("sg13g2_tie"):
                group = "tie cells"
            elif cell.startswith("sg13g2_sdfrbpq") and pin in ("D", "SCE"):
                group = f"read-data register {pin}" if inst.split("$")[0] in {r.split("$")[0] for r in registers} \
                    else f"other register {pin}"
            elif cell.startswith("sg13g2_slgcp"):
                group = "clock gates"
            else:
                group = "other logic"
            if pin in OUTPUT_PINS or cell.startswith("sg13g2_tie"):
                net = pins[inst].get(pin) or next(iter(pins[inst].values()))
            else:
                out = pins[inst].get("X", pins[inst].get("Y", pins[inst].get("GCLK")))
                net = out if cell.startswith(PASS) or cell.startswith("sg13g2_slgcp") else None
        ends = feeds(net) if net else set()
        macro_ends = [(i, p) for k, i, p in ends if k == "macro"]
        kind = ", ".join(sorted({pin_kind(p) for i, p in macro_ends})) or "-"
        table[group] += 1
        kinds[(group, kind)] += 1
        a = b = False
        if group.startswith("read-data register") or group == "clock gates":
            a = b = True
        elif macro_ends:
            a = any(pin_kind(p) not in ("delay setting", "built-in self-test pins") for i, p in macro_ends)
            b = any((i, p) in tapped for i, p in macro_ends)
        if a:
            reach_a[group] += 1
        if b:
            reach_b[group] += 1

    print(f"memory shadow faults {total}")
    print(f"{'group':44s} {'faults':>7s} {'(a)':>7s} {'(b)':>7s}")
    for group, count in table.most_common():
        print(f"{group:44s} {count:7d} {reach_a[group]:7d} {reach_b[group]:7d}")
    print(f"{'all':44s} {total:7d} {sum(reach_a.values()):7d} {sum(reach_b.values()):7d}")
    print("by macro pin kind:")
    for (group, kind), count in sorted(kinds.items()):
        print(f"  {group:42s} {kind:40s} {count:6d}")


if __name__ == "__main__":
    main()
