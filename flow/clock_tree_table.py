"""Table of the clock trees as built, from the reports of flow/clock_tree_report.tcl.

Reads one TSV for each mode and corner (REPORTS/MODE_CORNER.tsv), checks that the set is complete, and writes the
table as reStructuredText. The modes, their constraints and the corners are the sign-off configuration's ([[mode]]
and [[corner]]); the clocks of each mode are those that its constraints create. The check fails (exit 1, with the
reason) where:

- a mode and corner has no report, or a report names another mode or corner than its file;
- a report ends before its end record, or its record count is not the one that the end record gives;
- a record has the wrong number of fields, or a figure that does not parse as a number;
- a clock of the mode's constraints is missing from a report, or a report holds a clock that they do not create;
- a clock reaches no sink, or the sinks of the clocks do not add up to the register clock pins of the layout;
- a register clock pin is reached by no clock, or a clock net with routed wires has no parasitics;
- the branches, their sink counts or their cells differ between the corners of one mode (the layout is one);
- the figures of a branch contradict each other (a minimum above the maximum, a negative insertion delay, a
  missing slew).

    python3 flow/clock_tree_table.py --config signoff/avs_chip.toml --reports DIR --run NAME --commit COMMIT
        --output runs/clock_trees.rst [--command WORDS]
"""

import argparse
import math
import os
import re
import sys
import textwrap
import tomllib
from pathlib import Path

FIELDS = {
    "meta": 3,
    "clock": 8,
    "check": 3,
    "unwired_net": 2,
    "reconvergent": 3,
    "branch": 20,
    "cells": 7,
    "board": 4,
    "stop": 5,
    "stop_only_cell": 4,
    "idle_cell": 4,
    "end": 2,
}
CHECKS = ("register_clock_pins", "unreached_register_clock_pins", "wired_clock_nets_without_parasitics",
          "unwired_clock_nets", "cells_serving_only_stops", "cells_without_loads")
METAS = ("mode", "corner", "database", "spef", "constraints", "liberty", "root_gates")
STOPS = {
    "clock_pin_without_check": "clock pins with no register check",
    "gate_shut": "clock gates that the mode shuts",
    "not_passed": "inputs that pass the clock no further",
    "no_timing_view": "cells with no timing view and no output",
    "output_port": "output ports",
}
PARTS = ("all", "always_on", "always_on_gated", "gated", "root", "register_level")


class ReportError(Exception):
    pass


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise ReportError(f"{where}: cannot parse '{text}' as a number")
    if not math.isfinite(value):
        raise ReportError(f"{where}: '{text}' is not a finite number")
    return value


def count(text, where):
    try:
        return int(text)
    except ValueError:
        raise ReportError(f"{where}: cannot parse '{text}' as a count")


def sdc_clocks(path):
    """Names of the clocks that a constraints file creates."""
    names = []
    text = Path(path).read_text()
    for line in text.splitlines():
        words = line.split("#", 1)[0].split()
        if not words or words[0] not in ("create_clock", "create_generated_clock"):
            continue
        if "-name" in words:
            names.append(words[words.index("-name") + 1])
        else:
            match = re.search(r"get_ports\s+\{?\s*(\S+?)\s*\}?\]", line)
            if match is None:
                raise ReportError(f"{path}: a clock without -name or port: {line.strip()}")
            names.append(match.group(1))
    if not names:
        raise ReportError(f"{path}: the constraints create no clock")
    return names


def sdc_late_derates(path):
    """The late derates that a constraints file sets, as text."""
    derates = []
    for line in Path(path).read_text().splitlines():
        words = line.split("#", 1)[0].split()
        if words[:2] == ["set_timing_derate", "-late"] and len(words) >= 4:
            derates.append(f"{words[3].lstrip('-').replace('_', ' ')} {words[2]}")
    return ", ".join(derates) if derates else "none"


