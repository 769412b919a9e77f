"""Written cases of the pattern generator (tools/atpg): small netlists in tests/cases/atpg with classes derived by
hand in the .expect files beside them. Each case runs the whole generator and compares the class of every listed
fault; one case is run against a wrong expectation and must fail."""

import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests/cases/atpg"
GENERATOR = ROOT / "tools/atpg/atpg.py"


def run_generator(case, out, *options):
    command = [sys.executable, str(GENERATOR), "--netlist", str(CASES / f"{case}.v"), "--out", str(out),
               "--design", case, "--held-low", "", "--shift-high", "", "--threads", "2", "--seed", "1", *options]
    return subprocess.run(command, capture_output=True, text=True)


def classes(out):
    found = {}
    for line in (out / "faults.txt").read_text().splitlines():
        if line.startswith("fault "):
            _, _, site, stuck, name, _, _ = line.split()
            found[(site, int(stuck))] = name
    return found


def expected(path):
    rows = []
    for line in path.read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        site, stuck, name = line.split()
        rows.append((site, int(stuck), name))
    if not rows:
        raise ValueError(f"{path} lists no fault")
    return rows


def mismatches(out, expect):
    found = classes(out)
    wrong = []
    for site, stuck, name in expected(expect):
        got = found.get((site, stuck))
        if got != name:
            wrong.append(f"{site} stuck-at-{stuck}: {got}, expected {name}")
    return wrong


CASE_LIST = [
    ("redundant", "redundant", ()),
    ("random_resistant", "random_resistant", ("--random-blocks", "2")),
    ("random_resistant", "random_resistant_random_only", ("--random-blocks", "2", "--no-search")),
    ("macro", "macro", ()),
    ("test_mode_blocked", "test_mode_blocked", ()),
    ("clock_inverters", "clock_inverters", ()),
    ("reset_follows_flop", "reset_follows_flop", ()),
    ("tied_reset", "tied_reset", ()),
    ("gate_test_enable", "gate_test_enable", ()),
]


@pytest.mark.parametrize("case, expect, options", CASE_LIST, ids=[row[1] for row in CASE_LIST])
def test_case(tmp_path, case, expect, options):
    result = run_generator(case, tmp_path, *options)
    assert result.returncode == 0, result.stdout + result.stderr
    wrong = mismatches(tmp_path, CASES / f"{expect}.expect")
    assert not wrong, "; ".join(wrong)


def test_wrong_expectation_fails(tmp_path):
    result = run_generator("redundant", tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    wrong = mismatches(tmp_path, CASES / "redundant_wrong.expect")
    assert wrong == ["u_and/X stuck-at-0: untestable_redundant, expected detected_capture"]


def test_inverted_clock_stops_the_generator(tmp_path):
    result = run_generator("clock_inverted", tmp_path)
    assert result.returncode == 1
    assert "the clock arrives inverted" in result.stdout
