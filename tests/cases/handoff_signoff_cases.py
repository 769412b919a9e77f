"""Broken copies of the functional hand-off SDC and of a sign-off report, for the flat read-back's comparison with
sign-off to fail on.

avs_chip_func_no_driver.sdc is the functional hand-off SDC without its set_driving_cell commands, the constraints that
the flat read-back timed up to run handoff-4: without the board's driver on the clock input clk, every register's
clock arrives earlier by the driver's delay and the effect of its slew on the clock pad, and the irq output times
optimistic against sign-off. signoff_no_irq.tsv is the sign-off run's timing report of the slow corner without its
lines that end at irq, and signoff_cut.tsv the same report cut off after half of its lines. The make target
handoff-check-cases runs the checks on them and expects each to fail.
"""

import argparse
import os


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--signoff-report", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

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
          "signoff_no_irq.tsv (%d of %d lines) and signoff_cut.tsv (%d lines)" % (
              len(kept), len(commands), len(dropped), len(report) - len(at_irq), len(report), len(report) // 2))


if __name__ == "__main__":
    main()
