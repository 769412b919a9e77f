"""Hand mutations of the release 2.2 SRAM wrappers, each of which the bench test_path_tb must catch.

Each case of the case file changes one line of one wrapper in a copy of the patched RTL (the original text must occur
exactly once in that file) and runs the bench test_path_tb on the level's files and defines, in the four-state
simulator and in Verilator. A mutation is caught in a simulator when the run exits non-zero after a register check
failed (a line "... dout_q 0x..., expected 0x..."); a run that fails to build, a run that exits non-zero with no such
line, or a run that passes is not a catch. A clean copy of the patched RTL runs first in both simulators and must
pass (exit 0, BENCH PASS), or nothing is judged.

The last line is "test path mutants (LEVEL): N passed, N failed", where a case passes when it is caught in every
simulator run; the exit is 1 unless the clean runs and every case passed.
"""

import argparse
import csv
import json
import re
import shlex
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from dataclasses import dataclass, field
from pathlib import Path

MISMATCH = re.compile(r"(dout_q|a_dout_q|b_dout_q) 0x[0-9a-fx]+, expected 0x[0-9a-f]+")
SUMMARY = re.compile(r"^test path: (\d+) register checks, (\d+) captures checked, (\d+) mismatches$", re.MULTILINE)


def fail(message):
    print(f"test path mutants: FAIL, {message}")
    sys.exit(1)


@dataclass
class Case:
    name: str
    file: str
    original: str
    mutated: str
    change: str
    results: dict = field(default_factory=dict)


def read_cases(path):
    with path.open(newline="") as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        fail(f"no case in {path}")
    cases = []
    for row in rows:
        for key in ("name", "file", "original", "mutated", "change"):
            if not row.get(key):
                fail(f"{path}: a row without {key}: {row}")
        cases.append(Case(row["name"], row["file"], row["original"], row["mutated"], row["change"]))
    return cases


def read_design(path):
    design = json.loads(path.read_text())
    return design["files"], design.get("defines") or []


def run(command, log, cwd):
    start = time.monotonic()
    with log.open("w") as output:
        output.write(shlex.join(command) + "\n")
        output.flush()
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=cwd)
    return result.returncode, time.monotonic() - start


def judge(status, text, clean):
    """The verdict of one run: for the clean copy PASS or FAIL, for a mutant CAUGHT or its reason not to be."""
    last_lines = [line for line in text.splitlines() if line.strip()]
    passed = status == 0 and SUMMARY.search(text) is not None and "BENCH PASS" in last_lines[-8:] \
        and "BENCH FAIL" not in text
    if clean:
        return "PASS" if passed else f"FAIL (exit {status})"
    if passed:
        return "SURVIVED"
    if status != 0 and MISMATCH.search(text):
        return "CAUGHT"
    return f"NOT JUDGED (exit {status}, no register mismatch)"


def simulate(name, rtl, arguments, files, defines, bench, out):
    """Both simulators on one copy of the RTL; returns {simulator: (verdict-ready status, text, seconds)}."""
    rtl_files = [str(rtl / Path(path).name) for path in files]
    define_options = ["-DFUNCTIONAL", *(f"-D{name}" for name in defines)]
    runs = {}
    log = out / f"{name}.four_state.log"
    command = [*shlex.split(arguments.four_state), *arguments.models, *rtl_files, *bench, *define_options,
               "-nospecify", "--top", "test_path_tb", "--threads", "1", "--build-threads", "1", "--seed", "1"]
    status, seconds = run(command, log, arguments.root)
    runs["four-state"] = (status, log.read_text(), seconds)
    if arguments.verilator:
        obj = out / f"{name}.obj"
        shutil.rmtree(obj, ignore_errors=True)
        log = out / f"{name}.verilator_build.log"
        command = [*shlex.split(arguments.verilator), *define_options, "-j", "1", "--Mdir", str(obj), "-o", "bench",
                   "--top-module", "test_path_tb", *arguments.verilator_models, *rtl_files, *bench]
        status, build_seconds = run(command, log, arguments.root)
        if status != 0:
            runs["Verilator"] = (status, "build failed: " + log.read_text()[-2000:], build_seconds)
        else:
            log = out / f"{name}.verilator.log"
            status, seconds = run([str(obj / "bench"), "+verilator+seed+1", "+period_ns=8.51"], log, arguments.root)
            runs["Verilator"] = (status, log.read_text(), build_seconds + seconds)
        shutil.rmtree(obj, ignore_errors=True)
    return runs


