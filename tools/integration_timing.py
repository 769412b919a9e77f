#!/usr/bin/env python3
"""Timing tables of the integration notes, generated from the reports of one sign-off run.

The script reads a sign-off run folder and writes a reStructuredText file with three parts, which the integration
notes include between the comments that mark them:

- clock arrival: the mean clock arrival at the registers that serve the ports, for each mode, clock and corner. The
  figure is the sign-off clock check's own (report.json, figure clock_arrival_CLOCK_MODE_CORNER_ns); the number of
  port registers is read from the text of the same check's item port_skew/MODE/CORNER/CLOCK.
- functional pins: the worst slack at each group of pins in the functional mode over the corners, late checks (setup,
  recovery, output setup) and early checks (hold, removal, output hold) apart, each with its corner, its check and its
  pin, and how the port-budget audit finds the pins timed.
- test modes: the worst slack of each mode and corner, and the same pin table for each test mode.

Where each figure comes from:

- slack at a pin: the per-end slack lines of the timing report of each mode and corner (timing/MODE/CORNER/sta.tsv,
  'slack SIDE CHECK IS_PORT SLACK END START'): an output's lines end at its port, an input's start at it. The report
  keeps the worst path of each end in each path group, so a pin whose every end lists a worse path from another start
  has no line of its own; the table says so at that pin.
- worst slack of a mode and corner: the lines 'worst max' and 'worst min' of the same report.
- how a pin is timed: the port-budget audit of the mode (timing/MODE/CORNER/audit.tsv, run at one corner of each
  mode): the lines 'after-port' (late checks) and 'after-hold' (early checks) give, for each port, whether its paths
  are clocked or bounded by a maximum delay, with the launch and capture clocks, after the constraints' path
  exceptions; the lines 'before-port' and 'before-hold' give the same before the exceptions. A port with a line
  before and none after has had its check removed by a path exception; a port with neither has no path in the mode.
- which ports exist, which are clocks and which are held constant: the 'port' lines of the timing report.

The script only reads and tabulates: it runs no timing and judges no figure. It stops with exit status 1 and the
reason, and writes nothing, when a report, a mode, a corner, a port of a table row, a clock, a figure or a section it
needs is missing, when a report has no end line, or when a line that it reads does not parse. Every port that the
audit finds with a path must belong to a row, so a new port cannot drop out of the tables unseen.

Usage: tools/integration_timing.py RUN_FOLDER --run NAME [--output doc/integration_timing.rst]
       [--config signoff/avs_chip.toml]
"""

import argparse
import json
import math
import os
import re
import sys
import textwrap
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# the rows of each pin table: a title and the port names or bus patterns that it holds
ROWS = [
    ("Input link", ["ilink_frame", "ilink_data[*]"]),
    ("Output link", ["olink_frame", "olink_data[*]"]),
    ("SPI inputs", ["spi_mosi", "spi_csn"]),
    ("SPI output", ["spi_miso"]),
    ("Interrupt", ["irq"]),
    ("Frame sync", ["sync"]),
    ("Chip reset", ["rst_n"]),
    ("Scan inputs", ["scan_in[*]"]),
    ("Scan outputs", ["scan_out[*]"]),
]

SIDES = {"max": "late", "min": "early"}
AUDIT_KINDS = {"max": "port", "min": "hold"}
CORNER_NAME = re.compile(r"^(slow|typ|fast)_(\d+)p(\d+)V_(m?)(\d+)C$")
CORNER_WORD = {"slow": "slow", "typ": "typical", "fast": "fast"}
PORT_SKEW_TEXT = re.compile(r"(\d+) of (\d+) port registers over")


class Unreadable(Exception):
    """A report, section, port, corner or line that the tables need and that is missing or does not parse."""


def shown(path, root=ROOT):
    """The run folder as the generated file names it: relative to the checkout, never a path outside it."""
    if not os.path.isabs(path):
        return os.path.normpath(path)
    real = os.path.abspath(path)
    if real.startswith(root + os.sep):
        return os.path.relpath(real, root)
    parts = real.split(os.sep)
    if "build" in parts:
        at = len(parts) - 1 - parts[::-1].index("build")
        return os.path.join(*parts[at:]) + " of another checkout"
    return os.path.basename(real)


