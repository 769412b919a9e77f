import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "tools"))

import workload_power  # noqa: E402


def test_both_within():
    met, line = workload_power.ratio_verdict(0.170, 0.442)
    assert met
    assert line.startswith("power ratios: PASS")


def test_idle_over():
    met, line = workload_power.ratio_verdict(0.202, 0.442)
    assert not met
    assert line.startswith("power ratios: FAIL, idle 20.2%")


def test_partial_over():
    met, line = workload_power.ratio_verdict(0.170, 0.465)
    assert not met
    assert "partial 46.5%" in line


def test_at_the_limits():
    met, _ = workload_power.ratio_verdict(0.20, 0.45)
    assert met
