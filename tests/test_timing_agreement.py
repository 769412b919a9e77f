"""The agreement check between the flow's slack and sign-off's, on small written cases.

Each case in tests/cases/timing_agreement is a hand-written set of per-end slack lines: sign-off's, and the flow's
within 20 ps of them (flow_close), with the irq port 1.11 ns apart (flow_port_apart), with one end missing
(flow_end_missing), with no slack line (no_slack_lines) and with a line cut short (short_line).
"""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "timing_agreement"
SCRIPT = ROOT / "flow" / "timing_agreement.py"


def run(flow, *options, signoff="signoff.tsv"):
    return subprocess.run([sys.executable, str(SCRIPT), str(CASES / signoff), str(CASES / flow), *options],
                          capture_output=True, text=True)


def test_close_passes():
    result = run("flow_close.tsv", "--limit-ps", "50")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "every listed path within 50 ps" in result.stdout
    # irq: flow 0.090 against sign-off 0.100
    assert "-0.010  output setup irq" in result.stdout


def test_close_fails_a_tighter_limit():
    result = run("flow_close.tsv", "--limit-ps", "15")
    assert result.returncode == 1, result.stdout + result.stderr
    # the recovery from rst_n (20 ps) and the register paths (20 ps) are over 15 ps; irq (10 ps) is not
    assert "3 listed paths differ by more than 15 ps" in result.stdout


def test_port_apart_fails():
    result = run("flow_port_apart.tsv", "--limit-ps", "50")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "-1.110  output setup irq" in result.stdout
    assert "1 listed paths differ by more than 50 ps" in result.stdout


def test_missing_end_fails():
    result = run("flow_end_missing.tsv", "--limit-ps", "50")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "not timed" in result.stdout
    assert "ends timed by sign-off alone: 1" in result.stdout


def test_hold_side():
    result = run("flow_close.tsv", "--side", "min", "--limit-ps", "50")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "+0.010  hold" in result.stdout


def test_unreadable_inputs_fail():
    assert run("no_slack_lines.tsv").returncode == 2
    assert run("short_line.tsv").returncode == 2
    assert run("no_such_file.tsv").returncode == 2


def test_tables_before_and_after():
    result = run("flow_close.tsv", "--rst", "--before", str(CASES / "flow_port_apart.tsv"))
    assert result.returncode == 0, result.stdout + result.stderr
    # irq: sign-off 0.100, before -1.010 (-1.110), after 0.090 (-0.010)
    assert "     - 0.100\n     - -1.010\n     - -1.110\n     - 0.090\n     - -0.010\n" in result.stdout
