"""Power of the partial-load and idle windows by unit, cell kind and clock branch, and their largest instances.

Reads the per-instance table (power/instances.tsv) that the sign-off command's power check wrote for each window of
a run of tools/workload_power.py, and the flat netlist of the layout that the run measured. The clock network is
traced from the three clock pads through clock buffers, inverters, test clock multiplexers and clock gates; every
cell on it is given to the branch of the first unit root gate (u_core.u_clocks.u_gate_* and u_core.u_clocks.g_lane1_gate.u_gate_lane1) above it, or to the
free-running part of its clock, where the register-level gates that hang on the free-running part of clk name
branches of their own. Writes a reStructuredText file with, for each run given: the standard-cell power of each
window by unit and cell kind, the clock network by branch, and the 20 largest core instances (standard cells and
SRAM macros; pads are outside the ratios' core figure and are listed apart as a total).

    python3 tools/power_breakdown.py --out runs/power_breakdown.rst \
        --run power-6 NETLIST POWER_RUN_FOLDER --run power-7 NETLIST POWER_RUN_FOLDER

Stops with the reason on a missing file or window, a line that does not parse, or a clock pad that is not found.
"""
import argparse
import collections
import csv
import os
import re
import sys

WINDOWS = ["full_ticks", "partial", "idle"]
LISTED = ["partial", "idle"]
CLOCK_PADS = {"u_pad_clk.u_pad": "clk", "u_pad_link_clk.u_pad": "link_clk", "u_pad_spi_sclk.u_pad": "spi_sclk"}
OUTPUTS = {"X", "Y", "GCLK", "Q", "Q_N", "p2c"}
INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13\w+|bondpad_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[^)\s]*)\s*\)")


def fail(message):
    raise SystemExit(f"power_breakdown: {message}")


def read_netlist(path):
    if not os.path.isfile(path):
        fail(f"no netlist {path}")
    text = open(path).read()
    cells = {}
    loads = collections.defaultdict(list)
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        name = name.lstrip("\\")
        pins = {pin: net.lstrip("\\") for pin, net in PIN.findall(body)}
        cells[name] = (cell, pins)
        for pin, net in pins.items():
            if pin not in OUTPUTS:
                loads[net].append((name, pin))
    if not cells:
        fail(f"{path}: no cell instances read")
    return cells, loads


def is_gate(cell):
    return cell.startswith(("sg13g2_slgcp", "sg13g2_lgcp"))


def is_buffer(cell):
    return cell.startswith(("sg13g2_buf", "sg13g2_inv", "sg13g2_dlygate"))


def trace_clocks(cells, loads):
    """Branch of each clock network cell, and the branch of each clock pin that is not a clock network cell."""
    network = {}
    sinks = {}

    def walk(net, branch, clock, behind_root):
        for name, pin in loads.get(net, []):
            cell, pins = cells[name]
            if name in network or name in sinks:
                continue
            if is_gate(cell) and pin == "CLK":
                if re.match(r"u_core\.u_clocks\.(g_\w+\.)?u_gate_\w+\.u_gate$", name):
                    inner = f"{clock}: {name.split('.')[-2]} root gate"
                    network[name] = inner
                    walk(pins["GCLK"], inner, clock, True)
                elif behind_root:
                    network[name] = branch
                    walk(pins["GCLK"], branch, clock, True)
                else:
                    inner = f"{clock}: free-running, behind {name}"
                    network[name] = inner
                    walk(pins["GCLK"], inner, clock, True)
            elif is_buffer(cell) and pin == "A":
                network[name] = branch
                walk(pins.get("X") or pins.get("Y"), branch, clock, behind_root)
            elif cell.startswith("sg13g2_mux2") and pin == "A0":
                network[name] = branch
                walk(pins["X"], branch, clock, behind_root)
            elif cell.startswith("sg13g2_mux2") and pin == "A1":
                continue
            else:
                sinks[name] = branch

    for pad, clock in CLOCK_PADS.items():
        if pad not in cells:
            fail(f"clock pad {pad} not in the netlist")
        network[pad] = f"{clock}: free-running"
        walk(cells[pad][1]["p2c"], f"{clock}: free-running", clock, False)
    return network, sinks


