"""Reads the two equivalence jobs of two final netlists (netlist_equivalence_job in tools/flow.mk): one with the
clock gates compared as cells (each of their pins, like a register's), one with the clock gates read as the enables
of their flip-flops.

A job is a full proof only if all of these hold:
- exit code 0, verdict EQUIVALENT, and the claim is the one-to-one comparison of registers (mode strict);
- the two netlists have the same flip-flops, latches and clock gates by instance name, and the checker read them
  all; it paired every one of them by name (none renamed, cloned or inverted) but, with the clock gates read as
  enables, clock gates alone: at most as many as the netlist has are left out of the pairs and their compare points
  (the report counts them, and does not name them);
- no free input or register output is in one netlist alone, no compare point but those of the unpaired clock gates,
  none is left open, broken, skipped or of unlike cells, and every comparable point was compared;
- the assumptions are only these: the inputs given by --held are held at those values (none if --held is absent),
  the pulse rule is off, the clock gates are read as enables (in that job alone), the boxes are compared at their
  pins, and instances are dropped; the boxes are as many as the reference's SRAM macros and antenna cells (the
  cells that have no function), and the instances dropped in each netlist are as many as its instances with no pin
  connected (the supply pads).
With --expect equivalent the check passes if the job with the clock gates as cells is a full proof, or else if the
job with the clock gates as enables is one; the last line says which, and what the other job found. With --expect
different it passes only if the job with the clock gates as cells found a difference (exit 1, NOT-EQUIVALENT, at
least one difference reported) and the other job gave no proof (exit 1, or exit 2, no answer), both under the held
inputs given. A missing file or an unreadable report fails either way.

The last line is "eco equivalence FOLDER: passed (...)" or "eco equivalence FOLDER: FAILED (reasons)"; the exit is
1 on a failure.
"""

import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

NO_FUNCTION = re.compile(r"^(RM_IHPSG13_\w+|sg13g2_antennanp)$")
CELL = re.compile(r"^ (\w+) (\\\S+ |\w+) \((\);)?", re.MULTILINE)
STORAGE = re.compile(r"^sg13g2_(s?df\w*|dl[lh]\w*)$")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp\w*$")


def read_netlist(netlist):
    """The instances of each cell, the names of the sequential instances (flip-flops, latches and clock gates), and
    the number of instances with no pin connected (written as 'CELL NAME ();')."""
    counts = {}
    sequential = {}
    unconnected = 0
    for match in CELL.finditer(netlist.read_text()):
        cell = match.group(1)
        counts[cell] = counts.get(cell, 0) + 1
        unconnected += match.group(3) is not None
        if STORAGE.match(cell) or CLOCK_GATE.match(cell):
            sequential[match.group(2).strip()] = cell
    return counts, sequential, unconnected


def number(assumption):
    return [int(value) for value in re.findall(r"\d+", assumption)]


def read_job(folder):
    """The job's exit status, report, clock gate reading (from its job file) and a one-line summary."""
    for name in ("exit_status", "report.json", "job.yaml"):
        if not (folder / name).is_file():
            raise OSError(f"no {name} in {folder}")
    status = int((folder / "exit_status").read_text().strip())
    report = json.loads((folder / "report.json").read_text())
    reading = re.search(r"^clock_gates: (\w+)$", (folder / "job.yaml").read_text(), re.MULTILINE)
    reading = reading.group(1) if reading else "as_cells"
    wall = (folder / "wall_seconds").read_text().strip() if (folder / "wall_seconds").is_file() else "?"
    sums = [hashlib.sha256((folder / "inputs" / name).read_bytes()).hexdigest()[:16]
            for name in ("reference.v", "candidate.v")]
    summary = (f"{folder}: clock gates {reading}, exit {status}, verdict {report.get('verdict')}, {wall} s "
               f"(reference sha256 {sums[0]}..., candidate {sums[1]}...)")
    return status, report, reading, summary


def held_faults(report, held):
    held_line = "inputs held at constants: " + ", ".join(held) if held else None
    assumes = report.get("assumes") or []
    held_in_report = [line for line in assumes if line.startswith("inputs held at constants")]
    if held_in_report != ([held_line] if held_line else []):
        return held_line, [f"inputs held {held_in_report}, expected {held_line or 'none'}"]
    return held_line, []