def read_config(path):
    """Modes and corners of the sign-off configuration."""
    try:
        with open(path, "rb") as handle:
            config = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise Unreadable(f"{path}: the sign-off configuration cannot be read: {error}")
    modes = [mode.get("name") for mode in config.get("mode", [])]
    corners = [corner.get("name") for corner in config.get("corner", [])]
    if not modes or None in modes:
        raise Unreadable(f"{path}: no [[mode]] with a name")
    if not corners or None in corners:
        raise Unreadable(f"{path}: no [[corner]] with a name")
    if modes[0] != "func":
        raise Unreadable(f"{path}: the first mode is {modes[0]}, not the functional mode func")
    for corner in corners:
        if not CORNER_NAME.match(corner):
            raise Unreadable(f"{path}: corner {corner} is not named as process_VOLTAGE_TEMPERATURE")
    return modes, corners


def corner_word(corner):
    return CORNER_WORD[CORNER_NAME.match(corner).group(1)]


def corner_legend(corner):
    kind, volts, fraction, minus, degrees = CORNER_NAME.match(corner).groups()
    sign = "-" if minus else ""
    return f"{CORNER_WORD[kind]} is {corner} ({volts}.{fraction} V, {sign}{degrees} °C)"


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise Unreadable(f"{where}: '{text}' is not a number")
    if not math.isfinite(value):
        raise Unreadable(f"{where}: '{text}' is not a finite number")
    return value


def read_lines(path, label):
    """The tab-separated lines of a sign-off report, which must end with its end line."""
    if not os.path.isfile(path):
        raise Unreadable(f"{label}: missing")
    with open(path, encoding="utf-8", errors="replace") as handle:
        lines = handle.read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines or lines[-1] != "end":
        raise Unreadable(f"{label}: cut off, it ends without its end line")
    return [(number_, line.split("\t")) for number_, line in enumerate(lines, 1)]


def read_report(folder):
    """report.json: version, verdict, the clock check's items and the figures."""
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        raise Unreadable("report.json: missing")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, json.JSONDecodeError) as error:
        raise Unreadable(f"report.json: does not parse: {error}")
    for key in ("version", "verdict", "figures", "checks"):
        if key not in report:
            raise Unreadable(f"report.json: no section '{key}'")
    clocks = report["checks"].get("clocks")
    if not isinstance(clocks, dict) or not isinstance(clocks.get("items"), list):
        raise Unreadable("report.json: no clocks check with items")
    items = {}
    for item in clocks["items"]:
        if not isinstance(item, dict) or "name" not in item or "text" not in item:
            raise Unreadable(f"report.json: a clocks item without name and text: {item}")
        items[item["name"]] = item["text"]
    return report, items


def arrivals(report, items, mode, corner, clocks):
    """{clock: (mean arrival in ns, port registers)} of one mode and corner."""
    found = {}
    for clock in clocks:
        key = f"clock_arrival_{clock}_{mode}_{corner}_ns"
        if key not in report["figures"]:
            raise Unreadable(f"report.json: no figure {key}")
        value = report["figures"][key]
        if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
            raise Unreadable(f"report.json: figure {key} is not a number: {value}")
        name = f"port_skew/{mode}/{corner}/{clock}"
        if name not in items:
            raise Unreadable(f"report.json: no clocks item {name}")
        match = PORT_SKEW_TEXT.search(items[name])
        if not match:
            raise Unreadable(f"report.json: clocks item {name} does not parse: {items[name]}")
        found[clock] = (float(value), int(match.group(2)))
    return found


def read_sta(folder, mode, corner):
    """The timing report of one mode and corner: ports, clocks, worst slack and per-end slack lines."""
    label = f"timing/{mode}/{corner}/sta.tsv"
    ports, clocks, worst, slacks = {}, [], {}, []
    for at, fields in read_lines(os.path.join(folder, label), label):
        kind = fields[0]
        where = f"{label} line {at}"
        if kind == "slack":
            if len(fields) != 7 or fields[1] not in SIDES or fields[3] not in ("0", "1") or not fields[5]:
                raise Unreadable(f"{where} does not parse: {chr(9).join(fields)}")
            slacks.append((fields[1], fields[2], fields[3] == "1", number(fields[4], where), fields[5], fields[6]))
        elif kind == "worst":
            if len(fields) != 3 or fields[1] not in SIDES:
                raise Unreadable(f"{where} does not parse: {chr(9).join(fields)}")
            worst[fields[1]] = number(fields[2], where)
        elif kind == "clock":
            if len(fields) < 4 or not fields[1]:
                raise Unreadable(f"{where} does not parse: {chr(9).join(fields)}")
            number(fields[2], where)
            clocks.append(fields[1])
        elif kind == "port":
            if (len(fields) < 6 or not fields[1] or fields[2] not in ("input", "output", "tristate", "bidirect")
                    or any(flag not in ("0", "1") for flag in fields[3:6])):
                raise Unreadable(f"{where} does not parse: {chr(9).join(fields)}")
            ports[fields[1]] = {"direction": fields[2], "constant": fields[4] == "1", "clock": fields[5] == "1"}
    if not ports:
        raise Unreadable(f"{label}: no port lines")
    if not clocks:
        raise Unreadable(f"{label}: no clock lines")
    for side in SIDES:
        if side not in worst:
            raise Unreadable(f"{label}: no 'worst {side}' line")
        if not any(line[0] == side for line in slacks):
            raise Unreadable(f"{label}: no slack lines of side {side}")
    return {"ports": ports, "clocks": clocks, "worst": worst, "slacks": slacks}


