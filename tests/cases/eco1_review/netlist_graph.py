"""Drivers and loads of a flat netlist for the review cases of the test-mode path.

Pin directions come from the pin name: an output is one of the kit's output names (X, Y, Q, Q_N, GCLK, L_HI, L_LO, the
macros' A_DOUT and B_DOUT, the pads' p2c and c2p); any other pin of a standard cell must be one of the kit's input
names, or the reader stops with an error.
"""

import collections
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))
from atpg_netlist import read_netlist  # noqa: E402

OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "A_DOUT", "B_DOUT", "p2c", "c2p"}
INPUTS = {"A", "B", "C", "D", "A1", "A2", "B1", "B2", "C1", "A_N", "B_N", "C_N", "D_N", "S", "A0", "S0", "CLK",
          "RESET_B", "SET_B", "SCD", "SCE", "GATE", "GATE_N", "TE", "pad", "padres", "iovdd", "iovss", "vdd", "vss"}
SEQUENTIAL = ("RM_", "sg13g2_sdf", "sg13g2_dfr", "sg13g2_dllr", "sg13g2_dlh", "sg13g2_IOPad", "sg13g2_slgcp",
              "sg13g2_lgcp")


class Graph:
    def __init__(self, path):
        self.netlist = read_netlist(path)
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.outputs = collections.defaultdict(list)
        for inst in self.netlist.instances:
            for pin, bits in inst.pins.items():
                output = pin in OUTPUTS
                if not output and not inst.cell.startswith("RM_") and pin not in INPUTS:
                    raise SystemExit(f"cannot place pin {pin} of {inst.cell} ({inst.name})")
                for net in bits:
                    if "'" in net:
                        continue
                    if output:
                        self.driver[net] = inst
                        self.outputs[inst.name].append(net)
                    else:
                        self.loads[net].append((inst, pin))

    def macros(self):
        return [inst for inst in self.netlist.instances if inst.cell.startswith("RM_IHPSG13_")]

    def fan_in(self, net):
        """Nets of the combinational fan-in cone of net, up to flops, latches, clock gates, pads, macros, ties and
        ports (those nets included)."""
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            inst = self.driver.get(current)
            if inst is None or inst.cell.startswith(SEQUENTIAL) or inst.cell.startswith("sg13g2_tie"):
                continue
            for pin, bits in inst.pins.items():
                if pin not in OUTPUTS:
                    stack.extend(b for b in bits if "'" not in b)
        return seen
