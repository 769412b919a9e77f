"""Confirm that a sign-off run is of the layout that the hand-off views come from.

The sign-off run's report (report.json in its run folder) records the sha256 sum of every input that it read, under
the path that the configuration names: the final DEF among them. The hand-off views are made from the final DEF of
this build. The check passes when the report's sum of that path equals the sum of the DEF file given; it fails when
the report is missing or does not parse, when it has no sum for that path, or when the sums differ.

Prints one line, 'same layout: ...' or 'other layout: ...', and exits 0 on the same layout, 1 otherwise.
"""

import argparse
import hashlib
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="report.json of the sign-off run")
    parser.add_argument("--def-file", required=True, help="the final DEF that the hand-off views come from")
    parser.add_argument("--def-key", required=True, help="the path under which the run's report records that DEF")
    args = parser.parse_args()

    with open(args.def_file, "rb") as file:
        layout_sum = hashlib.sha256(file.read()).hexdigest()
    try:
        with open(args.report) as file:
            report = json.load(file)
    except (OSError, ValueError) as error:
        print("other layout: the sign-off report %s cannot be read: %s" % (args.report, error))
        return 1
    inputs = report.get("inputs") if isinstance(report, dict) else None
    if not isinstance(inputs, dict) or args.def_key not in inputs:
        print("other layout: the sign-off report %s records no sum for %s" % (args.report, args.def_key))
        return 1
    run_sum = inputs[args.def_key]
    if run_sum != layout_sum:
        print("other layout: the sign-off run %s read %s with sha256 %s, the hand-off views come from %s with %s" % (
            report.get("name"), args.def_key, run_sum, args.def_file, layout_sum))
        return 1
    print("same layout: the sign-off run %s read %s with sha256 %s, the sum of %s" % (
        report.get("name"), args.def_key, run_sum, args.def_file))
    return 0


if __name__ == "__main__":
    sys.exit(main())