def read_audit(folder, mode, corners):
    """The port-budget audit of one mode: {(stage, side): {port: {(how, launch, capture)}}}."""
    found = []
    for corner in corners:
        label = f"timing/{mode}/{corner}/audit.tsv"
        if not os.path.exists(os.path.join(folder, label)):
            continue
        lines = {(stage, side): {} for stage in ("before", "after") for side in SIDES}
        for at, fields in read_lines(os.path.join(folder, label), label):
            for (stage, side), table in lines.items():
                if fields[0] != f"{stage}-{AUDIT_KINDS[side]}":
                    continue
                if (len(fields) != 6 or not fields[1] or fields[2] not in ("input", "output", "tristate", "bidirect")
                        or fields[3] not in ("clocked", "bounded")):
                    raise Unreadable(f"{label} line {at} does not parse: {chr(9).join(fields)}")
                table.setdefault(fields[1], set()).add((fields[3], fields[4], fields[5]))
        for stage in ("before", "after"):
            if not lines[(stage, "max")]:
                raise Unreadable(f"{label}: no {stage}-port lines")
        found.append((label, lines))
    if not found:
        raise Unreadable(f"timing/{mode}: no audit.tsv at any corner")
    label, lines = found[0]
    for other, more in found[1:]:
        if more != lines:
            raise Unreadable(f"{label} and {other} time the ports differently")
    return lines


def members(pattern, ports):
    """The ports of the report that a row's name or bus pattern holds."""
    if pattern.endswith("[*]"):
        base = re.escape(pattern[:-3])
        return sorted((port for port in ports if re.fullmatch(base + r"\[\d+\]", port)), key=bit_order)
    return [pattern] if pattern in ports else []


def bit_order(port):
    match = re.fullmatch(r"(.*)\[(\d+)\]", port)
    return (match.group(1), int(match.group(2))) if match else (port, -1)


def compact(ports):
    """Port names with whole buses written as NAME[HIGH:0]."""
    buses, single = {}, []
    for port in ports:
        match = re.fullmatch(r"(.*)\[(\d+)\]", port)
        if match:
            buses.setdefault(match.group(1), []).append(int(match.group(2)))
        else:
            single.append(port)
    words = [f"``{port}``" for port in single]
    for base, bits in buses.items():
        bits = sorted(bits)
        if bits == list(range(len(bits))) and len(bits) > 1:
            words.append(f"``{base}[{bits[-1]}:0]``")
        else:
            words += [f"``{base}[{bit}]``" for bit in bits]
    return ", ".join(words)


def signed(value):
    return f"{value:+.3f}"


def timed_as(kinds):
    words = []
    for how, launch, capture in sorted(kinds):
        clocks = launch if launch == capture else f"{launch} to {capture}"
        words.append(f"clocked by {clocks}" if how == "clocked" else f"bounded by a maximum delay ({clocks})")
    return " and ".join(words)