def read_report(path, mode, corner):
    """Records of one report, checked for form: a dict of lists by record type."""
    if not path.exists():
        raise ReportError(f"no report of mode {mode} at corner {corner} ({path})")
    records = {kind: [] for kind in FIELDS}
    seen = 0
    ended = None
    for number_of_line, line in enumerate(path.read_text().splitlines(), 1):
        where = f"{path}:{number_of_line}"
        if line.startswith("#") or not line.strip():
            continue
        if ended is not None:
            raise ReportError(f"{where}: a record after the end record")
        fields = line.split("\t")
        kind = fields[0]
        if kind not in FIELDS:
            raise ReportError(f"{where}: unknown record '{kind}'")
        if len(fields) != FIELDS[kind]:
            raise ReportError(f"{where}: a {kind} record with {len(fields)} fields, not {FIELDS[kind]}")
        if kind == "end":
            ended = count(fields[1], where)
            continue
        seen += 1
        records[kind].append((where, fields[1:]))
    if ended is None:
        raise ReportError(f"{path}: the report ends before its end record")
    if ended != seen:
        raise ReportError(f"{path}: {seen} records, where the end record gives {ended}")
    meta = {}
    for where, (key, value) in records["meta"]:
        meta.setdefault(key, []).append(value)
    for key in METAS:
        if key not in meta:
            raise ReportError(f"{path}: no meta record '{key}'")
    if meta["mode"] != [mode] or meta["corner"] != [corner]:
        raise ReportError(f"{path}: the report is of mode {meta['mode'][0]} at corner {meta['corner'][0]}, "
                          f"not of mode {mode} at corner {corner}")
    return records, meta