def main():
    parser = argparse.ArgumentParser(description="Hand mutations of the release 2.2 wrappers against test_path_tb.")
    parser.add_argument("--level", required=True, help="the chip level, for the report")
    parser.add_argument("--design", type=Path, required=True, help="the level's design description")
    parser.add_argument("--rtl", type=Path, required=True, help="the folder of the patched RTL")
    parser.add_argument("--cases", type=Path, required=True)
    parser.add_argument("--bench", nargs="+", required=True, help="the bench's files, its top last")
    parser.add_argument("--models", nargs="+", required=True, help="the four-state simulator's cell and SRAM models")
    parser.add_argument("--four-state", required=True, help="the four-state simulator's command")
    parser.add_argument("--verilator", help="Verilator's command with its options; absent: no Verilator runs")
    parser.add_argument("--verilator-models", nargs="+", default=[], help="Verilator's cell and SRAM models")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--jobs", type=int, default=3)
    arguments = parser.parse_args()
    arguments.root = Path.cwd()
    start = time.monotonic()

    files, defines = read_design(arguments.design)
    cases = read_cases(arguments.cases)
    for path in [*(arguments.rtl / Path(name).name for name in files), *map(Path, arguments.bench),
                 *map(Path, arguments.models), *map(Path, arguments.verilator_models)]:
        if not path.is_file():
            fail(f"no file {path}")
    out = arguments.out.resolve()
    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)

    # one copy of the RTL a case, with its one change
    copies = {"clean": out / "clean" / "rtl"}
    shutil.copytree(arguments.rtl, copies["clean"])
    for case in cases:
        copy = out / case.name / "rtl"
        shutil.copytree(arguments.rtl, copy)
        target = copy / case.file
        text = target.read_text()
        count = text.count(case.original)
        if count != 1:
            fail(f"case {case.name}: the original text occurs {count} times in {case.file}, not once")
        target.write_text(text.replace(case.original, case.mutated))
        copies[case.name] = copy

    def task(name):
        return name, simulate(name, copies[name], arguments, files, defines, arguments.bench, out)

    with ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        results = dict(pool.map(task, ["clean", *(case.name for case in cases)]))

    print(f"test path mutants of {arguments.level}: {len(cases)} hand mutations of the patched wrappers; "
          f"logs in {out}")
    clean_ok = True
    for simulator, (status, text, seconds) in results["clean"].items():
        verdict = judge(status, text, clean=True)
        summary = SUMMARY.search(text)
        print(f"  clean copy, {simulator}: {verdict}; {summary.group(0) if summary else 'no summary line'}; "
              f"{seconds:.1f} s")
        clean_ok = clean_ok and verdict == "PASS"
    passed = 0
    for case in cases:
        verdicts = []
        for simulator, (status, text, seconds) in results[case.name].items():
            verdict = judge(status, text, clean=False)
            first = MISMATCH.search(text)
            detail = ""
            if verdict == "CAUGHT":
                line = next(line for line in text.splitlines() if first.group(0) in line)
                detail = ": " + re.sub(r"^.*Assertion failed in |^ERROR: \S+ ", "", line).strip()
            verdicts.append((simulator, verdict, seconds, detail))
        caught = all(verdict == "CAUGHT" for _, verdict, _, _ in verdicts)
        passed += caught
        print(f"  {'PASS' if caught else 'FAIL'} {case.name}: {case.change}")
        for simulator, verdict, seconds, detail in verdicts:
            print(f"      {simulator}: {verdict} ({seconds:.1f} s){detail[:220]}")
    failed = len(cases) - passed
    print(f"time {time.monotonic() - start:.1f} s")
    if not clean_ok:
        print("test path mutants: the clean copy did not pass, so no mutant is judged")
        failed = len(cases)
        passed = 0
    print(f"test path mutants ({arguments.level}): {passed} passed, {failed} failed")
    if failed or not clean_ok:
        sys.exit(1)


if __name__ == "__main__":
    main()