def proof_faults(folder, held):
    """The reasons why the job in folder is not a full proof; none if it is one."""
    status, report, reading, summary = read_job(folder)
    print(f"  {summary}")
    held_line, faults = held_faults(report, held)
    if report.get("exit_code") != status:
        faults.append(f"report's exit code {report.get('exit_code')} is not the checker's {status}")
    if status != 0 or report.get("verdict") != "EQUIVALENT":
        differences = [difference.get("golden") for difference in report.get("comparison", {}).get("differences") or []]
        faults.append(f"no proof: exit {status}, {report.get('verdict')}: {report.get('why')}"
                      + (f"; {len(differences)} points differ: {', '.join(differences)}" if differences else ""))
        return faults
    if report.get("budget"):
        faults.append(f"budget reached: {report.get('budget')}")
    if "mode strict, register by register" not in report.get("claim", ""):
        faults.append(f"claim is not the one-to-one comparison: {report.get('claim')}")
    netlists = [read_netlist(folder / "inputs" / name) for name in ("reference.v", "candidate.v")]
    names = [set(sequential) for counts, sequential, unconnected in netlists]
    if names[0] != names[1]:
        only = [sorted(names[0] - names[1]), sorted(names[1] - names[0])]
        faults.append(f"flip-flops, latches and clock gates not alike by name: {len(only[0])} in the reference alone "
                      f"({', '.join(only[0][:3])}), {len(only[1])} in the candidate alone ({', '.join(only[1][:3])})")
    gates = [sum(1 for cell in sequential.values() if CLOCK_GATE.match(cell)) for counts, sequential, _ in netlists]
    allowed = gates if reading == "as_enables" else [0, 0]
    registers = report.get("registers", {})
    paired = registers.get("paired")
    unpaired = registers.get("unpaired") or [None, None]
    stores = report.get("counted", {}).get("stores") or [None, None]
    if registers.get("clones") or registers.get("renamed_count") or registers.get("turned_count"):
        faults.append(f"registers cloned {registers.get('clones')}, renamed {registers.get('renamed_count')} or "
                      f"inverted {registers.get('turned_count')}")
    for index, role in enumerate(("reference", "candidate")):
        if stores[index] != len(names[index]):
            faults.append(f"{role}: {stores[index]} registers read, {len(names[index])} flip-flops, latches and "
                          f"clock gates in the netlist")
        if not isinstance(unpaired[index], int) or paired is None or paired + unpaired[index] != stores[index] \
                or unpaired[index] > allowed[index]:
            faults.append(f"{role}: {paired} registers paired and {unpaired[index]} not, of {stores[index]}; at "
                          f"most {allowed[index]} clock gates may be left unpaired (clock gates {reading})")
    for design in report.get("designs", []):
        free = design.get("free_variables", {})
        points = design.get("compare_points", {})
        role = design.get("role")
        index = design.get("index", 0) - 1
        if free.get("one_sided"):
            faults.append(f"{role}: {free.get('one_sided')} inputs or register outputs in one netlist alone")
        if index not in (0, 1) or points.get("one_sided") != unpaired[index]:
            faults.append(f"{role}: {points.get('one_sided')} compare points in one netlist alone, not the "
                          f"{unpaired[index] if index in (0, 1) else '?'} unpaired clock gates")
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
    boxes = sum(count for cell, count in netlists[0][0].items() if NO_FUNCTION.match(cell))
    unconnected = [netlists[0][2], netlists[1][2]]
    for assumption in report.get("assumes") or []:
        if assumption == held_line or assumption.startswith("control_rule: off"):
            continue
        if reading == "as_enables" and assumption.startswith("clock_gates: as_enables"):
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
    print(f"    {paired} registers paired by name, {unpaired} clock gates unpaired (of {gates}), "
          f"{comparison.get('compare_points_compared')} compare points, {stores} registers read")
    return faults


def difference_faults(folder, held, must_find):
    """The reasons why the job in folder is not a failure of the check; with must_find, a failure must be a
    difference found (exit 1), else no answer (exit 2) counts too."""
    status, report, reading, summary = read_job(folder)
    print(f"  {summary}")
    held_line, faults = held_faults(report, held)
    differences = report.get("comparison", {}).get("differences") or []
    for difference in differences[:4]:
        print(f"    difference: {difference.get('golden')} (frame {difference.get('frames')}, witness over "
              f"{len(difference.get('witness') or {})} inputs and registers)")
    print(f"    why: {report.get('why')}")
    if report.get("exit_code") != status:
        faults.append(f"report's exit code {report.get('exit_code')} is not the checker's {status}")
    if status == 1 and report.get("verdict") == "NOT-EQUIVALENT" and differences:
        return faults
    if not must_find and status == 2 and report.get("verdict") == "INCONCLUSIVE":
        return faults
    faults.append(f"{folder}: expected {'a difference (exit 1)' if must_find else 'no proof (exit 1 or 2)'}, "
                  f"got exit {status}, {report.get('verdict')}, {len(differences)} differences")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("cells", type=Path, help="the job folder with the clock gates read as cells")
    parser.add_argument("enables", type=Path, help="the job folder with the clock gates read as enables")
    parser.add_argument("--expect", choices=["equivalent", "different"], required=True)
    parser.add_argument("--held", action="append", default=[], help="NAME=VALUE, an input held by the jobs")
    args = parser.parse_args()
    name = args.cells.parent / args.cells.name.removesuffix("_cells")
    try:
        if args.expect == "equivalent":
            cells = proof_faults(args.cells, args.held)
            enables = proof_faults(args.enables, args.held) if cells else []
            if not cells:
                print(f"eco equivalence {name}: passed (equivalent, clock gates compared as cells)")
                return 0
            if not enables:
                print(f"eco equivalence {name}: passed (equivalent with the clock gates read as the enables of their "
                      f"flip-flops; with the clock gates compared as cells: {'; '.join(cells)})")
                return 0
            faults = [f"clock gates as cells: {'; '.join(cells)}", f"as enables: {'; '.join(enables)}"]
        else:
            faults = difference_faults(args.cells, args.held, True) + difference_faults(args.enables, args.held, False)
            if not faults:
                print(f"eco equivalence {name}: passed (expected different: a difference found, and no proof either "
                      f"way)")
                return 0
    except (OSError, ValueError, KeyError, TypeError, AttributeError) as error:
        faults = [f"report not read: {error!r}"]
    print(f"eco equivalence {name}: FAILED ({'; '.join(faults)})")
    return 1


if __name__ == "__main__":
    sys.exit(main())
