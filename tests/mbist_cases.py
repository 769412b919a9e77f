"""Memory test cases of one chip level: a stuck bit in each macro's simulation model, a clean run and the test's length.

Each case is one run of the bench mbist_cases_tb in the four-state simulator, on the RTL files and defines of the
level's design description and the kit's cell, pad and SRAM models. The stuck bits come from the case file: one row
per MBIST_RESULT bit, with the word, the data bit and the stuck value to hold in that macro's memory array.

The normal cases: the clean run must end with MBIST_RESULT = 0, and the run of each macro of the level with
MBIST_RESULT equal to that macro's bit alone; every run must measure the documented length. A case passes only on
exit 0 with the bench's PASS line and its result and length lines read.

With --bad the same checks are given bad inputs, and each such run must end with exit 1, the bench's FAIL line with
the expected number of failed checks, and the expected first failure: an expected bit one off, a documented length
one off, a stuck bit with the clean run's expectation, a macro named with no bit held, a missing length and, on the
one-lane chip, a macro that the level does not have.

The last line is "mbist cases (LEVEL): N passed, N failed"; the exit is 1 unless every case passed.
"""

import argparse
import csv
import json
import re
import shlex
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from dataclasses import dataclass, field
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MACROS = 11
LANE1_BITS = (2, 3)
PASS_LINE = re.compile(r"^mbist case: PASS, (\d+) checks passed$", re.MULTILINE)
FAIL_LINE = re.compile(r"^mbist case: FAIL, (\d+) of (\d+) checks failed, first: (.*)$", re.MULTILINE)
RESULT_LINE = re.compile(r"^mbist case: MBIST_RESULT 0x([0-9a-f]{4}), expected 0x([0-9a-f]{4})$", re.MULTILINE)
LENGTH_LINE = re.compile(r"^mbist case: length (-?\d+) clk cycles from the accepted start to MBIST_DONE "
                         r"\(([-0-9.]+) us\), documented (-?\d+)$", re.MULTILINE)
RESTORED_LINE = re.compile(r"^mbist case: stuck bit restored (\d+) times while the test ran", re.MULTILINE)


def fail(message):
    print(f"mbist cases: FAIL, {message}")
    sys.exit(1)


@dataclass
class StuckBit:
    bit: int
    macro: str
    word: int
    data_bit: int
    value: int

    def plusargs(self):
        return [f"+macro_bit={self.bit}", f"+stuck_word={self.word}", f"+stuck_data_bit={self.data_bit}",
                f"+stuck_value={self.value}"]


@dataclass
class Case:
    name: str
    what: str
    plusargs: list
    expected_result: int = 0
    # for a bad input: the number of checks that must fail and the first failure's text
    bad_failed: int = 0
    bad_first: str = ""
    log: Path = None
    verdict: str = ""
    detail: str = ""
    figures: dict = field(default_factory=dict)
    seconds: float = 0.0


def read_stuck_bits(path):
    if not path.is_file():
        fail(f"no case file {path}")
    rows = {}
    with path.open(newline="") as text:
        for row in csv.DictReader(text):
            try:
                stuck = StuckBit(int(row["bit"]), row["macro"], int(row["word"]), int(row["data_bit"]),
                                 int(row["stuck_value"]))
            except (KeyError, TypeError, ValueError) as error:
                fail(f"{path}: unreadable row {row}: {error}")
            if stuck.bit in rows:
                fail(f"{path}: bit {stuck.bit} listed twice")
            rows[stuck.bit] = stuck
    if sorted(rows) != list(range(MACROS)):
        fail(f"{path} lists bits {sorted(rows)}, not one row for each of bits 0 to {MACROS - 1}")
    return rows


def read_design(path):
    if not path.is_file():
        fail(f"no design description {path}")
    design = json.loads(path.read_text())
    files = [ROOT / name for name in design["files"]]
    missing = [str(name) for name in files if not name.is_file()]
    if missing:
        fail(f"design description {path} names missing files: {', '.join(missing)}")
    return files, design.get("defines") or []


