"""Broken copies of two hand-off views, for the read-back checks to fail on.

avs_chip_no_irq.lef is the LEF abstract without the PIN block of irq; avs_chip_slow_truncated.lib is the slow Liberty
model cut off after half of its lines; avs_chip_slow_rst_n_check.lib is the slow Liberty model with a setup check of
rst_n against clk, as the models up to release 1.1 carried it: the timing group of the first input pin that has a
setup check against clk, copied into the pin group of rst_n. The make target handoff-check-cases runs the checks on
them and expects each to fail.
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
        model = file.read()
    setup_at_clk = re.compile(r'\n( *)timing\(\) \{\n *related_pin : "clk";\n *timing_type : setup_rising;\n.*?\n\1\}\n',
                              re.S)
    found = setup_at_clk.search(model)
    if not found:
        raise SystemExit("the Liberty model %s has no setup check against clk" % args.liberty)
    rst_n = re.search(r'\n( *)pin\("rst_n"\) \{\n.*?\n\1\}\n', model, flags=re.S)
    if not rst_n:
        raise SystemExit("the Liberty model %s has no pin group of rst_n" % args.liberty)
    if "timing()" in rst_n.group(0):
        raise SystemExit("the Liberty model %s already has a timing group at rst_n" % args.liberty)
    closing = rst_n.end() - len(rst_n.group(1)) - 2
    with open(os.path.join(args.out, "avs_chip_slow_rst_n_check.lib"), "w") as file:
        file.write(model[:closing] + found.group(0)[1:] + model[closing:])

    lines = model.splitlines(keepends=True)
    with open(os.path.join(args.out, "avs_chip_slow_truncated.lib"), "w") as file:
        file.writelines(lines[: len(lines) // 2])
    print("wrote avs_chip_no_irq.lef (%d of %d characters), avs_chip_slow_truncated.lib (%d of %d lines) and "
          "avs_chip_slow_rst_n_check.lib (a setup check against clk of %d lines at rst_n)" % (
              len(broken), len(text), len(lines) // 2, len(lines), found.group(0).count("\n") - 1))


if __name__ == "__main__":
    main()
