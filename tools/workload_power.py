#!/usr/bin/env python3
"""Workload power of the routed chip: the sign-off command's power check on each window, then the frame averages
and ratios that the requirements define.

Each window is one run of `signoff run --only power` with the testbench run and the window given by -D; the
windows are the FIGURE lines of the bench (see the plan's workload definition: 1,024 ticks of a spectral frame, the
spectral chain in a window of its own). The script reads each run's per-instance power table (power/instances.tsv
under the run's folder), splits it into standard cells, SRAM macros and pads, and writes a reStructuredText report.
A run that fails, or a table that is missing or has a line that does not parse, stops the script with an error.

The power check counts an SRAM macro's energy from the average activity of its pins over the window, so the same
accesses give a window of one 136-cycle burst about 27 times the energy that a 10 us window holding that burst gets.
As the project's own estimate beside it, the script also counts each macro's accesses in each window (the duty of
its memory enables in the activity that the check used, times the window's cycles) and prices them at the energy per
access that the check itself gives for that macro kind in the peak-current window, where the macros are enabled in
nearly every cycle. Macro kinds that are idle in the peak window keep the check's own figure.

Usage: tools/workload_power.py --out build/power --report runs/power.rst [--reuse] [--jobs N] [--config FILE]
"""
import argparse
import collections
import concurrent.futures
import csv
import json
import os
import re
import subprocess
import sys

CONFIG = "signoff/avs_chip.toml"
TICK_NS = 10_000.0
PERIOD_NS = 8.51
FRAME_TICKS = 1024

# name: (bench run, first FIGURE, last FIGURE, ticks in the window)
WINDOWS = {
    "full_ticks": ("test=full", "power_window_start_ns", "tick_window_start_ns", 7),
    "full_spectral": ("test=full", "spectral_window_start_ns", "spectral_window_end_ns", 9),
    "partial": ("test=partial", "power_window_start_ns", "power_window_end_ns", 6),
    "idle": ("test=idle", "power_window_start_ns", "power_window_end_ns", 4),
    "peak": ("test=full", "peak_window_start_ns", "peak_window_end_ns", None),
}


def run_window(name, out, reuse, config=CONFIG):
    folder = os.path.join(out, name)
    table = os.path.join(folder, "power", "instances.tsv")
    if not (reuse and os.path.exists(table)):
        workload, start, end, _ = WINDOWS[name]
        command = ["signoff", "run", config, "--only", "power", "-j", "2", "--out", folder,
                   "-D", f"workload={workload}", "-D", f"window_start={start}", "-D", f"window_end={end}"]
        result = subprocess.run(command, capture_output=True, text=True)
        if result.returncode != 0:
            raise SystemExit(f"{name}: the power check did not pass (exit {result.returncode}):\n{result.stdout[-2000:]}")
    table_data = read_table(table)
    table_data["macros"] = read_macros(table)
    table_data["enables"] = read_enables(folder)
    return name, table_data, read_window(folder)


def kind(cell):
    if cell.startswith("RM_IHPSG13"):
        return "macros"
    if cell.startswith("sg13g2_IOPad") or cell.startswith("bondpad_"):
        return "pads"
    if cell.startswith("sg13g2_"):
        return "cells"
    raise SystemExit(f"unknown cell kind: {cell}")


def unit(instance):
    parts = instance.split(".")
    if parts[0] == "u_core" and len(parts) > 2:
        return parts[1]
    if instance.startswith("clkbuf"):
        return "clock tree"
    return "top level"


def read_table(path):
    if not os.path.exists(path):
        raise SystemExit(f"missing power table {path}")
    totals = collections.Counter()
    units = collections.Counter()
    with open(path) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if reader.fieldnames is None or "total_w" not in reader.fieldnames:
            raise SystemExit(f"{path}: no total_w column")
        for row in reader:
            try:
                watts = float(row["total_w"])
            except (TypeError, ValueError):
                raise SystemExit(f"{path}: line does not parse: {row}")
            totals[kind(row["cell"])] += watts
            units[unit(row["instance"])] += watts
    if not totals:
        raise SystemExit(f"{path}: no instances")
    return {"totals": totals, "units": units}