def normal_cases(stuck_bits, lanes, expect_cycles):
    cases = [Case("clean", "clean run, no stuck bit", [f"+expect_cycles={expect_cycles}"], 0)]
    for bit, stuck in sorted(stuck_bits.items()):
        if lanes == 1 and bit in LANE1_BITS:
            continue
        cases.append(Case(f"bit{bit}", f"{stuck.macro}, word {stuck.word} bit {stuck.data_bit} stuck at {stuck.value}",
                          [f"+expect_cycles={expect_cycles}", *stuck.plusargs()], 1 << bit))
    return cases


def bad_cases(stuck_bits, lanes, expect_cycles):
    first = stuck_bits[0]
    last = stuck_bits[MACROS - 1]
    fft = stuck_bits[4]
    capture = stuck_bits[6]
    cycles = f"+expect_cycles={expect_cycles}"
    cases = [
        Case("bit0_expect_bit1", f"{first.macro} stuck, bit 1 expected", [cycles, *first.plusargs(), "+expect_bit=1"],
             bad_failed=1, bad_first="MBIST_RESULT 0x0001, expected 0x0002"),
        Case("bit10_expect_bit9", f"{last.macro} stuck, bit 9 expected", [cycles, *last.plusargs(), "+expect_bit=9"],
             bad_failed=1, bad_first="MBIST_RESULT 0x0400, expected 0x0200"),
        Case("length_plus_one", "clean run, documented length one more",
             [f"+expect_cycles={expect_cycles + 1}"], bad_failed=1,
             bad_first=f"length {expect_cycles} clk cycles, the documented figure is {expect_cycles + 1}"),
        Case("length_minus_one", "clean run, documented length one less",
             [f"+expect_cycles={expect_cycles - 1}"], bad_failed=1,
             bad_first=f"length {expect_cycles} clk cycles, the documented figure is {expect_cycles - 1}"),
        Case("bit4_expect_clean", f"{fft.macro} stuck, the clean result expected",
             [cycles, *fft.plusargs(), "+expect_clean"], bad_failed=1,
             bad_first="MBIST_RESULT 0x0010, expected 0x0000"),
        Case("bit6_no_inject", f"{capture.macro} named, no bit held", [cycles, *capture.plusargs(), "+no_inject"],
             bad_failed=2, bad_first="MBIST_RESULT 0x0000, expected 0x0040"),
        Case("no_length", "no documented length given", [], bad_failed=1,
             bad_first="no +expect_cycles: the documented length is not given"),
    ]
    if lanes == 1:
        lane1 = stuck_bits[LANE1_BITS[0]]
        cases.append(Case("bit2_absent", f"{lane1.macro} named on the one-lane chip", [cycles, *lane1.plusargs()],
                          bad_failed=1, bad_first=f"{lane1.macro} (bit 2) is absent from the one-lane chip"))
    return cases


def run_case(case, command, out):
    case.log = out / f"{case.name}.log"
    start = time.monotonic()
    no_exit = ""
    with case.log.open("w") as output:
        try:
            result = subprocess.run([*command, *case.plusargs], stdout=output, stderr=subprocess.STDOUT, cwd=ROOT,
                                    timeout=600)
            returncode = result.returncode
        except subprocess.TimeoutExpired:
            returncode, no_exit = None, "time-out after 600 s"
        except OSError as error:
            returncode, no_exit = None, f"the simulator could not be started: {error}"
    case.seconds = time.monotonic() - start
    text = case.log.read_text()
    passed = PASS_LINE.search(text)
    failed = FAIL_LINE.search(text)
    result = RESULT_LINE.search(text)
    length = LENGTH_LINE.search(text)
    restored = RESTORED_LINE.search(text)
    if result:
        case.figures["result"] = int(result.group(1), 16)
    if length:
        case.figures["length"] = int(length.group(1))
    if restored:
        case.figures["restored"] = int(restored.group(1))
    if returncode is None:
        case.verdict, case.detail = "FAIL", no_exit
    elif case.bad_first:
        # a bad input: the run must fail, and fail at the check that it targets
        if returncode != 1 or failed is None or passed is not None:
            case.verdict = "FAIL"
            case.detail = f"exit {returncode}, {'a PASS line' if passed else 'no FAIL line'}: the bad input was not seen"
        elif int(failed.group(1)) != case.bad_failed or failed.group(3) != case.bad_first:
            case.verdict = "FAIL"
            case.detail = f"failed otherwise than expected: {failed.group(0)}"
        else:
            case.verdict = "PASS"
            case.detail = f"failed as required: {failed.group(1)} of {failed.group(2)} checks, first: {failed.group(3)}"
    else:
        if returncode != 0 or passed is None or failed is not None:
            case.verdict = "FAIL"
            case.detail = f"exit {returncode}: {failed.group(0) if failed else 'no PASS line'}"
        elif result is None or length is None:
            case.verdict, case.detail = "FAIL", "PASS line, but no result or length line to read"
        elif case.figures["result"] != case.expected_result:
            case.verdict = "FAIL"
            case.detail = f"PASS line, but MBIST_RESULT 0x{case.figures['result']:04x}"
        else:
            case.verdict, case.detail = "PASS", passed.group(0)
    return case


