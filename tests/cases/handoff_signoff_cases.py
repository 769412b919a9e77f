"""Broken copies of the functional hand-off SDC and of a sign-off report, for the flat read-back's comparison with
sign-off to fail on.

avs_chip_func_no_driver.sdc is the functional hand-off SDC without its set_driving_cell commands, the constraints that
the flat read-back timed up to run handoff-4: without the board's driver on the clock input clk, every register's
clock arrives earlier by the driver's delay and the effect of its slew on the clock pad, and the irq output times
optimistic against sign-off. signoff_no_irq.tsv is the sign-off run's timing report of the slow corner without its
lines that end at irq, and signoff_cut.tsv the same report cut off after half of its lines. other_layout.json is the
sign-off run's report.json as a run of another layout would write it: the sum that it records for the final DEF is
the sum of that DEF with its first placed component moved by one site. The make target handoff-check-cases runs the
checks on them and expects each to fail.
"""

import argparse
import hashlib
import json
import os
import re


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--signoff-report", required=True)
    parser.add_argument("--run-report", required=True, help="report.json of the sign-off run")
    parser.add_argument("--def-file", required=True, help="the final DEF, under the path that the report records")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.run_report) as file:
        run = json.load(file)
    if run["inputs"].get(args.def_file) is None:
        raise SystemExit("the sign-off report %s records no sum for %s" % (args.run_report, args.def_file))
    with open(args.def_file) as file:
        layout = file.read()
    placed = re.compile(r"(\+ (?:PLACED|FIXED) \( )(\d+)( \d+ \) )")
    other, count = placed.subn(lambda found: found.group(1) + str(int(found.group(2)) + 480) + found.group(3), layout,
                               count=1)
    if count != 1:
        raise SystemExit("the DEF %s has no placed component" % args.def_file)
    run["inputs"][args.def_file] = hashlib.sha256(other.encode()).hexdigest()
    with open(os.path.join(args.out, "other_layout.json"), "w") as file:
        json.dump(run, file, indent=1)

    with open(args.sdc) as file:
        commands = file.readlines()
    kept = [line for line in commands if not line.startswith("set_driving_cell ")]
    dropped = [line for line in commands if line.startswith("set_driving_cell ")]
    if not any(line.rstrip().endswith("[get_ports {clk}]") for line in dropped):
        raise SystemExit("the SDC %s has no set_driving_cell command on the port clk" % args.sdc)
    if any(line.rstrip().endswith("\\") for line in dropped):
        raise SystemExit("the SDC %s continues a set_driving_cell command on the next line" % args.sdc)
    with open(os.path.join(args.out, "avs_chip_func_no_driver.sdc"), "w") as file:
        file.writelines(kept)

    with open(args.signoff_report) as file:
        report = file.readlines()
    at_irq = [line for line in report if line.startswith("slack\t") and line.split("\t")[5:6] == ["irq"]]
    if len(at_irq) != 2:
        raise SystemExit("the sign-off report %s has %d slack lines at irq, not two" % (
            args.signoff_report, len(at_irq)))
    with open(os.path.join(args.out, "signoff_no_irq.tsv"), "w") as file:
        file.writelines(line for line in report if line not in at_irq)
    with open(os.path.join(args.out, "signoff_cut.tsv"), "w") as file:
        file.writelines(report[: len(report) // 2])

    print("wrote avs_chip_func_no_driver.sdc (%d of %d lines, %d set_driving_cell commands left out), "
          "signoff_no_irq.tsv (%d of %d lines), signoff_cut.tsv (%d lines) and other_layout.json (DEF sum %s)" % (
              len(kept), len(commands), len(dropped), len(report) - len(at_irq), len(report), len(report) // 2,
              run["inputs"][args.def_file][:12]))


if __name__ == "__main__":
    main()
