"""Written cases of the pattern generator (tools/atpg): small netlists in tests/cases/atpg with classes derived by
hand in the .expect files beside them. Each case runs the whole generator and compares the class of every listed
fault; one case is run against a wrong expectation and must fail, and the search_limit case must fail with the last
fault simulation left out."""

import json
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


# the search_limit case: a limit of 0 backtracks and no random patterns, so that the search gives up on a fault that a
# pattern made for another fault detects
SEARCH_LIMIT = ("--backtracks", "0", "--random-blocks", "0")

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
    ("search_limit", "search_limit", SEARCH_LIMIT),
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


def test_search_limit_fails_without_the_last_simulation(tmp_path):
    """The search_limit case's expectation is not met with the last simulation left out: the fault the search gave up
    on stays not decided."""
    result = run_generator("search_limit", tmp_path, *SEARCH_LIMIT, "--no-last-simulation")
    assert result.returncode == 0, result.stdout + result.stderr
    wrong = mismatches(tmp_path, CASES / "search_limit.expect")
    assert wrong == ["u_or/X stuck-at-0: not_decided, expected detected_capture",
                     "u_and/X stuck-at-0: not_decided, expected detected_capture"]


def first_detecting_pattern(out):
    """The first clock capture whose load sets a 0, c 1 and e 1 (fa, fc, fe of the case's one chain), derived by hand:
    u_or/X stuck-at-0 holds u_and at 0, and the fault-free u_and is 1 in exactly those patterns."""
    cells = {}
    number = kind = None
    for line in (out / "patterns.txt").read_text().splitlines():
        words = line.split()
        if words[0] == "cell":
            cells[words[5]] = int(words[2])
        elif words[0] == "pattern" and len(words) == 3:
            number, kind = int(words[1]), words[2]
        elif words[0] == "load" and kind == "clock":
            bits = words[2]
            if bits[cells["fa"]] == "0" and bits[cells["fc"]] == "1" and bits[cells["fe"]] == "1":
                return number
    return None


def test_search_limit_counts(tmp_path):
    """The fault moved by the last simulation names the first pattern that detects it, and the summary's count of
    moved faults is the number of faults that the run without the last simulation leaves not decided and this run
    calls detected."""
    with_last = tmp_path / "with"
    without = tmp_path / "without"
    for out, options in ((with_last, ()), (without, ("--no-last-simulation",))):
        result = run_generator("search_limit", out, *SEARCH_LIMIT, *options)
        assert result.returncode == 0, result.stdout + result.stderr
    pattern = first_detecting_pattern(with_last)
    assert pattern is not None
    rows = {}
    for line in (with_last / "faults.txt").read_text().splitlines():
        if line.startswith("fault "):
            _, _, site, stuck, name, first, _ = line.split()
            rows[(site, int(stuck))] = (name, first)
    assert rows[("u_or/X", 0)] == ("detected_capture", str(pattern))
    before = classes(without)
    after = classes(with_last)
    moved = [key for key in after if before[key] == "not_decided" and after[key] == "detected_capture"]
    changed = [key for key in after if before[key] != after[key]]
    assert moved and moved == changed
    summary = json.loads((with_last / "summary.json").read_text())
    assert summary["last_simulation"] is True
    assert summary["last_simulation_detected_uncollapsed"] == {"not_decided_search": len(moved), "memory_shadow": 0}
    assert json.loads((without / "summary.json").read_text())["last_simulation"] is False
    # the patterns are the same with and without the last simulation
    assert (with_last / "patterns.txt").read_text() == (without / "patterns.txt").read_text()
