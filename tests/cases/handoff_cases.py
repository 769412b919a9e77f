"""Broken copies of two hand-off views, for the read-back checks to fail on.

avs_chip_no_irq.lef is the LEF abstract without the PIN block of irq; avs_chip_slow_truncated.lib is the slow Liberty
model cut off after half of its lines. The make target handoff-check-cases runs the checks on them and expects each
to fail.
"""

import argparse
import os
import re


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.lef) as file:
        text = file.read()
    broken, count = re.subn(r"\n  PIN irq\n.*?\n  END irq\n", "\n", text, flags=re.S)
    if count != 1:
        raise SystemExit("the LEF %s has %d PIN blocks of irq, not one" % (args.lef, count))
    with open(os.path.join(args.out, "avs_chip_no_irq.lef"), "w") as file:
        file.write(broken)

    with open(args.liberty) as file:
        lines = file.readlines()
    with open(os.path.join(args.out, "avs_chip_slow_truncated.lib"), "w") as file:
        file.writelines(lines[: len(lines) // 2])
    print("wrote avs_chip_no_irq.lef (%d of %d characters) and avs_chip_slow_truncated.lib (%d of %d lines)" % (
        len(broken), len(text), len(lines) // 2, len(lines)))


if __name__ == "__main__":
    main()
