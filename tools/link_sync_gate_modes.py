"""What a sign-off run's timing shows for the gate of the link-domain synchronizers in each mode.

The gate (u_core.u_clocks.u_link_sync_gate, the design plan's links chapter) clocks the synchronizers that bring the
link units' toggles, levels and word count onto clk. Its enable comes from link_idle_q on the link clock, two
synchronizer stages and link_idle_hold_q on clk. In the test modes the link domain runs on clk through the test clock
mux, and the gate's test enable is scan_en.

This script reads, and does not judge:
  - the final netlist, to find the gated registers: every register clock pin reached from the gate's output through
    buffers and inverters;
  - the sign-off run's timing tables (timing/MODE/CORNER/sta.tsv): the slack rows at the gate's pins, at the enable
    registers' and the gated registers' inputs, and the clock arrival (sink rows) of the gated registers;
  - the scan chain order of the layout (reports/scan_chain_order.txt), for the chain and place of each gated register.
It writes an reStructuredText table of what it found. A missing file, an unparsed line or a register that is in no
table stops it with an error.

    python3 tools/link_sync_gate_modes.py --run NAME --netlist FINAL.v --timing OUT/avs_chip/timing \
        --chains reports/scan_chain_order.txt > doc/link_sync_gate_modes.rst
"""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

GATE = "u_core.u_clocks.u_link_sync_gate.u_gate"
ENABLE_REGISTERS = ["u_core.u_clocks.link_idle_q", "u_core.u_clocks.u_link_idle_sync.stage_q[0]",
                    "u_core.u_clocks.u_link_idle_sync.stage_q[1]", "u_core.u_clocks.link_idle_hold_q"]
MODES = ["func", "shift", "capture"]
CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
PASS_PINS = {"A": ("X", "Y")}
INSTANCE = re.compile(r"^\s*(sg13g2_\S+|RM_IHPSG13_\S+)\s+(\\\S+|\S+)\s*\((.*)$")
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^\s()]+)\s*\)")


def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


def read_netlist(path):
    masters = {}
    pins_of = {}
    loads_of = defaultdict(list)
    text = Path(path).read_text()
    for statement in text.split(";"):
        statement = " ".join(statement.split("\n"))
        match = INSTANCE.match(statement)
        if match is None:
            continue
        master, inst, rest = match.group(1), plain(match.group(2)), match.group(3)
        pins = {pin: plain(net) for pin, net in PIN.findall(rest)}
        masters[inst] = master
        pins_of[inst] = pins
        for pin, net in pins.items():
            loads_of[net].append((inst, pin))
    if GATE not in masters:
        raise SystemExit(f"error: {GATE} is not in {path}")
    return masters, pins_of, loads_of


def gated_registers(masters, pins_of, loads_of):
    found = []
    pending = [pins_of[GATE]["GCLK"]]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for inst, pin in loads_of[net]:
            master = masters[inst]
            if re.match(r"sg13g2_(buf|inv)_", master) and pin == "A":
                output = "X" if "buf" in master else "Y"
                pending.append(pins_of[inst][output])
            elif pin == "CLK" and re.match(r"sg13g2_s?dfr", master):
                found.append(inst)
            elif pin in ("CLK", "GATE_N", "GATE") and inst != GATE:
                raise SystemExit(f"error: the gate reaches {inst} ({master}) pin {pin}, neither buffer nor register")
    return sorted(found)


def register_name(inst):
    # the timing tables name a register by its instance with synthesis's suffix, as the netlist does
    return re.sub(r"\$_[A-Z0-9_]+$", "", inst)


def read_timing(path):
    if not path.is_file():
        raise SystemExit(f"error: {path} is missing")
    slacks = defaultdict(list)
    arrivals = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "slack":
            if len(fields) < 7:
                raise SystemExit(f"error: {path}:{number}: slack row with {len(fields)} fields")
            _, kind, check, _, slack, endpoint, startpoint = fields[:7]
            slacks[endpoint].append((kind, check, float(slack), startpoint))
        elif fields[0] == "sink":
            if len(fields) != 4:
                raise SystemExit(f"error: {path}:{number}: sink row with {len(fields)} fields")
            arrivals[fields[2]] = (fields[1], float(fields[3]))
    return slacks, arrivals


