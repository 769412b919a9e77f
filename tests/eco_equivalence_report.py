"""Reads the result of one equivalence job of two final netlists (netlist_equivalence_job in tools/flow.mk).

The job folder holds exit_status (the checker's exit code), wall_seconds, report.json and inputs/ with the two
netlists. With --expect equivalent the job passes only if all of these hold:
- exit code 0, verdict EQUIVALENT, and the claim is the one-to-one comparison of registers (mode strict);
- every register of each netlist is paired with one of the same name: none unpaired, renamed, cloned or inverted;
- no free input or compare point is in one netlist alone, none is left open, broken, skipped or of unlike cells,
  and every comparable point was compared;
- the assumptions are only these: the inputs given by --held are held at those values (none if --held is absent),
  the pulse rule is off, the boxes are compared at their pins, and instances are dropped; the boxes are as many as
  the reference's SRAM macros and antenna cells (the cells that have no function), and the instances dropped in
  each netlist are as many as its instances with no pin connected (the supply pads).
With --expect different the job passes only if the exit code is 1, the verdict NOT-EQUIVALENT and at least one
difference is reported, under the same held inputs. Exit 2 (no answer), a time-out of the budget, a missing file or
an unreadable report fails either way.

The last line is "eco equivalence FOLDER: passed" or "eco equivalence FOLDER: FAILED (reasons)"; the exit is 1 on a
failure.
"""

import argparse
import json
import re
import sys
from pathlib import Path

NO_FUNCTION = re.compile(r"^(RM_IHPSG13_\w+|sg13g2_antennanp)$")
CELL = re.compile(r"^ (\w+) (?:\\\S+ |\w+) \((\);)?", re.MULTILINE)


def cell_counts(netlist):
    """The instances of each cell, and the instances with no pin connected (written as 'CELL NAME ();')."""
    counts = {}
    unconnected = 0
    for match in CELL.finditer(netlist.read_text()):
        counts[match.group(1)] = counts.get(match.group(1), 0) + 1
        unconnected += match.group(2) is not None
    return counts, unconnected


def number(assumption):
    found = re.findall(r"\d+", assumption)
    return [int(value) for value in found]


def check(folder, expect, held):
    faults = []
    status_file = folder / "exit_status"
    report_file = folder / "report.json"
    if not status_file.is_file() or not report_file.is_file():
        return [f"no {'exit_status' if not status_file.is_file() else 'report.json'} in {folder}"], None
    status = int(status_file.read_text().strip())
    report = json.loads(report_file.read_text())
    wall = (folder / "wall_seconds").read_text().strip() if (folder / "wall_seconds").is_file() else "?"
    verdict = report.get("verdict")
    summary = f"exit {status}, verdict {verdict}, {wall} s"
    if report.get("exit_code") != status:
        faults.append(f"report's exit code {report.get('exit_code')} is not the checker's {status}")
    if report.get("budget"):
        faults.append(f"budget reached: {report.get('budget')}")
    assumes = report.get("assumes") or []
    held_line = "inputs held at constants: " + ", ".join(held) if held else None
    if held_line and held_line not in assumes:
        faults.append(f"no assumption '{held_line}'")

    if expect == "different":
        if status != 1 or verdict != "NOT-EQUIVALENT":
            faults.append(f"expected a difference (exit 1, NOT-EQUIVALENT), got {summary}")
        differences = report.get("comparison", {}).get("differences") or []
        if not differences:
            faults.append("no difference reported")
        for difference in differences[:4]:
            print(f"  difference: {difference.get('golden')} (witness over {len(difference.get('witness') or {})} "
                  f"inputs and registers)")
        print(f"  why: {report.get('why')}")
        return faults, summary

    if status != 0 or verdict != "EQUIVALENT":
        faults.append(f"expected a proof (exit 0, EQUIVALENT), got {summary}: {report.get('why')}")
        return faults, summary
    if "mode strict, register by register" not in report.get("claim", ""):
        faults.append(f"claim is not the one-to-one comparison: {report.get('claim')}")
    registers = report.get("registers", {})
    if registers.get("unpaired") != [0, 0] or registers.get("clones") or registers.get("renamed_count") \
            or registers.get("turned_count"):
        faults.append(f"registers not all paired by name: unpaired {registers.get('unpaired')}, clones "
                      f"{registers.get('clones')}, renamed {registers.get('renamed_count')}, inverted "
                      f"{registers.get('turned_count')}")
    for design in report.get("designs", []):
        free = design.get("free_variables", {})
        points = design.get("compare_points", {})
        role = design.get("role")
        if free.get("one_sided") or points.get("one_sided"):
            faults.append(f"{role}: inputs or compare points in one netlist alone")
        for key in ("open", "broken", "cell_mismatch", "pass_through", "sink_only_pins_ignored"):
            if points.get(key):
                faults.append(f"{role}: compare points {key}: {points.get(key)}")
        skipped = {key: value for key, value in (points.get("skipped") or {}).items() if value}
        if skipped:
            faults.append(f"{role}: compare points skipped: {skipped}")
    comparison = report.get("comparison", {})
    if comparison.get("compare_points_compared") != comparison.get("compare_points_comparable"):
        faults.append(f"compared {comparison.get('compare_points_compared')} of "
                      f"{comparison.get('compare_points_comparable')} compare points")

    reference, reference_unconnected = cell_counts(folder / "inputs" / "reference.v")
    candidate, candidate_unconnected = cell_counts(folder / "inputs" / "candidate.v")
    boxes = sum(count for cell, count in reference.items() if NO_FUNCTION.match(cell))
    unconnected = [reference_unconnected, candidate_unconnected]
    for assumption in assumes:
        if assumption == held_line or assumption.startswith("control_rule: off"):
            continue
        if assumption.startswith("boxes, compared at their pins alone:"):
            if number(assumption) != [boxes]:
                faults.append(f"'{assumption}': the reference has {boxes} SRAM macros and antenna cells")
        elif assumption.startswith("instances dropped:"):
            if number(assumption) != unconnected:
                faults.append(f"'{assumption}': the netlists have {unconnected[0]} and {unconnected[1]} instances "
                              f"with no pin connected")
        else:
            faults.append(f"unexpected assumption: {assumption}")
    summary += (f", {registers.get('paired')} registers paired, {comparison.get('compare_points_compared')} "
                f"compare points")
    return faults, summary


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("folder", type=Path, help="the job folder")
    parser.add_argument("--expect", choices=["equivalent", "different"], required=True)
    parser.add_argument("--held", action="append", default=[], help="NAME=VALUE, an input held by the job")
    args = parser.parse_args()
    try:
        faults, summary = check(args.folder, args.expect, args.held)
    except (OSError, ValueError, KeyError, TypeError, AttributeError) as error:
        faults, summary = [f"report not read: {error!r}"], None
    if summary:
        print(f"  {summary}")
    if faults:
        print(f"eco equivalence {args.folder}: FAILED ({'; '.join(faults)})")
        return 1
    print(f"eco equivalence {args.folder}: passed (expected {args.expect})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
