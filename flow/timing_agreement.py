"""Agreement of the flow's slack with sign-off's, end by end.

Reads the per-end slack lines that the sign-off command writes for one mode and corner (its sta.tsv, lines
'slack SIDE ROLE IS_PORT SLACK END START') and the same lines that flow/slack_dump.tcl writes from the flow's own
timing of the same layout, and pairs them by end pin and check. It prints, for late (setup) checks:

- the ten worst port paths by sign-off's slack (an end at an output port, or a start at an input port), and
- the ten worst register-to-register paths (setup and latch setup checks between cells, macro pins included),

each with the flow's slack, sign-off's, and the difference (flow minus sign-off), then the largest difference over
every paired end of each kind and over the ends within one nanosecond of sign-off's worst. Ends that only one of the
two times are counted and listed. With --side min the same is done for early checks (hold, removal), to be paired
with sign-off's lines of the fast corner.

With --limit-ps, the exit status is 1 when a listed port or register-to-register path differs by more than the
limit, and 2 when an input cannot be read or holds no paired end; 0 otherwise.

    python3 flow/timing_agreement.py SIGNOFF_STA_TSV FLOW_SLACK_TSV [--side max|min] [--count 10] [--limit-ps 50]
        [--rst [--before EARLIER_FLOW_SLACK_TSV] [--label WORDS]]
"""

import argparse
import sys


def read_slacks(path, side):
    """Slack lines of one side: {(role, end): (slack, start, is_port)}."""
    ends = {}
    lines = 0
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) != 7:
                raise ValueError(f"{path}: a slack line with {len(fields)} fields: {line.strip()}")
            lines += 1
            _, line_side, role, is_port, slack, end, start = fields
            if line_side != side:
                continue
            key = (role, end)
            value = (float(slack), start, is_port == "1")
            # one line for each end and check; the worst counts where a timer gives several
            if key not in ends or value[0] < ends[key][0]:
                ends[key] = value
    if lines == 0:
        raise ValueError(f"{path}: no slack lines")
    return ends


def is_port_pin(name):
    """A top-level port has no instance part."""
    return "/" not in name


def kind_of(role, end, start, end_is_port):
    if end_is_port or is_port_pin(start):
        return "port"
    if role in ("setup", "latch setup", "hold", "latch hold"):
        return "register"
    return "other"


def signed(value):
    """A difference in ns, with its sign, and no sign where it rounds to zero."""
    return "0.000" if abs(value) < 0.0005 else f"{value:+.3f}"


def table_rst(title, rows, before=None):
    """A list-table; with before (the flow's slack of another reading, by end), its slack and difference first."""
    out = [title, "~" * len(title), "", ".. list-table::", "   :header-rows: 1", ""]
    out += ["   * - End", "     - Start", "     - Check", "     - Sign-off (ns)"]
    if before is not None:
        out += ["     - Flow before (ns)", "     - Before - sign-off (ns)", "     - Flow after (ns)",
                "     - After - sign-off (ns)"]
    else:
        out += ["     - Flow (ns)", "     - Flow - sign-off (ns)"]
    for row in rows:
        end, start, role, flow, signoff = row
        out += [f"   * - ``{end}``", f"     - ``{start}``", f"     - {role}", f"     - {signoff:.3f}"]
        readings = [flow] if before is None else [before.get((role, end), (None,))[0], flow]
        for value in readings:
            out += [f"     - {'not timed' if value is None else f'{value:.3f}'}",
                    f"     - {'' if value is None else signed(value - signoff)}"]
    return "\n".join(out) + "\n"