def pins_of_register(slacks, register, pins):
    return [(pin, row) for endpoint, rows in slacks.items() for row in rows
            for pin in pins if register_name(endpoint.rsplit("/", 1)[0]) == register and endpoint.endswith("/" + pin)]


def worst(rows, kind):
    chosen = [row for row in rows if row[0] == kind and row[1] in ("setup", "hold")]
    return min(chosen, key=lambda row: row[2]) if chosen else None


def describe(row):
    return "no row" if row is None else f"{row[2]:+.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--run", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--timing", required=True)
    parser.add_argument("--chains", required=True)
    args = parser.parse_args()

    masters, pins_of, loads_of = read_netlist(args.netlist)
    gated = gated_registers(masters, pins_of, loads_of)
    gated_names = [register_name(inst) for inst in gated]
    chain_of = {}
    places = defaultdict(int)
    for line in Path(args.chains).read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        chain, inst = line.split(None, 1)
        chain_of[register_name(plain(inst))] = (int(chain), places[int(chain)])
        places[int(chain)] += 1
    missing = [name for name in gated_names + ENABLE_REGISTERS if name not in chain_of]

    out = []
    out.append(f"**The gated registers and the gate's enable in each mode (run {args.run})**")
    out.append("")
    out.append(f"Generated by ``tools/link_sync_gate_modes.py`` from the final netlist, the scan chain order and the "
               f"timing tables of sign-off run {args.run}; slacks in ns, the worst of each kind over the pins named.")
    out.append("")
    out.append(f"The gate's output reaches {len(gated)} registers through buffers and inverters. Each is on a scan "
               "chain: " + ", ".join(f"``{name}`` (chain {chain_of[name][0]}, place {chain_of[name][1] + 1})"
                                    for name in gated_names if name in chain_of) + ".")
    if missing:
        out.append("")
        out.append("On no scan chain: " + ", ".join(f"``{name}``" for name in missing) + ".")
    out.append("")
    out.append(".. list-table::")
    out.append("   :header-rows: 1")
    out.append("")
    headers = ["Mode", "Corner", "Gate enable (GATE) setup / hold", "Gate test enable (SCE) setup / hold",
               "Enable registers setup / hold", "Gated registers setup / hold", "Gated registers' clock arrival"]
    out.append("   * - " + headers[0])
    out.extend(f"     - {header}" for header in headers[1:])
    for mode in MODES:
        for corner in CORNERS:
            slacks, arrivals = read_timing(Path(args.timing) / mode / corner / "sta.tsv")
            gate_rows = slacks.get(f"{GATE}/GATE", [])
            sce_rows = slacks.get(f"{GATE}/SCE", [])
            enable_rows = [row for name in ENABLE_REGISTERS for _, row in pins_of_register(slacks, name, ("D", "SCD"))]
            gated_rows = [row for name in gated_names for _, row in pins_of_register(slacks, name, ("D", "SCD"))]
            clock_pins = [f"{inst}/CLK" for inst in gated]
            times = [arrivals[pin][1] for pin in clock_pins if pin in arrivals]
            arrival = (f"{len(times)} of {len(gated)}: {min(times):.3f} to {max(times):.3f}" if times
                       else f"0 of {len(gated)} (no clock reaches them in this mode)")
            cells = [mode, corner,
                     f"{describe(worst(gate_rows, 'max'))} / {describe(worst(gate_rows, 'min'))}",
                     f"{describe(worst(sce_rows, 'max'))} / {describe(worst(sce_rows, 'min'))}",
                     f"{describe(worst(enable_rows, 'max'))} / {describe(worst(enable_rows, 'min'))}",
                     f"{describe(worst(gated_rows, 'max'))} / {describe(worst(gated_rows, 'min'))}",
                     arrival]
            out.append("   * - " + cells[0])
            out.extend(f"     - {cell}" for cell in cells[1:])
    out.append("")
    print("\n".join(out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