def parse_report(path, mode, corner, clocks):
    records, meta = read_report(path, mode, corner)
    checks = {}
    for where, (name, value) in records["check"]:
        checks[name] = count(value, where)
    for name in CHECKS:
        if name not in checks:
            raise ReportError(f"{path}: no check record '{name}'")
    found = {}
    for where, fields in records["clock"]:
        name, _, period, _, sources, _, sinks = fields
        found[name] = {"period": number(period, where), "sources": sources, "sinks": count(sinks, where)}
    for name in clocks:
        if name not in found:
            raise ReportError(f"clock {name} of mode {mode} is missing from the report at corner {corner} ({path})")
    for name in found:
        if name not in clocks:
            raise ReportError(f"{path}: clock {name} is not created by the constraints of mode {mode}")
    branches = {}
    for where, fields in records["branch"]:
        clock, tree, part = fields[0:3]
        if clock not in found:
            raise ReportError(f"{where}: a branch of clock {clock}, which has no clock record")
        if part.split(":", 1)[0] not in PARTS:
            raise ReportError(f"{where}: unknown branch '{part}'")
        sinks = count(fields[3], where)
        late_min, late_max, late_mean, early_min, early_max = [number(text, where) for text in fields[4:9]]
        net_slew = number(fields[9], where)
        sink_slew = number(fields[11], where)
        inverted = count(fields[15], where)
        macros = count(fields[16], where)
        if macros == sinks:
            if fields[17] != "-" or fields[18] != "-":
                raise ReportError(f"{where}: register arrivals given for a branch of SRAM clock pins alone")
            register_min = register_max = None
        else:
            register_min = number(fields[17], where)
            register_max = number(fields[18], where)
            if not late_min <= register_min <= register_max <= late_max:
                raise ReportError(f"{where}: register arrivals {register_min} to {register_max} lie outside the "
                                  f"branch's {late_min} to {late_max}")
        if sinks <= 0:
            raise ReportError(f"{where}: a branch without sinks")
        if not 0.0 <= late_min <= late_mean <= late_max or not 0.0 <= early_min <= early_max:
            raise ReportError(f"{where}: arrivals out of order (late {late_min} {late_mean} {late_max}, "
                              f"early {early_min} {early_max})")
        if not (net_slew > 0.0 and sink_slew > 0.0 and fields[10] and fields[12]):
            raise ReportError(f"{where}: a branch without a slew")
        key = (clock, tree, part)
        if key in branches:
            raise ReportError(f"{where}: branch {clock} {tree} {part} given twice")
        branches[key] = {
            "sinks": sinks, "late_min": late_min, "late_max": late_max, "late_mean": late_mean,
            "early_min": early_min, "early_max": early_max, "net_slew": net_slew, "net_slew_pin": fields[10],
            "sink_slew": sink_slew, "sink_slew_pin": fields[12], "late_min_pin": fields[13],
            "late_max_pin": fields[14], "inverted": inverted, "macros": macros,
            "register_min": register_min, "register_max": register_max, "cells": {},
        }
    for name, clock in found.items():
        key = (name, "*", "all")
        if key not in branches:
            raise ReportError(f"{path}: clock {name} has no record of all its sinks")
        if clock["sinks"] <= 0 or branches[key]["sinks"] != clock["sinks"]:
            raise ReportError(f"{path}: clock {name} reaches {clock['sinks']} sinks, its branch of all sinks "
                              f"{branches[key]['sinks']}")
    for where, fields in records["cells"]:
        clock, tree, part, kind, cell_type, number_of_cells = fields
        key = (clock, tree, part)
        if key not in branches:
            raise ReportError(f"{where}: cells of a branch that has no branch record")
        branches[key]["cells"][(kind, cell_type)] = count(number_of_cells, where)
    total = sum(clock["sinks"] for clock in found.values())
    if checks["unreached_register_clock_pins"] != 0:
        raise ReportError(f"{path}: {checks['unreached_register_clock_pins']} register clock pins are reached by no "
                          f"clock")
    if total != checks["register_clock_pins"]:
        raise ReportError(f"{path}: the clocks reach {total} sinks of {checks['register_clock_pins']} register "
                          f"clock pins")
    if checks["wired_clock_nets_without_parasitics"] != 0:
        raise ReportError(f"{path}: {checks['wired_clock_nets_without_parasitics']} clock nets with routed wires "
                          f"have no parasitics")
    if checks["unwired_clock_nets"] != len(records["unwired_net"]):
        raise ReportError(f"{path}: {checks['unwired_clock_nets']} nets without routed wires counted, "
                          f"{len(records['unwired_net'])} listed")
    board = {}
    for where, (clock, source, slew) in records["board"]:
        board[clock] = (source, number(slew, where))
    stops = {}
    for where, (clock, pin, cell_type, reason) in records["stop"]:
        if reason not in STOPS:
            raise ReportError(f"{where}: unknown reason '{reason}' where a clock ends")
        stops.setdefault(clock, {}).setdefault(reason, []).append((pin, cell_type))
    stop_only = [fields for where, fields in records["stop_only_cell"]]
    idle = [fields for where, fields in records["idle_cell"]]
    if checks["cells_serving_only_stops"] != len(stop_only) or checks["cells_without_loads"] != len(idle):
        raise ReportError(f"{path}: the counts of cells without sinks differ from the cells listed")
    reconvergent = [fields for where, fields in records["reconvergent"]]
    return {"meta": meta, "checks": checks, "clocks": found, "branches": branches, "board": board,
            "stops": stops, "stop_only": stop_only, "idle": idle, "reconvergent": reconvergent,
            "unwired": [fields[0] for where, fields in records["unwired_net"]]}


def compare_corners(mode, reports, corners):
    """The layout is one: branches, sink counts and cells must agree between the corners of a mode."""
    first = reports[corners[0]]
    for corner in corners[1:]:
        other = reports[corner]
        if set(first["branches"]) != set(other["branches"]):
            missing = sorted(set(first["branches"]) ^ set(other["branches"]))
            raise ReportError(f"mode {mode}: the branches at {corners[0]} and {corner} differ: "
                              f"{' '.join('/'.join(key) for key in missing[:3])}")
        for key, branch in first["branches"].items():
            if branch["sinks"] != other["branches"][key]["sinks"]:
                raise ReportError(f"mode {mode}: branch {'/'.join(key)} has {branch['sinks']} sinks at "
                                  f"{corners[0]} and {other['branches'][key]['sinks']} at {corner}")
            if branch["cells"] != other["branches"][key]["cells"]:
                raise ReportError(f"mode {mode}: the cells of branch {'/'.join(key)} differ between {corners[0]} "
                                  f"and {corner}")


