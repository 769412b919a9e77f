"""Broken sets of clock tree reports, made from a good set, for make clock-tree-report-cases.

Copies the good reports (REPORTS/MODE_CORNER.tsv) into OUT/good, and into one folder a case, each with one fault.
OUT/expected.txt holds one line a case: its folder and the reason that the table script must give.

- corner_missing: the report of mode shift at the last corner is left out;
- clock_missing: every record of spi_sclk is taken out of mode func at the second corner;
- figure_unparsed: a latest arrival of mode func at the first corner reads 'n/a';
- truncated: the report of mode capture at the last corner stops halfway, without its end record;
- unreached: the report of mode func at the first corner counts 5 register clock pins that no clock reaches;
- corners_differ: one branch of mode shift at the second corner has one sink fewer than at the first;
- record_missing: a cells record of mode capture at the first corner is taken out, the end record left as it was;
- wrong_corner: the report of mode func at the last corner names the first corner;
- cells_differ: one cell count of a branch of mode func at the last corner is one higher than at the first.

    python3 tests/cases/clock_tree_cases.py --reports DIR --corners SLOW TYP FAST --out DIR
"""

import argparse
import shutil
import sys
from pathlib import Path


def read(path):
    return path.read_text().splitlines()


def write(path, lines):
    path.write_text("\n".join(lines) + "\n")


def with_end(lines):
    """The records with their end record counted again."""
    body = [line for line in lines if not line.startswith("end\t")]
    records = [line for line in body if line and not line.startswith("#")]
    return body + [f"end\t{len(records)}"]


def copy_set(source, target):
    target.mkdir(parents=True)
    for path in sorted(source.glob("*.tsv")):
        shutil.copy(path, target / path.name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", required=True)
    parser.add_argument("--corners", nargs=3, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    reports = Path(args.reports)
    out = Path(args.out)
    first, second, last = args.corners
    if not list(reports.glob("*.tsv")):
        print(f"clock tree cases: no reports in {reports}")
        return 1
    copy_set(reports, out / "good")
    expected = []

    case = out / "corner_missing"
    copy_set(reports, case)
    (case / f"shift_{last}.tsv").unlink()
    expected.append(("corner_missing", f"no report of mode shift at corner {last}"))

    case = out / "clock_missing"
    copy_set(reports, case)
    path = case / f"func_{second}.tsv"
    lines = [line for line in read(path) if line.split("\t")[1:2] != ["spi_sclk"]]
    write(path, with_end(lines))
    expected.append(("clock_missing", f"clock spi_sclk of mode func is missing from the report at corner {second}"))

    case = out / "figure_unparsed"
    copy_set(reports, case)
    path = case / f"func_{first}.tsv"
    lines = read(path)
    index = next(number for number, line in enumerate(lines) if line.startswith("branch\t"))
    fields = lines[index].split("\t")
    fields[6] = "n/a"
    lines[index] = "\t".join(fields)
    write(path, lines)
    expected.append(("figure_unparsed", "cannot parse 'n/a' as a number"))

    case = out / "truncated"
    copy_set(reports, case)
    path = case / f"capture_{last}.tsv"
    lines = read(path)
    write(path, lines[:len(lines) // 2])
    expected.append(("truncated", "the report ends before its end record"))

    case = out / "unreached"
    copy_set(reports, case)
    path = case / f"func_{first}.tsv"
    lines = [("check\tunreached_register_clock_pins\t5" if line.startswith("check\tunreached_register_clock_pins\t")
              else line) for line in read(path)]
    write(path, lines)
    expected.append(("unreached", "5 register clock pins are reached by no clock"))

    case = out / "corners_differ"
    copy_set(reports, case)
    path = case / f"shift_{second}.tsv"
    lines = read(path)
    index = next(number for number, line in enumerate(lines)
                 if line.startswith("branch\t") and "\troot:" in line)
    fields = lines[index].split("\t")
    key = "/".join(fields[1:4])
    sinks = int(fields[4])
    fields[4] = str(sinks - 1)
    lines[index] = "\t".join(fields)
    write(path, lines)
    expected.append(("corners_differ", f"branch {key} has {sinks} sinks at {first} and {sinks - 1} at {second}"))

    case = out / "record_missing"
    copy_set(reports, case)
    path = case / f"capture_{first}.tsv"
    lines = read(path)
    index = next(number for number, line in enumerate(lines) if line.startswith("cells\t"))
    records = len([line for line in lines if line and not line.startswith(("#", "end\t"))])
    del lines[index]
    write(path, lines)
    expected.append(("record_missing", f"{records - 1} records, where the end record gives {records}"))

    case = out / "wrong_corner"
    copy_set(reports, case)
    path = case / f"func_{last}.tsv"
    lines = [(f"meta\tcorner\t{first}" if line.startswith("meta\tcorner\t") else line) for line in read(path)]
    write(path, lines)
    expected.append(("wrong_corner", f"the report is of mode func at corner {first}, not of mode func at corner {last}"))

    case = out / "cells_differ"
    copy_set(reports, case)
    path = case / f"func_{last}.tsv"
    lines = read(path)
    index = next(number for number, line in enumerate(lines)
                 if line.startswith("cells\t") and "\troot:" in line)
    fields = lines[index].split("\t")
    key = "/".join(fields[1:4])
    fields[6] = str(int(fields[6]) + 1)
    lines[index] = "\t".join(fields)
    write(path, lines)
    expected.append(("cells_differ", f"the cells of branch {key} differ between {first} and {last}"))

    write(out / "expected.txt", [f"{name} {reason}" for name, reason in expected])
    print(f"clock tree cases: {len(expected)} broken sets and the good set in {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
