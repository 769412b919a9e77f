"""SPEF of one corner for the hand-off: a copy of the nominal extraction with its capacitance unit times the corner's
factor, the factors that the sign-off command applies to the nominal extraction (slow 1.12, typical 1.0, fast 0.88;
the flow's timing uses the same, flow/scenes.tcl). Resistance stays nominal, as in sign-off."""
import argparse
import re
import sys

FACTORS = {"slow_1p08V_125C": 1.12, "typ_1p20V_25C": 1.0, "fast_1p32V_m40C": 0.88}
C_UNIT = re.compile(r"^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)\s*$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("corner", choices=sorted(FACTORS))
    parser.add_argument("nominal")
    parser.add_argument("output")
    args = parser.parse_args()
    factor = FACTORS[args.corner]
    scaled = 0
    with open(args.nominal) as source, open(args.output, "w") as target:
        for line in source:
            match = C_UNIT.match(line)
            if match:
                line = f"*C_UNIT {float(match.group(1)) * factor:.6g} {match.group(2)}\n"
                scaled += 1
            target.write(line)
    if scaled != 1:
        print(f"handoff spef {args.corner}: {scaled} *C_UNIT lines in {args.nominal}, expected 1", file=sys.stderr)
        return 1
    print(f"handoff spef {args.corner}: capacitance times {factor} of the nominal extraction, in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
