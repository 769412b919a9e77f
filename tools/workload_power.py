#!/usr/bin/env python3
"""Workload power of the routed chip: the sign-off command's power check on each window, then the frame averages
and ratios that the requirements define.

Each window is one run of `signoff run --only power` with the testbench run and the window given by -D; the
windows are the FIGURE lines of the bench (see the plan's workload definition: 1,024 ticks of a spectral frame, the
spectral chain in a window of its own). The script reads each run's per-instance power table (power/instances.tsv
under the run's folder), splits it into standard cells, SRAM macros and pads, and writes a reStructuredText report:
the windows, the full-load frame average and the partial and idle loads by unit (standard cells, macros and pads
apart), the peak-current window, and the two ratios against the specification's limits. A run that fails, or a table
that is missing or has a line that does not parse, stops the script with an error.

The power check counts an SRAM macro's energy from the average activity of its pins over the window, so the same
accesses give a window of one 136-cycle burst many times the energy that a 10 us window holding a burst gets. The
window `tick` (one 10 us tick of the full load, holding one lane burst like the peak-current window) is run to show
that. As the project's own estimate beside the check's figures, the script also counts each macro's accesses in each
window (the duty of its memory enables in the activity that the check used, times the window's cycles) and prices
them at the energy per access that the check itself gives for that macro kind in the peak-current window, where the
macros are enabled in nearly every cycle. Macro kinds that are idle in the peak window keep the check's own figure.
Every figure that rests on that pricing is marked as an estimate in the report.

Usage: tools/workload_power.py --out build/power_runs --report runs/power.rst --run NAME [--reuse] [--jobs N]
       [--config FILE]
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
import tomllib

CONFIG = "signoff/avs_chip.toml"
TICK_NS = 10_000.0
PERIOD_NS = 8.51
FRAME_TICKS = 1024
SPECTRAL_TICKS = 9
IDLE_LIMIT = 0.20
PARTIAL_LIMIT = 0.45

# name: (bench run, first FIGURE, last FIGURE, ticks in the window)
WINDOWS = {
    "full_ticks": ("test=full", "power_window_start_ns", "tick_window_start_ns", 7),
    "full_spectral": ("test=full", "spectral_window_start_ns", "spectral_window_end_ns", 9),
    "partial": ("test=partial", "power_window_start_ns", "power_window_end_ns", 6),
    "idle": ("test=idle", "power_window_start_ns", "power_window_end_ns", 4),
    "peak": ("test=full", "peak_window_start_ns", "peak_window_end_ns", None),
    "tick": ("test=full", "tick_window_start_ns", "tick_window_end_ns", 1),
}

# the lane's context macros, whose accesses the peak-current window and the window `tick` both hold one burst of
LANE_MACROS = re.compile(r"^u_core\.(g_lane1\.)?u_lane\d\.u_ctx_[ab]\.u_sram$")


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
    # lane 1 stands in a generate block
    if parts[0] == "u_core" and len(parts) > 3 and parts[1] == "g_lane1":
        return parts[2]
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
    by_kind = {"cells": collections.Counter(), "macros": collections.Counter(), "pads": collections.Counter()}
    with open(path) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if reader.fieldnames is None or "total_w" not in reader.fieldnames:
            raise SystemExit(f"{path}: no total_w column")
        for row in reader:
            try:
                watts = float(row["total_w"])
            except (TypeError, ValueError):
                raise SystemExit(f"{path}: line does not parse: {row}")
            what = kind(row["cell"])
            totals[what] += watts
            units[unit(row["instance"])] += watts
            by_kind[what][unit(row["instance"])] += watts
    if not totals:
        raise SystemExit(f"{path}: no instances")
    return {"totals": totals, "units": units, "by_kind": by_kind}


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


def checkout_commit():
    """The commit of the checkout, and whether the sources that make the layout differ from it."""
    try:
        commit = subprocess.run(["git", "rev-parse", "--short=7", "HEAD"], capture_output=True, text=True,
                                check=True).stdout.strip()
        changed = subprocess.run(["git", "status", "--porcelain", "--", "rtl", "flow", "constraints", "tools",
                                  "Makefile", "design.json", "signoff"], capture_output=True, text=True,
                                 check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        raise SystemExit(f"the commit of the checkout cannot be read: {error}")
    return commit, bool(changed)


def mw(value):
    return f"{value * 1e3:.3f}"


def table(lines, header, rows):
    lines.append(".. list-table::")
    lines.append("   :header-rows: 1")
    lines.append("")
    for index, cell in enumerate(header):
        lines.append(f"   {'* -' if index == 0 else '  -'} {cell}")
    for row in rows:
        for index, cell in enumerate(row):
            lines.append(f"   {'* -' if index == 0 else '  -'} {cell}")
    lines.append("")


# The verdict of the two ratios against the specification's limits, with the line that make prints; the partial
# ratio is judged by the power check's own figures.
def ratio_verdict(idle_ratio, partial_ratio):
    met = idle_ratio <= IDLE_LIMIT and partial_ratio <= PARTIAL_LIMIT
    line = (f"power ratios: {'PASS' if met else 'FAIL'}, idle {100 * idle_ratio:.1f}% of full load "
            f"(at most {IDLE_LIMIT:.0%}), partial {100 * partial_ratio:.1f}% (at most {PARTIAL_LIMIT:.0%})")
    return met, line


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--run", required=True, help="name of the run, as the run table gives it (such as power-4)")
    parser.add_argument("--reuse", action="store_true", help="read the tables of earlier runs where present")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--config", default=CONFIG, help="sign-off configuration (default %(default)s)")
    args = parser.parse_args()
    commit, changed = checkout_commit()

    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for name, data, figures in pool.map(lambda n: run_window(n, args.out, args.reuse, args.config), WINDOWS):
            if "workload_ns" not in figures:
                raise SystemExit(f"{name}: the run's report gives no workload_ns")
            data["window_ns"] = float(figures["workload_ns"])
            results[name] = data

    def part(name, what):
        return results[name]["totals"][what]

    def core(name):
        return part(name, "cells") + part(name, "macros")

    def frame_average(ticks_value, spectral_value):
        # 1,015 ticks as in the tick window, then the spectral window's 9 ticks and chain
        return ((FRAME_TICKS - SPECTRAL_TICKS) * ticks_value + SPECTRAL_TICKS * spectral_value) / FRAME_TICKS

    full = {what: frame_average(part("full_ticks", what), part("full_spectral", what))
            for what in ("cells", "macros", "pads")}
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

    def macro_estimate(name, only=None):
        window = results[name]
        cycles = window["window_ns"] / PERIOD_NS
        total = 0.0
        for instance, (master, watts) in window["macros"].items():
            if only is not None and not only.match(instance):
                continue
            if master in per_access:
                total += window["enables"].get(instance, 0.0) * cycles * per_access[master] / (window["window_ns"] * 1e-9)
            else:
                total += watts
        return total

    estimate = {name: macro_estimate(name) for name in WINDOWS}
    full_macros_estimate = frame_average(estimate["full_ticks"], estimate["full_spectral"])
    full_core_estimate = full["cells"] + full_macros_estimate
    partial_core_estimate = part("partial", "cells") + estimate["partial"]
    partial_ratio_estimate = partial_core_estimate / full_core_estimate

    lines = []
    lines.append("Workload power by window")
    lines.append("========================")
    lines.append("")
    lines.append("Generated by tools/workload_power.py (``make power-reports``) from the sign-off command's power check, one")
    with open(args.config, "rb") as handle:
        layout_folder = os.path.dirname(tomllib.load(handle)["files"]["def"])
    lines.append(f"run per window, on the layout in {layout_folder}; do not edit by hand. Run {args.run}, on the layout")
    lines.append(f"built from commit {commit}" + (" with uncommitted changes to its sources." if changed else "."))
    lines.append("")
    lines.append("Windows")
    lines.append("-------")
    lines.append("")
    rows = []
    for name in WINDOWS:
        totals = results[name]["totals"]
        shares = ", ".join(f"{u} {mw(v)}" for u, v in results[name]["units"].most_common(5))
        workload, start, end, _ = WINDOWS[name]
        rows.append([f"{name} (``{workload}``, ``{start}`` to ``{end}``, {results[name]['window_ns']:.0f} ns)",
                     mw(sum(totals.values())), mw(totals["cells"]), mw(totals["macros"]), mw(totals["pads"]), shares])
    table(lines, ["Window", "Total (mW)", "Standard cells (mW)", "SRAM macros, power check (mW)", "Pads (mW)",
                  "Largest shares (mW)"], rows)
    lines.append("The peak-current window is the lane burst of one full-load tick: "
                 f"{mw(sum(results['peak']['totals'].values()))} mW in all, standard cells {mw(part('peak', 'cells'))} mW, "
                 f"SRAM macros {mw(part('peak', 'macros'))} mW, pads {mw(part('peak', 'pads'))} mW, over "
                 f"{results['peak']['window_ns']:.0f} ns.")
    lines.append("")

    lines.append("Loads by unit")
    lines.append("-------------")
    lines.append("")
    lines.append(f"Full load is the frame average: {FRAME_TICKS - SPECTRAL_TICKS} ticks as in the window full_ticks and "
                 f"{SPECTRAL_TICKS} ticks as in the window full_spectral. Partial load and idle are their windows' averages.")
    lines.append("")
    for what, title in (("cells", "Standard cells"), ("macros", "SRAM macros, power check"), ("pads", "Pads")):
        names = set()
        for name in ("full_ticks", "full_spectral", "partial", "idle"):
            names.update(u for u, v in results[name]["by_kind"][what].items() if v > 0.0)
        full_units = {u: frame_average(results["full_ticks"]["by_kind"][what][u],
                                       results["full_spectral"]["by_kind"][what][u]) for u in names}
        rows = []
        for u in sorted(names, key=lambda x: -full_units[x]):
            rows.append([u, mw(full_units[u]), mw(results["partial"]["by_kind"][what][u]),
                         mw(results["idle"]["by_kind"][what][u])])
        rows.append(["total", mw(full[what]), mw(part("partial", what)), mw(part("idle", what))])
        lines.append(f"{title} (mW):")
        lines.append("")
        table(lines, ["Unit", "Full load", "Partial load", "Idle"], rows)

    lines.append("Ratios")
    lines.append("------")
    lines.append("")
    table(lines, ["Ratio", "Specification's limit", "Measured (power check)"], [
        ["idle to full load, standard cells", f"at most {IDLE_LIMIT:.0%}",
         f"{100 * idle_ratio:.1f}% ({mw(part('idle', 'cells'))} / {mw(full['cells'])} mW): "
         f"{'met' if idle_ratio <= IDLE_LIMIT else 'not met'}"],
        ["partial to full load, core with SRAMs", f"at most {PARTIAL_LIMIT:.0%}",
         f"{100 * partial_ratio:.1f}% ({mw(core('partial'))} / {mw(full_core)} mW): "
         f"{'met' if partial_ratio <= PARTIAL_LIMIT else 'not met'}"],
    ])
    # watts times nanoseconds gives nanojoules
    lines.append(f"Idle standard cells per tick: {part('idle', 'cells') * TICK_NS:.2f} nJ ({mw(part('idle', 'cells'))} mW "
                 f"over {TICK_NS / 1000:.0f} us); the idle ratio allows {IDLE_LIMIT * full['cells'] * TICK_NS:.2f} nJ "
                 f"({IDLE_LIMIT:.0%} of the full load's {full['cells'] * TICK_NS:.2f} nJ of standard cells a tick).")
    lines.append("")

    lines.append("SRAM macros priced by access (estimate)")
    lines.append("---------------------------------------")
    lines.append("")
    lines.append("The power check prices an SRAM macro by the average activity of its pins over the window, so the same")
    lines.append("accesses cost more energy in a short window than in a long one. The lane burst of one tick in the")
    lines.append("peak-current window and in the window ``tick`` (the 10 us tick before it, which holds one burst of the")
    lines.append("same work) shows it, lane context macros alone:")
    lines.append("")
    rows = []
    for name in ("peak", "tick", "full_ticks"):
        window = results[name]
        cycles = window["window_ns"] / PERIOD_NS
        count = sum(window["enables"].get(i, 0.0) * cycles for i in window["macros"] if LANE_MACROS.match(i))
        joules = sum(w for i, (m, w) in window["macros"].items() if LANE_MACROS.match(i)) * window["window_ns"] * 1e-9
        rows.append([name, f"{window['window_ns']:.0f}", f"{count:.0f}", f"{joules * 1e9:.2f}",
                     f"{joules / count * 1e12:.1f}" if count >= 1.0 else "no access"])
    table(lines, ["Window", "Length (ns)", "Lane macro accesses", "Energy, power check (nJ)",
                  "Energy per access, power check (pJ)"], rows)
    lines.append("The figures below marked as estimates count each macro's accesses in each window (the duty of its")
    lines.append("memory enables in the activity that the check used, times the window's cycles) and price them at the")
    lines.append("check's own energy per access in the peak-current window, where the macros are enabled in nearly every")
    lines.append("cycle; macro kinds idle in that window keep the check's figure. They are the project's estimate, not the")
    lines.append("check's figure.")
    lines.append("")
    table(lines, ["Macro kind", "Energy per access in the peak window (pJ)"],
          [[master, f"{per_access[master] * 1e12:.1f}"] for master in sorted(per_access)])
    table(lines, ["Window", "Macros, power check (mW)", "Macros, priced by access (mW, estimate)"],
          [[name, mw(part(name, "macros")), mw(estimate[name])] for name in WINDOWS])
    lines.append(f"Estimate: with the macros priced by access, the full load's frame average core power is "
                 f"{mw(full_core_estimate)} mW and partial load's {mw(partial_core_estimate)} mW: partial to full "
                 f"{100 * partial_ratio_estimate:.1f}% ({'within' if partial_ratio_estimate <= PARTIAL_LIMIT else 'above'} "
                 f"the {PARTIAL_LIMIT:.0%} allowed).")
    lines.append("")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines))
    print("\n".join(lines))
    met, line = ratio_verdict(idle_ratio, partial_ratio)
    print(line)
    return 0 if met else 1


if __name__ == "__main__":
    sys.exit(main())