def main():
    parser = argparse.ArgumentParser(description="Memory test cases of one chip level in the four-state simulator.")
    parser.add_argument("--level", required=True, help="the chip level, for the report")
    parser.add_argument("--design", type=Path, required=True, help="the level's design description")
    parser.add_argument("--models", nargs="+", type=Path, required=True, help="the kit's cell, pad and SRAM models")
    parser.add_argument("--bench", nargs="+", type=Path, required=True, help="the bench's files, its top last")
    parser.add_argument("--top", default="mbist_cases_tb")
    parser.add_argument("--cases", type=Path, required=True, help="the stuck bits, one row per MBIST_RESULT bit")
    parser.add_argument("--expect-cycles", type=int, required=True, help="the documented length in clk cycles")
    parser.add_argument("--simulator", required=True,
                        help="the four-state simulator's command (FOUR_STATE_SIMULATION in tools/flow.mk)")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--jobs", type=int, default=2,
                        help="runs side by side; each takes two threads (one simulates, one builds)")
    parser.add_argument("--bad", action="store_true", help="run the bad inputs, each of which must fail")
    arguments = parser.parse_args()
    start = time.monotonic()

    for path in [*arguments.models, *arguments.bench]:
        if not path.is_file():
            fail(f"no file {path}")
    rtl, defines = read_design(arguments.design)
    lanes = 2 if "AVS_TWO_LANES" in defines else 1
    stuck_bits = read_stuck_bits(arguments.cases)
    out = arguments.out.resolve() / ("bad" if arguments.bad else "cases")
    out.mkdir(parents=True, exist_ok=True)
    for old in out.glob("*.log"):
        old.unlink()

    command = [*shlex.split(arguments.simulator), *(str(path) for path in arguments.models),
               *(str(path) for path in rtl), *(str(path) for path in arguments.bench), "-DFUNCTIONAL",
               *(f"-D{name}" for name in defines), "-nospecify", "--top", arguments.top, "--threads", "1",
               "--build-threads", "1", "--seed", "1"]
    (out / "command.txt").write_text(shlex.join(command) + "\n")
    if arguments.bad:
        cases = bad_cases(stuck_bits, lanes, arguments.expect_cycles)
    else:
        cases = normal_cases(stuck_bits, lanes, arguments.expect_cycles)
    with ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        cases = list(pool.map(lambda case: run_case(case, command, out), cases))

    kind = "bad inputs" if arguments.bad else "cases"
    print(f"mbist {kind} of {arguments.level} ({lanes} lane{'s' if lanes > 1 else ''}), documented length "
          f"{arguments.expect_cycles} clk cycles; logs in {out}")
    if lanes == 1 and not arguments.bad:
        print("  bits 2 and 3 (lane 1 context A and B): absent from the one-lane chip, no stuck-bit run")
    for case in cases:
        figures = []
        if "result" in case.figures:
            figures.append(f"MBIST_RESULT 0x{case.figures['result']:04x}")
        if "length" in case.figures:
            figures.append(f"length {case.figures['length']}")
        if "restored" in case.figures:
            figures.append(f"bit restored {case.figures['restored']} times")
        print(f"  {case.verdict} {case.name}: {case.what}; {', '.join(figures) or 'no figures'}; "
              f"{case.seconds:.1f} s; {case.detail}")
    passed = sum(case.verdict == "PASS" for case in cases)
    failed = len(cases) - passed
    print(f"time {time.monotonic() - start:.1f} s")
    print(f"mbist {kind} ({arguments.level}): {passed} passed, {failed} failed")
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