ACTIVITY = re.compile(r'^set "::so::activity\((?P<pin>[^)]*)\)" \{(?P<rate>\S+) (?P<duty>\S+)\}$')


def read_enables(folder):
    """Duty of each macro's memory enables (A_MEN, B_MEN) in the activity of the run."""
    path = os.path.join(folder, "activity", "activity.tcl")
    if not os.path.exists(path):
        raise SystemExit(f"missing activity {path}")
    duties = collections.Counter()
    with open(path) as handle:
        for line in handle:
            if "_MEN" not in line or "u_sram" not in line:
                continue
            match = ACTIVITY.match(line.strip())
            if not match:
                raise SystemExit(f"{path}: line does not parse: {line.strip()}")
            pin = match["pin"].replace("\\", "")
            instance, port = pin.rsplit(".", 1)
            if port in ("A_MEN", "B_MEN"):
                duties[instance] += float(match["duty"])
    if not duties:
        raise SystemExit(f"{path}: no macro enables")
    return duties


def read_macros(path):
    """Power and master of each macro instance in a power table."""
    macros = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            if row["cell"].startswith("RM_IHPSG13"):
                macros[row["instance"]] = (row["cell"], float(row["total_w"]))
    return macros


def read_window(folder):
    path = os.path.join(folder, "report.json")
    if not os.path.exists(path):
        raise SystemExit(f"missing {path}")
    with open(path) as handle:
        report = json.load(handle)
    return report.get("figures", {})