# the table
def ordered_branches(branches, clocks):
    """Rows in order: each clock, its trees (the source's first), their parts."""
    rows = []
    for clock in clocks:
        keys = [key for key in branches if key[0] == clock]
        trees = sorted({tree for _, tree, _ in keys if tree != "*"}, key=lambda tree: (tree != "-", tree))
        rows.append((clock, "*", "all"))
        for tree in trees:
            parts = [part for _, key_tree, part in keys if key_tree == tree]

            def rank(part):
                base = part.split(":", 1)[0]
                return (PARTS.index(base), part)

            for part in sorted(parts, key=rank):
                # a tree that holds every sink of its clock repeats the clock's row
                if part == "all" and len(trees) == 1:
                    continue
                rows.append((clock, tree, part))
    return rows


def label(key, several_trees):
    clock, tree, part = key
    if tree == "*":
        return f"{clock}: every sink"
    words = {
        "all": "every sink",
        "always_on": "always-on group (no gate)",
        "always_on_gated": "register-level gates of the always-on group",
        "gated": "behind the unit root gates",
        "register_level": "register-level gates behind the unit root gates",
    }
    if part.startswith("root:"):
        text = f"root gate {part.split(':', 1)[1]}"
    elif part.startswith("always_on_gated:"):
        text = f"register-level gate {part.split(':', 1)[1]} of the always-on group"
    else:
        text = words[part]
    if tree != "-":
        where = f", behind {tree}"
    elif several_trees:
        where = ", no mux on the path"
    else:
        where = ""
    return f"{clock}{where}: {text}"


