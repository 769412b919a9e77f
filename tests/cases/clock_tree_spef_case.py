"""A copy of a SPEF file without the parasitics of one net, for make clock-tree-report-cases.

The net keeps its pins and wires in the layout, so the clock tree report must fail on the copy: a clock net with
routed wires has no parasitics.

    python3 tests/cases/clock_tree_spef_case.py --spef IN --net NAME --out OUT
"""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spef", required=True)
    parser.add_argument("--net", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    index = None
    dropped = 0
    skipping = False
    with open(args.spef) as source, open(args.out, "w") as target:
        for line in source:
            words = line.split()
            if index is None and len(words) == 2 and words[0].startswith("*") and words[1] == args.net:
                index = words[0]
            if index is not None and len(words) >= 2 and words[0] == "*D_NET" and words[1] in (index, args.net):
                skipping = True
            if skipping:
                dropped += 1
                if words[:1] == ["*END"]:
                    skipping = False
                continue
            target.write(line)
    if dropped == 0:
        print(f"clock tree case: no parasitics of net {args.net} in {args.spef}")
        return 1
    print(f"clock tree case: the parasitics of net {args.net} ({dropped} lines) left out of {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