def table_text(title, rows):
    out = [title]
    for end, start, role, flow, signoff in rows:
        flow_text = "  not timed" if flow is None else f"{flow:11.3f}"
        diff = "" if flow is None else signed(flow - signoff)
        out.append(f"  {flow_text} {signoff:9.3f} {diff:>8}  {role:12} {end}  <- {start}")
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("signoff")
    parser.add_argument("flow")
    parser.add_argument("--side", choices=["max", "min"], default="max")
    parser.add_argument("--count", type=int, default=10)
    parser.add_argument("--limit-ps", type=float)
    parser.add_argument("--rst", action="store_true", help="print the two tables as reStructuredText")
    parser.add_argument("--before", help="with --rst: the flow's per-end slack of an earlier reading, shown first")
    parser.add_argument("--label", default="", help="with --rst: words put before each table's title")
    args = parser.parse_args()

    try:
        signoff = read_slacks(args.signoff, args.side)
        flow = read_slacks(args.flow, args.side)
        before = read_slacks(args.before, args.side) if args.before else None
    except (OSError, ValueError) as error:
        print(f"timing agreement: cannot read the inputs: {error}", file=sys.stderr)
        return 2

    paired = [key for key in signoff if key in flow]
    if not paired:
        print("timing agreement: no end is timed by both", file=sys.stderr)
        return 2
    only_signoff = sorted(key for key in signoff if key not in flow)
    only_flow = sorted(key for key in flow if key not in signoff)

    kinds = {"port": [], "register": [], "other": []}
    for key, (slack, start, end_is_port) in signoff.items():
        role, end = key
        kinds[kind_of(role, end, start, end_is_port)].append(key)

    worst_signoff = min(value[0] for value in signoff.values())
    tables = {}
    report = []
    for kind, title in (("port", "Port paths"), ("register", "Register-to-register paths")):
        keys = sorted(kinds[kind], key=lambda key: signoff[key][0])[: args.count]
        rows = []
        for key in keys:
            role, end = key
            slack, start, _ = signoff[key]
            rows.append((end, start, role, flow[key][0] if key in flow else None, slack))
        tables[kind] = rows
        differences = [abs(flow[key][0] - signoff[key][0]) for key in kinds[kind] if key in flow]
        near = [abs(flow[key][0] - signoff[key][0]) for key in kinds[kind]
                if key in flow and signoff[key][0] < worst_signoff + 1.0]
        report.append(f"{kind}: {len(kinds[kind])} ends at sign-off, {len(differences)} paired; largest difference "
                      f"{max(differences, default=0.0) * 1000:.0f} ps over all, "
                      f"{max(near, default=0.0) * 1000:.0f} ps within 1 ns of the worst")
    other = [abs(flow[key][0] - signoff[key][0]) for key in kinds["other"] if key in flow]
    report.append(f"other checks (recovery, removal and the like between cells): {len(kinds['other'])} ends, "
                  f"largest difference {max(other, default=0.0) * 1000:.0f} ps")
    report.append(f"ends timed by sign-off alone: {len(only_signoff)}; by the flow alone: {len(only_flow)}")
    for role, end in only_signoff[:5]:
        report.append(f"  sign-off alone: {role} {end}")
    for role, end in only_flow[:5]:
        report.append(f"  flow alone: {role} {end}")
    report.append(f"worst slack: flow {min(v[0] for v in flow.values()):.3f} ns, sign-off {worst_signoff:.3f} ns")

    if args.rst:
        prefix = f"{args.label}: " if args.label else ""
        print(table_rst(f"{prefix}port paths", tables["port"], before))
        print(table_rst(f"{prefix}register-to-register paths", tables["register"], before))
    else:
        print(table_text("port paths: flow, sign-off, difference (ns)", tables["port"]))
        print(table_text("register-to-register paths: flow, sign-off, difference (ns)", tables["register"]))
    print("\n".join(report))

    if args.limit_ps is not None:
        over = [row for kind in ("port", "register") for row in tables[kind]
                if row[3] is None or abs(row[3] - row[4]) * 1000 > args.limit_ps]
        if over:
            print(f"timing agreement: {len(over)} listed paths differ by more than {args.limit_ps:.0f} ps or are "
                  f"not timed by the flow")
            return 1
        print(f"timing agreement: every listed path within {args.limit_ps:.0f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