def mw(value):
    return f"{value * 1e3:.3f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--reuse", action="store_true", help="read the tables of earlier runs where present")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--config", default=CONFIG, help="sign-off configuration (default %(default)s)")
    args = parser.parse_args()

    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for name, table, figures in pool.map(lambda n: run_window(n, args.out, args.reuse, args.config), WINDOWS):
            if "workload_ns" not in figures:
                raise SystemExit(f"{name}: the run's report gives no workload_ns")
            table["window_ns"] = float(figures["workload_ns"])
            results[name] = table

    def part(name, what):
        return results[name]["totals"][what]

    def core(name):
        return part(name, "cells") + part(name, "macros")

    # frame averages: 1,015 ticks as in the tick window, then the spectral window's 9 ticks and chain
    full = {}
    for what in ("cells", "macros", "pads"):
        tick_energy = part("full_ticks", what) * TICK_NS
        spectral_energy = part("full_spectral", what) * 9 * TICK_NS
        full[what] = ((FRAME_TICKS - 9) * tick_energy + spectral_energy) / (FRAME_TICKS * TICK_NS)
    full_core = full["cells"] + full["macros"]
    idle_ratio = part("idle", "cells") / full["cells"]
    partial_ratio = core("partial") / full_core

    # the project's estimate of the macros: accesses priced at the peak window's energy per access, by macro kind
    peak = results["peak"]
    peak_cycles = peak["window_ns"] / PERIOD_NS
    energy = collections.Counter()
    accesses = collections.Counter()
    for instance, (master, watts) in peak["macros"].items():
        count = peak["enables"].get(instance, 0.0) * peak_cycles
        if count >= 1.0:
            energy[master] += watts * peak["window_ns"] * 1e-9
            accesses[master] += count
    per_access = {master: energy[master] / accesses[master] for master in energy}

    def macro_estimate(name):
        window = results[name]
        cycles = window["window_ns"] / PERIOD_NS
        total = 0.0
        for instance, (master, watts) in window["macros"].items():
            if master in per_access:
                total += window["enables"].get(instance, 0.0) * cycles * per_access[master] / (window["window_ns"] * 1e-9)
            else:
                total += watts
        return total

    estimate = {name: macro_estimate(name) for name in WINDOWS}
    full_macros_estimate = ((FRAME_TICKS - 9) * estimate["full_ticks"] * TICK_NS
                            + estimate["full_spectral"] * 9 * TICK_NS) / (FRAME_TICKS * TICK_NS)
    full_core_estimate = full["cells"] + full_macros_estimate
    partial_core_estimate = part("partial", "cells") + estimate["partial"]
    partial_ratio_estimate = partial_core_estimate / full_core_estimate

    lines = []
    lines.append("Workload power by window")
    lines.append("========================")
    lines.append("")
    lines.append("Generated by tools/workload_power.py from the sign-off command's power check, one run per window,")
    lines.append("on the layout in build/flow/final; do not edit by hand.")
    lines.append("")
    lines.append(".. list-table::")
    lines.append("   :header-rows: 1")
    lines.append("")
    lines.append("   * - Window")
    lines.append("     - Total (mW)")
    lines.append("     - Standard cells (mW)")
    lines.append("     - SRAM macros (mW)")
    lines.append("     - Pads (mW)")
    lines.append("     - Largest shares (mW)")
    for name in WINDOWS:
        totals = results[name]["totals"]
        shares = ", ".join(f"{u} {mw(v)}" for u, v in results[name]["units"].most_common(5))
        workload, start, end, _ = WINDOWS[name]
        lines.append(f"   * - {name} (``{workload}``, ``{start}`` to ``{end}``)")
        lines.append(f"     - {mw(sum(totals.values()))}")
        lines.append(f"     - {mw(totals['cells'])}")
        lines.append(f"     - {mw(totals['macros'])}")
        lines.append(f"     - {mw(totals['pads'])}")
        lines.append(f"     - {shares}")
    lines.append("")
    lines.append(f"Full-load frame average: standard cells {mw(full['cells'])} mW, macros {mw(full['macros'])} mW, "
                 f"pads {mw(full['pads'])} mW.")
    lines.append("")
    lines.append(".. list-table::")
    lines.append("   :header-rows: 1")
    lines.append("")
    lines.append("   * - Ratio")
    lines.append("     - Requirement")
    lines.append("     - Measured")
    lines.append("   * - idle to full, standard cells")
    lines.append("     - at most 20%")
    lines.append(f"     - {100 * idle_ratio:.1f}% ({mw(part('idle', 'cells'))} / {mw(full['cells'])} mW): "
                 f"{'met' if idle_ratio <= 0.20 else 'not met'}")
    lines.append("   * - partial to full, core with SRAMs")
    lines.append("     - at most 45%")
    lines.append(f"     - {100 * partial_ratio:.1f}% ({mw(core('partial'))} / {mw(full_core)} mW): "
                 f"{'met' if partial_ratio <= 0.45 else 'not met'}")
    lines.append("")
    lines.append("The project's estimate of the SRAM macros (accesses priced at the power check's own energy per access")
    lines.append("in the peak-current window):")
    lines.append("")
    lines.append(".. list-table::")
    lines.append("   :header-rows: 1")
    lines.append("")
    lines.append("   * - Macro kind")
    lines.append("     - Energy per access in the peak window (pJ)")
    for master in sorted(per_access):
        lines.append(f"   * - {master}")
        lines.append(f"     - {per_access[master] * 1e12:.1f}")
    lines.append("")
    lines.append(".. list-table::")
    lines.append("   :header-rows: 1")
    lines.append("")
    lines.append("   * - Window")
    lines.append("     - Macros, power check (mW)")
    lines.append("     - Macros, priced by access (mW)")
    for name in WINDOWS:
        lines.append(f"   * - {name}")
        lines.append(f"     - {mw(part(name, 'macros'))}")
        lines.append(f"     - {mw(estimate[name])}")
    lines.append("")
    lines.append(f"With the macros priced by access, the full load's frame average core power is {mw(full_core_estimate)} mW "
                 f"and partial load's {mw(partial_core_estimate)} mW: partial to full {100 * partial_ratio_estimate:.1f}% "
                 f"({'within' if partial_ratio_estimate <= 0.45 else 'above'} the 45% allowed).")
    lines.append("")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines))
    print("\n".join(lines))


if __name__ == "__main__":
    sys.exit(main())