def list_table(caption, header, rows, widths=None):
    lines = [f".. list-table:: {caption}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        for cell in row[1:]:
            lines.append(f"     - {cell}")
    lines.append("")
    return lines


def skew_text(branch):
    skew = branch["late_max"] - branch["late_min"]
    text = f"{skew:.3f}"
    if branch["macros"] and branch["register_min"] is not None:
        text += f" ({branch['register_max'] - branch['register_min']:.3f} without SRAM pins)"
    return text


def cells_text(cells, kinds):
    items = [f"{cell_type} {number}" for (kind, cell_type), number in sorted(cells.items()) if kind in kinds]
    return ", ".join(items) if items else "none"


def shown(path):
    """A path as the table gives it: inside the checkout as it is, the tools' and the kit's from their variables,
    any other by its last two parts below BUILD, a build folder outside the checkout."""
    absolute = Path(path)
    if not absolute.is_absolute():
        return path
    try:
        return str(absolute.relative_to(Path.cwd()))
    except ValueError:
        pass
    for variable in ("FLOW_HOME", "PDK_ROOT"):
        root = os.environ.get(variable)
        if root:
            try:
                return f"${variable}/{absolute.relative_to(Path(root))}"
            except ValueError:
                pass
    return "BUILD/" + "/".join(absolute.parts[-2:])


def write_table(args, modes, corners, reports):
    lines = []
    title = "Clock trees of the routed layout"
    lines += [title, "=" * len(title), ""]
    lines += [
        f"Generated by flow/clock_tree_table.py from the reports of flow/clock_tree_report.tcl ({args.command}); do "
        f"not edit by hand. Run {args.run}, on the layout of commit {args.commit}.",
        "",
    ]
    first = reports[modes[0][0]][corners[0]]["meta"]
    lines += [
        "Each mode was timed at each corner in a session of its own: the routed database, the corner's Liberty views "
        "of cells, pads and SRAMs, the mode's constraints with every clock propagated, and the corner's extracted "
        "SPEF. A clock's network is traced from its source forward through every cell at whose output the same clock "
        "arrives; a sink is an input pin whose Liberty port is a register clock (flops, latches, SRAM clock pins). "
        "The figures are those of the layout as it stands; none of them is a limit.",
        "",
        "- Insertion delay: the arrival of the rising transition at the sink pin less the time of the clock edge at "
        "the clock's source port (the board net and the pad included), late (max) timing with the mode's late "
        "derates (given under each mode), over the branch's sinks: the earliest, the latest and the mean.",
        "- Skew: the latest insertion delay less the earliest over the branch's sinks (late timing both); where the "
        "branch holds SRAM clock pins, the same over its flops and latches alone follows in brackets. This is the "
        "spread of arrivals, not the skew between the two ends of a timed path.",
        "- Largest slew: the largest transition (rise or fall, late) on the pins of the network from the chip side of "
        "the clock pad to the branch's sinks, and at the sink pins alone. The board net between the port and the pad "
        "is given apart.",
        "- Cells: the cells that serve only the branch's sinks (a clock's row: every cell of its network), by kind "
        "and type; the same at every corner of a mode.",
        "",
        f"Unit root gates are the clock gates whose names match ``{first['root_gates'][0]}``, the pattern by which "
        "the tree stage finds them. A register-level gate of the always-on group is a first gate on a path that is not a unit root gate. "
        "A tree behind a test clock mux is given apart.",
        "",
        "Inputs of the run (BUILD: a build folder outside the checkout, named on make's command line):",
        "",
        f"- database: {shown(first['database'][0])}",
    ]
    for mode, sdc in modes:
        lines.append(f"- mode {mode}: {sdc}")
    for corner in corners:
        meta = reports[modes[0][0]][corner]["meta"]
        liberty = ", ".join(shown(path) for path in meta["liberty"])
        lines.append(f"- corner {corner}: SPEF {shown(meta['spef'][0])}; Liberty {liberty}")
    lines.append("")
    for mode, sdc in modes:
        by_corner = reports[mode]
        base = by_corner[corners[0]]
        clocks = list(base["clocks"])
        keys = ordered_branches(base["branches"], clocks)
        several = {name: len({tree for clock, tree, _ in base["branches"] if clock == name and tree != "*"}) > 1
                   for name in clocks}
        heading = f"Mode {mode}"
        lines += [heading, "-" * len(heading), ""]
        clock_words = ", ".join(f"{name} ({clock['period']:g} ns, {clock['sinks']} sinks)"
                                for name, clock in base["clocks"].items())
        lines += [f"Clocks: {clock_words}. Late derates of the constraints: {sdc_late_derates(sdc)}.", ""]
        header = ["Clock and branch", "Sinks"]
        for corner in corners:
            header += [f"Insertion delay (ns), {corner}", f"Skew (ns), {corner}"]
        rows = []
        for key in keys:
            row = [label(key, several[key[0]]), str(base["branches"][key]["sinks"])]
            for corner in corners:
                branch = by_corner[corner]["branches"][key]
                row += [f"{branch['late_min']:.3f} to {branch['late_max']:.3f}, mean {branch['late_mean']:.3f}",
                        skew_text(branch)]
            rows.append(row)
        lines += list_table(f"Insertion delay and skew, mode {mode} (run {args.run})", header, rows)
        header = ["Clock and branch"]
        for corner in corners:
            header += [f"Largest slew on the network (ns), {corner}", f"At the sinks (ns), {corner}"]
        rows = []
        for key in keys:
            row = [label(key, several[key[0]])]
            for corner in corners:
                branch = by_corner[corner]["branches"][key]
                row += [f"{branch['net_slew']:.3f}", f"{branch['sink_slew']:.3f}"]
            rows.append(row)
        lines += list_table(f"Largest slew, mode {mode} (run {args.run})", header, rows)
        slow = corners[0]
        lines.append(f"Pins of the largest slews at {slow}:")
        lines.append("")
        for key in keys:
            if key[1] != "*":
                continue
            branch = by_corner[slow]["branches"][key]
            source, board_slew = by_corner[slow]["board"].get(key[0], ("?", float("nan")))
            lines.append(f"- {key[0]}: network {branch['net_slew']:.3f} ns at {branch['net_slew_pin']}, sinks "
                         f"{branch['sink_slew']:.3f} ns at {branch['sink_slew_pin']}; board net at {source} "
                         f"{board_slew:.3f} ns")
        lines.append("")
        header = ["Clock and branch", "Buffers, inverters and delay cells", "Clock gates", "Pads and logic"]
        rows = []
        for key in keys:
            cells = base["branches"][key]["cells"]
            rows.append([label(key, several[key[0]]), cells_text(cells, ("buffer", "inverter")),
                         cells_text(cells, ("gate",)), cells_text(cells, ("pad", "logic"))])
        lines += list_table(f"Cells of the clock networks, mode {mode} (run {args.run})", header, rows)
        notes = []
        for name in clocks:
            for reason, pins in sorted(base["stops"].get(name, {}).items()):
                types = {}
                for pin, cell_type in pins:
                    types[cell_type] = types.get(cell_type, 0) + 1
                type_words = ", ".join(f"{cell_type} {number}" for cell_type, number in sorted(types.items()))
                names = sorted(pin for pin, _ in pins)
                plural = "pin" if len(pins) == 1 else "pins"
                notes.append(f"{name}: {len(pins)} {plural} where the clock ends, {STOPS[reason]} ({type_words}): "
                             f"{', '.join(names[:4])}{', ...' if len(names) > 4 else ''}")
        for clock, cell, cell_type in base["stop_only"]:
            notes.append(f"{clock}: {cell} ({cell_type}) drives only pins where the clock ends")
        for clock, cell, cell_type in base["idle"]:
            notes.append(f"{clock}: {cell} ({cell_type}) drives no load")
        for clock, cell in base["reconvergent"]:
            notes.append(f"{clock} reaches {cell} twice; its sinks are counted once")
        for corner in corners:
            for key, branch in by_corner[corner]["branches"].items():
                if branch["inverted"] and key[1] == "*":
                    notes.append(f"{key[0]} at {corner}: {branch['inverted']} sinks take their rising transition "
                                 f"from the falling edge at the source")
        if base["unwired"]:
            notes.append(f"nets without routed wires, timed by their pins' capacitance: {', '.join(base['unwired'])} "
                         f"(the pad nets)")
        if notes:
            lines += [f"Where the clocks of mode {mode} end and what they drive besides sinks:", ""]
            lines += [f"- {note}" for note in notes]
            lines.append("")
    Path(args.output).write_text("\n".join(wrapped(lines)) + "\n")


def wrapped(lines, width=118):
    """Paragraphs and list items folded to the width; tables, titles and blank lines as they are."""
    result = []
    for line in lines:
        if len(line) <= width or line.startswith((" ", ".. ")):
            result.append(line)
        elif line.startswith("- "):
            result += textwrap.wrap(line, width, subsequent_indent="  ", break_on_hyphens=False,
                                    break_long_words=False)
        else:
            result += textwrap.wrap(line, width, break_on_hyphens=False, break_long_words=False)
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--config", required=True, help="sign-off configuration: its modes and corners")
    parser.add_argument("--reports", required=True, help="folder of the TSVs, MODE_CORNER.tsv")
    parser.add_argument("--run", required=True, help="run name written into the table")
    parser.add_argument("--commit", required=True, help="commit that the layout was made from")
    parser.add_argument("--output", required=True)
    parser.add_argument("--command", default="make clock-tree-report", help="command named in the table")
    args = parser.parse_args()
    try:
        if not args.run.strip() or not args.commit.strip():
            raise ReportError("the run name and the layout's commit must be given")
        config = tomllib.loads(Path(args.config).read_text())
        corners = [corner["name"] for corner in config.get("corner", [])]
        modes = []
        for mode in config.get("mode", []):
            sdcs = mode.get("sdc", [])
            if len(sdcs) != 1:
                raise ReportError(f"{args.config}: mode {mode.get('name')} has {len(sdcs)} constraints files, not 1")
            modes.append((mode["name"], sdcs[0]))
        if not corners or not modes:
            raise ReportError(f"{args.config}: no corner or no mode")
        reports = {}
        for mode, sdc in modes:
            clocks = sdc_clocks(sdc)
            reports[mode] = {}
            for corner in corners:
                path = Path(args.reports) / f"{mode}_{corner}.tsv"
                reports[mode][corner] = parse_report(path, mode, corner, clocks)
            compare_corners(mode, reports[mode], corners)
        write_table(args, modes, corners, reports)
    except (ReportError, OSError, tomllib.TOMLDecodeError) as error:
        print(f"clock tree table: FAIL {error}")
        return 1
    total = sum(len(reports[mode][corner]["branches"]) for mode, _ in modes for corner in corners)
    print(f"clock tree table: {len(modes)} modes at {len(corners)} corners, {total} branch records, every clock "
          f"present; wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
