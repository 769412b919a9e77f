"""Broken copies of a sign-off run folder, for tools/integration_timing.py to fail on.

Each case is a folder under --out that holds report.json and timing/MODE/CORNER/{sta.tsv,audit.tsv} of the given
run folder as symbolic links, but for the one file that the case breaks, which is written as a changed copy:

- whole: nothing broken; the script must write its tables from it.
- truncated: the functional mode's typical-corner timing report cut off after half of its lines.
- no_corner: the functional mode's fast corner left out.
- no_port: the 'port irq' line taken out of the functional mode's timing report at every corner.
- bad_line: the slack of the first slack line of the functional mode's slow-corner timing report written as 'n/a'.
- no_after_lines: the 'after-port' lines taken out of the functional mode's port-budget audit.
- no_arrival: report.json without the figure clock_arrival_link_clk_func_typ_1p20V_25C_ns.

The make target integration-timing-cases runs the script on each and expects the reason that the case names. The
written case tests/cases/integration_timing/no_clocks_check holds only a small report.json without the clocks check.
"""

import argparse
import json
import os
import shutil

READ = ["sta.tsv", "audit.tsv"]


def link_run(run, out):
    """A folder of links to the reports that the script reads."""
    os.makedirs(out)
    os.symlink(os.path.abspath(os.path.join(run, "report.json")), os.path.join(out, "report.json"))
    timing = os.path.join(run, "timing")
    if not os.path.isdir(timing):
        raise SystemExit(f"{run}: no timing folder")
    for mode in sorted(os.listdir(timing)):
        for corner in sorted(os.listdir(os.path.join(timing, mode))):
            os.makedirs(os.path.join(out, "timing", mode, corner))
            for name in READ:
                source = os.path.join(timing, mode, corner, name)
                if os.path.exists(source):
                    os.symlink(os.path.abspath(source), os.path.join(out, "timing", mode, corner, name))


def rewrite(folder, relative, change):
    """Replaces the link at relative by a copy of its target changed by change(lines) -> lines."""
    path = os.path.join(folder, relative)
    with open(os.path.realpath(path)) as handle:
        lines = handle.readlines()
    changed = change(lines)
    if changed == lines:
        raise SystemExit(f"{relative}: the case changed nothing")
    os.unlink(path)
    with open(path, "w") as handle:
        handle.writelines(changed)
    return len(lines), len(changed)


def first_slack_unreadable(lines):
    out = list(lines)
    for at, line in enumerate(out):
        fields = line.split("\t")
        if fields[0] == "slack":
            fields[4] = "n/a"
            out[at] = "\t".join(fields)
            break
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="a whole sign-off run folder")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if os.path.exists(args.out):
        shutil.rmtree(args.out)
    os.makedirs(args.out)

    def case(name):
        folder = os.path.join(args.out, name)
        link_run(args.run, folder)
        return folder

    case("whole")

    folder = case("truncated")
    before, after = rewrite(folder, "timing/func/typ_1p20V_25C/sta.tsv", lambda lines: lines[: len(lines) // 2])
    print(f"truncated: timing/func/typ_1p20V_25C/sta.tsv cut to {after} of {before} lines")

    folder = case("no_corner")
    shutil.rmtree(os.path.join(folder, "timing", "func", "fast_1p32V_m40C"))
    print("no_corner: timing/func/fast_1p32V_m40C left out")

    folder = case("no_port")
    for corner in sorted(os.listdir(os.path.join(folder, "timing", "func"))):
        before, after = rewrite(folder, f"timing/func/{corner}/sta.tsv",
                                lambda lines: [line for line in lines if not line.startswith("port\tirq\t")])
        print(f"no_port: {before - after} line 'port irq' taken out of timing/func/{corner}/sta.tsv")

    folder = case("bad_line")
    rewrite(folder, "timing/func/slow_1p08V_125C/sta.tsv", first_slack_unreadable)
    print("bad_line: the first slack line of timing/func/slow_1p08V_125C/sta.tsv has the slack 'n/a'")

    folder = case("no_after_lines")
    before, after = rewrite(folder, "timing/func/slow_1p08V_125C/audit.tsv",
                            lambda lines: [line for line in lines if not line.startswith("after-port\t")])
    print(f"no_after_lines: {before - after} after-port lines taken out of timing/func/slow_1p08V_125C/audit.tsv")

    folder = case("no_arrival")
    path = os.path.join(folder, "report.json")
    with open(os.path.realpath(path)) as handle:
        report = json.load(handle)
    key = "clock_arrival_link_clk_func_typ_1p20V_25C_ns"
    if key not in report.get("figures", {}):
        raise SystemExit(f"{args.run}/report.json has no figure {key} to take out")
    del report["figures"][key]
    os.unlink(path)
    with open(path, "w") as handle:
        json.dump(report, handle, indent=1)
    print(f"no_arrival: report.json without {key}")


if __name__ == "__main__":
    main()