def read_window(folder, window):
    path = os.path.join(folder, window, "power", "instances.tsv")
    if not os.path.isfile(path):
        fail(f"no power table {path}")
    power = {}
    with open(path) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if reader.fieldnames is None or "total_w" not in reader.fieldnames:
            fail(f"{path}: no total_w column")
        for row in reader:
            try:
                power[row["instance"]] = (row["cell"], float(row["total_w"]))
            except (TypeError, ValueError, KeyError):
                fail(f"{path}: line does not parse: {row}")
    if not power:
        fail(f"{path}: no instances")
    return power


GATE_ACTIVITY = re.compile(r'^set "::so::activity\(u_core\.u_clocks\.(?P<gate>u_\w+)\.u_gate\.GCLK\)" '
                           r'\{(?P<rate>\S+) (?P<duty>\S+)\}$')
TICK_S = 10e-6


def read_gate_edges(folder, window):
    path = os.path.join(folder, window, "activity", "activity.tcl")
    if not os.path.isfile(path):
        fail(f"no activity file {path}")
    edges = {}
    with open(path) as handle:
        for line in handle:
            if ".u_gate.GCLK)" not in line or "u_core.u_clocks." not in line:
                continue
            match = GATE_ACTIVITY.match(line.strip())
            if not match:
                fail(f"{path}: line does not parse: {line.strip()}")
            edges[match["gate"]] = float(match["rate"]) * TICK_S / 2
    if not edges:
        fail(f"{path}: no gate of the clock unit")
    return edges


def unit(instance):
    parts = instance.split(".")
    if parts[0] == "u_core" and len(parts) > 2:
        return parts[1]
    if instance.startswith("clkbuf"):
        return "clock tree"
    return "top level"


def cell_kind(instance, cell, network):
    if cell.startswith("RM_IHPSG13"):
        return "SRAM macro"
    if cell.startswith(("sg13g2_IOPad", "bondpad_")):
        return "pad"
    if instance in network:
        return "clock gate" if is_gate(cell) else "clock buffer"
    if cell.startswith(("sg13g2_sdf", "sg13g2_df", "sg13g2_dll")):
        return "register"
    return "logic"


def mw(watts):
    return f"{watts * 1e3:.3f}"


def table(lines, header, rows, widths=None):
    lines.append(".. list-table::")
    lines.append("   :header-rows: 1")
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        for value in row[1:]:
            lines.append(f"     - {value}")
    lines.append("")


