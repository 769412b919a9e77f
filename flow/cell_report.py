"""Cells of a flat netlist by unit of the core: count, registers, clock gates and area."""

import argparse
import gzip
import re
import sys
from collections import defaultdict
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
CELL = re.compile(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)")
AREA = re.compile(r"^\s*area\s*:\s*([0-9.eE+-]+)")


def read_areas(liberty_files):
    areas = {}
    for path in liberty_files:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        with opener(path, "rt") as text:
            for line in text:
                match = CELL.match(line)
                if match:
                    cell = match.group(1)
                    continue
                match = AREA.match(line)
                if match and cell and cell not in areas:
                    areas[cell] = float(match.group(1))
    return areas


def unit_of(name, core):
    """The first instance below the core; generate blocks (g_*) on the way are passed over."""
    parts = name.split(".")
    if parts[0] != core:
        return "(chip level)"
    for part in parts[1:-1]:
        if part.startswith("u_"):
            return part
    return "(core level)"


def kind_of(master):
    if master.startswith("RM_IHPSG13"):
        return "macro"
    if master.startswith("sg13g2_IOPad") or master in ("sg13g2_Corner",) or master.startswith("sg13g2_Filler"):
        return "pad"
    if master.startswith("sg13g2_slgcp") or master.startswith("sg13g2_lgcp"):
        return "gate"
    if re.match(r"sg13g2_s?df", master):
        return "register"
    if re.match(r"sg13g2_dl", master) and not master.startswith("sg13g2_dlygate"):
        return "latch"
    return "logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--liberty", action="append", default=[], help="Liberty file for cell areas")
    parser.add_argument("--core", default="u_core", help="instance name of the core")
    parser.add_argument("--output", help="file for the table (default: standard output)")
    args = parser.parse_args()

    areas = read_areas(args.liberty)
    masters = set(areas)
    table = defaultdict(lambda: defaultdict(float))
    missing = set()
    with open(args.netlist) as text:
        for line in text:
            match = INSTANCE.match(line)
            if not match:
                continue
            master, name = match.groups()
            if master in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            if masters and master not in masters:
                missing.add(master)
                continue
            name = name.lstrip("\\")
            row = table[unit_of(name, args.core)]
            kind = kind_of(master)
            row[kind] += 1
            if kind not in ("macro", "pad"):
                row["cells"] += 1
                row["area"] += areas.get(master, 0.0)
            else:
                row[kind + "_area"] += areas.get(master, 0.0)
    if missing:
        sys.exit(f"cells without a Liberty view: {' '.join(sorted(missing))}")
    if not table:
        sys.exit(f"no cell instances found in {args.netlist}")

    header = ("unit", "cells", "registers", "gates", "latches", "cell area um2", "macros")
    rows = []
    total = defaultdict(float)
    for unit in sorted(table):
        row = table[unit]
        for key, value in row.items():
            total[key] += value
        rows.append((unit, int(row["cells"]), int(row["register"]), int(row["gate"]), int(row["latch"]),
                     f"{row['area']:.0f}", int(row["macro"])))
    rows.append(("total", int(total["cells"]), int(total["register"]), int(total["gate"]), int(total["latch"]),
                 f"{total['area']:.0f}", int(total["macro"])))
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    lines = ["  ".join(str(cell).rjust(width) if column else str(cell).ljust(width)
                       for column, (cell, width) in enumerate(zip(row, widths)))
             for row in [header] + rows]
    lines.append("")
    lines.append(f"pads: {int(total['pad'])}, macro area {total['macro_area']:.0f} um2")
    report = "\n".join(lines) + "\n"
    if args.output:
        Path(args.output).write_text(report)
    print(report, end="")


if __name__ == "__main__":
    main()