def cell(row_ports, side, mode, reports, audit, corners):
    """The text of one row's late or early cell."""
    before, after = audit[("before", side)], audit[("after", side)]
    ports = reports[corners[0]]["ports"]
    constant = [port for port in row_ports if ports[port]["constant"]]
    idle = [port for port in row_ports if port not in constant and port not in before and port not in after]
    removed = [port for port in row_ports if port in before and port not in after]
    timed = [port for port in row_ports if port in after]
    parts = []
    if timed:
        worst = None
        with_lines = set()
        without = []
        for corner in corners:
            found = None
            for line_side, check, is_port, slack, end, start in reports[corner]["slacks"]:
                if line_side != side:
                    continue
                if is_port and end in timed:
                    pin, word = end, f"{check} at"
                elif start in timed:
                    pin, word = start, f"{check} from"
                else:
                    continue
                with_lines.add(pin)
                if found is None or slack < found[0]:
                    found = (slack, word, pin)
            # The report keeps only the worst path of each end in each path group, so at a corner where every path
            # of these pins lies behind a worse path from another start, none of them has a line: say so.
            if found is None:
                without.append(corner)
                continue
            if worst is None or found[0] < worst[0]:
                worst = found + (corner,)
        kinds = set().union(*(after[port] for port in timed))
        if worst is None:
            parts.append(f"{compact(timed)}: timed ({timed_as(kinds)}), but no path of its own in the report at "
                         f"any corner")
        else:
            slack, word, pin, corner = worst
            parts.append(f"{signed(slack)} ({corner_word(corner)}): {word} ``{pin}``, {timed_as(kinds)}")
            if without:
                parts.append(f"no path of these pins of its own in the report at the "
                             f"{' and '.join(corner_word(c) for c in without)} corner")
        hidden = [port for port in timed if port not in with_lines]
        if hidden and worst is not None:
            parts.append(f"{compact(hidden)}: timed, but no path of its own in the report")
    if removed:
        parts.append(f"{compact(removed)}: not checked, the constraints' path exceptions remove the check")
    if idle:
        parts.append(f"{compact(idle)}: no path in this mode")
    if constant:
        parts.append(f"{compact(constant)}: held constant in this mode")
    return "; ".join(parts)


def mode_rows(mode, reports, audit, corners):
    """The rows of one mode's pin table, after checking that the rows hold every port with a path."""
    first = reports[corners[0]]["ports"]
    for corner in corners[1:]:
        if reports[corner]["ports"] != first:
            raise Unreadable(f"timing/{mode}/{corner}/sta.tsv: its port lines differ from those at {corners[0]}")
    placed = {}
    rows = []
    for title, patterns in ROWS:
        row_ports = []
        for pattern in patterns:
            found = members(pattern, first)
            if not found:
                raise Unreadable(f"timing/{mode}/{corners[0]}/sta.tsv: no port {pattern} of the row '{title}'")
            row_ports += found
        for port in row_ports:
            if first[port]["clock"]:
                raise Unreadable(f"timing/{mode}/{corners[0]}/sta.tsv: port {port} of the row '{title}' is a clock")
            placed[port] = title
        rows.append((title, row_ports))
    for stage_side, table in audit.items():
        for port in table:
            if port not in first:
                raise Unreadable(f"timing/{mode}: the audit names port {port}, which the timing report does not list")
            if port not in placed:
                raise Unreadable(f"timing/{mode}: port {port} has a path in the audit but no row of the pin table")
    return [(title, row_ports, cell(row_ports, "max", mode, reports, audit, corners),
             cell(row_ports, "min", mode, reports, audit, corners)) for title, row_ports in rows]


WIDTH = 120


def paragraph(lines, text):
    lines += textwrap.wrap(text, WIDTH, break_long_words=False, break_on_hyphens=False) + [""]