def report(name, netlist, folder, lines):
    cells, loads = read_netlist(netlist)
    network, sinks = trace_clocks(cells, loads)
    power = {window: read_window(folder, window) for window in WINDOWS}
    lines.append(f"Run {name}")
    lines.append("~" * len(f"Run {name}"))
    lines.append("")

    # by unit and kind, standard cells
    kinds = ["register", "logic", "clock gate", "clock buffer"]
    by_unit = {window: collections.defaultdict(float) for window in WINDOWS}
    for window in WINDOWS:
        for instance, (cell, watts) in power[window].items():
            what = cell_kind(instance, cell, network)
            if what in kinds:
                by_unit[window][(unit(instance), what)] += watts
    units = sorted({key[0] for window in WINDOWS for key in by_unit[window]},
                   key=lambda u: -sum(by_unit["partial"][(u, k)] for k in kinds))
    rows = []
    for u in units:
        row = [u]
        for window in WINDOWS:
            parts = [by_unit[window][(u, k)] for k in kinds]
            row.append(f"{mw(sum(parts))} ({' / '.join(mw(p) for p in parts)})")
        if sum(float(v.split()[0]) for v in row[1:]) >= 0.0005:
            rows.append(row)
    lines.append(f"Standard cells by unit, mW: total (registers / logic / clock gates / clock buffers), run {name}. "
                 "A unit's clock gates and buffers are those named in it; the tree's own buffers form the unit "
                 "'clock tree'.")
    lines.append("")
    table(lines, ["Unit"] + [f"{w}" for w in WINDOWS], rows)

    # clock network by branch
    branch_power = {window: collections.defaultdict(lambda: [0.0, 0.0, 0.0]) for window in WINDOWS}
    counts = collections.defaultdict(lambda: [0, 0, 0])
    for instance, branch in network.items():
        cell = cells[instance][0]
        slot = 1 if is_gate(cell) else 0
        if cell.startswith("sg13g2_IOPad"):
            continue
        counts[branch][slot] += 1
        for window in WINDOWS:
            if instance in power[window]:
                branch_power[window][branch][slot] += power[window][instance][1]
    for instance, branch in sinks.items():
        counts[branch][2] += 1
        for window in WINDOWS:
            if instance in power[window]:
                branch_power[window][branch][2] += power[window][instance][1]
    branches = sorted(counts, key=lambda b: -sum(branch_power["partial"][b]))
    rows = []
    for branch in branches:
        row = [branch, f"{counts[branch][0]} / {counts[branch][1]} / {counts[branch][2]}"]
        for window in WINDOWS:
            values = branch_power[window][branch]
            row.append(f"{mw(values[0])} / {mw(values[1])} / {mw(values[2])}")
        rows.append(row)
    lines.append(f"Clock network by branch, run {name}: cells (buffers / gates / other clock pins), and mW of the "
                 "buffers / gates / registers and macros at the branch's clock pins, in each window.")
    lines.append("")
    table(lines, ["Branch", "Cells"] + WINDOWS, rows)

    # clock edges a tick behind each gate of the clock unit
    edges = {window: read_gate_edges(folder, window) for window in WINDOWS}
    gates = sorted(set().union(*[set(edges[window]) for window in WINDOWS]))
    rows = [[f"``{gate}``"] + [f"{edges[window].get(gate, 0.0):.0f}" for window in WINDOWS] for gate in gates]
    lines.append(f"Clock edges a tick passed by each gate of the clock unit, run {name}: the toggle rate of the gate's "
                 "output in the activity that the power check used, times the 10 us tick, halved.")
    lines.append("")
    table(lines, ["Gate"] + WINDOWS, rows)

    # largest instances
    for window in LISTED:
        core = [(watts, instance, cell) for instance, (cell, watts) in power[window].items()
                if cell_kind(instance, cell, network) != "pad"]
        pads = sum(watts for instance, (cell, watts) in power[window].items()
                   if cell_kind(instance, cell, network) == "pad")
        core.sort(reverse=True)
        rows = []
        for watts, instance, cell in core[:20]:
            where = network.get(instance) or sinks.get(instance) or ""
            rows.append([f"``{instance}``", cell, cell_kind(instance, cell, network), where, f"{watts * 1e3:.4f}"])
        lines.append(f"The 20 largest core instances of the window {window}, run {name} (pads apart: "
                     f"{mw(pads)} mW in all).")
        lines.append("")
        table(lines, ["Instance", "Cell", "Kind", "Clock branch", "mW"], rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--out", required=True)
    parser.add_argument("--run", nargs=3, action="append", required=True, metavar=("NAME", "NETLIST", "FOLDER"))
    arguments = parser.parse_args()
    lines = ["Power by unit, kind and clock branch",
             "====================================",
             "",
             "Generated by tools/power_breakdown.py from the per-instance tables of the sign-off command's power "
             "check (one run per window, tools/workload_power.py) and the flat netlist of the layout measured; do "
             "not edit by hand.",
             ""]
    for name, netlist, folder in arguments.run:
        report(name, netlist, folder, lines)
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines).rstrip() + "\n")


if __name__ == "__main__":
    main()