def list_table(lines, header, rows, widths=None):
    lines += [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        for at, text in enumerate(row):
            lines += textwrap.wrap(text, WIDTH, initial_indent="   * - " if at == 0 else "     - ",
                                   subsequent_indent="       ", break_long_words=False, break_on_hyphens=False)
    lines.append("")


def pin_table(lines, mode, rows, run, corners):
    names = [corner_word(corner) for corner in corners]
    listed = names[0] if len(names) == 1 else ", ".join(names[:-1]) + " and " + names[-1]
    paragraph(lines, f"Worst slack at the pins, {mode_word(mode)}, over the corners {listed} (run {run}):")
    list_table(lines, ["Row", "Pins", "Worst late check: setup, recovery, output setup (ns)",
                       "Worst early check: hold, removal, output hold (ns)"],
               [[title, compact(ports), late, early] for title, ports, late, early in rows], [12, 22, 33, 33])


def mode_word(mode):
    return {"func": "functional mode", "shift": "shift mode", "capture": "capture mode"}.get(mode, f"mode {mode}")


def render(run, folder_text, report, modes, corners, data):
    legend = "; ".join(corner_legend(corner) for corner in corners)
    lines = textwrap.wrap(
        f"Generated by tools/integration_timing.py from the sign-off run folder {folder_text}, run {run}. Do not "
        "edit: make integration-timing SIGNOFF_DIR=FOLDER SIGNOFF_RUN=NAME writes it again from the run's reports. "
        "The integration notes include its parts between the comments that begin and end them.",
        WIDTH, initial_indent=".. ", subsequent_indent="   ", break_long_words=False, break_on_hyphens=False)
    lines += ["", ".. begin clock arrival", ""]
    paragraph(lines, f"Sign-off run {run} (sign-off {report['version']}, verdict {report['verdict']}): mean clock "
              "arrival at the registers that serve the ports, as the sign-off clock check gives it, by mode and "
              f"corner (corners: {legend}):")
    rows = []
    for mode in modes:
        for clock in data[mode]["clocks"]:
            counts = sorted({data[mode]["arrivals"][corner][clock][1] for corner in corners})
            rows.append([mode_word(mode), f"``{clock}``", " / ".join(f"{count:,}" for count in counts)]
                        + [f"{data[mode]['arrivals'][corner][clock][0]:.3f}" for corner in corners])
    list_table(lines, ["Mode", "Clock", "Port registers"] + [f"{corner_word(corner)} (ns)" for corner in corners],
               rows)
    lines += [".. end clock arrival", "", ".. begin functional pins", ""]
    pin_table(lines, modes[0], data[modes[0]]["rows"], run, corners)
    paragraph(lines,
              f"Each figure is the worst over the corners, read from the per-end slack lines of the timing report of "
              f"each corner of run {run}, with the corner, the check, and the pin where the path starts (an input) or "
              "ends (an output). How each pin is timed (clocked, or bounded by a maximum delay, and by which clocks) "
              "is the port-budget audit's, after the constraints' path exceptions. The report keeps the worst path of "
              "each end in each path group: a pin marked 'no path of its own' is timed, but at every end that it "
              "reaches the report lists another start's path, with a slack no larger than the pin's own, which is "
              "therefore not in the report; and a row's figure is the worst of the paths that the report lists for its "
              "pins.")
    lines += [".. end functional pins", "", ".. begin test modes", ""]
    paragraph(lines, f"Worst slack of each mode at each corner, over every check of the mode (run {run}):")
    rows = []
    for mode in modes:
        rows.append([mode_word(mode)] + [signed(data[mode]["reports"][corner]["worst"][side])
                                         for side in SIDES for corner in corners])
    list_table(lines, ["Mode"] + [f"{SIDES[side]}, {corner_word(corner)} (ns)" for side in SIDES for corner in corners],
               rows)
    for mode in modes[1:]:
        pin_table(lines, mode, data[mode]["rows"], run, corners)
    lines += [".. end test modes", ""]
    return "\n".join(lines)


def generate(folder, run, config):
    modes, corners = read_config(config)
    if not os.path.isdir(folder):
        raise Unreadable(f"{folder}: no such run folder")
    report, items = read_report(folder)
    data = {}
    for mode in modes:
        reports = {corner: read_sta(folder, mode, corner) for corner in corners}
        clocks = reports[corners[0]]["clocks"]
        for corner in corners[1:]:
            if reports[corner]["clocks"] != clocks:
                raise Unreadable(f"timing/{mode}/{corner}/sta.tsv: its clocks differ from those at {corners[0]}")
        audit = read_audit(folder, mode, corners)
        data[mode] = {
            "reports": reports,
            "clocks": clocks,
            "arrivals": {corner: arrivals(report, items, mode, corner, clocks) for corner in corners},
            "rows": mode_rows(mode, reports, audit, corners),
        }
    return render(run, shown(folder), report, modes, corners, data)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("folder", help="the sign-off run folder, such as build/signoff/avs_chip")
    parser.add_argument("--run", required=True, help="the run's name in the run table, written into the tables")
    parser.add_argument("--output", default=os.path.join("doc", "integration_timing.rst"))
    parser.add_argument("--config", default=os.path.join(ROOT, "signoff", "avs_chip.toml"))
    args = parser.parse_args()
    if not re.fullmatch(r"[A-Za-z0-9][A-Za-z0-9_.-]*", args.run):
        print(f"integration_timing: FAIL: the run name '{args.run}' is not a run table name", file=sys.stderr)
        return 1
    try:
        text = generate(args.folder, args.run, args.config)
    except Unreadable as error:
        print(f"integration_timing: FAIL: {error}", file=sys.stderr)
        return 1
    with open(args.output + ".new", "w") as handle:
        handle.write(text)
    os.replace(args.output + ".new", args.output)
    print(f"integration_timing: wrote {args.output} from {shown(args.folder)} (run {args.run})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
