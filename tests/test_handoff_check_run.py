"""The hand-off read-back's confirmation that a sign-off run is of the same layout (flow/handoff_check_run.py), on
small written inputs: a DEF of two lines and the report.json that a sign-off run of it, or of another layout, writes.
It must pass on the run of the same DEF, and fail on a run of another DEF, on a report that records no sum for the
DEF's path, and on a report that does not parse."""

import hashlib
import json
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[1] / "flow" / "handoff_check_run.py"
DEF_KEY = "build/flow/final/avs_chip.def"
LAYOUT = "DESIGN avs_chip ;\nCOMPONENTS 1 ;\n    - u_a sg13g2_inv_1 + PLACED ( 480 420 ) N ;\nEND COMPONENTS\n"


def run_check(tmp_path, report_text):
    layout = tmp_path / "avs_chip.def"
    layout.write_text(LAYOUT)
    report = tmp_path / "report.json"
    report.write_text(report_text)
    result = subprocess.run([sys.executable, str(SCRIPT), "--report", str(report), "--def-file", str(layout),
                             "--def-key", DEF_KEY], capture_output=True, text=True)
    return result.returncode, result.stdout


def report_of(text):
    return json.dumps({"name": "avs_chip", "inputs": {DEF_KEY: hashlib.sha256(text.encode()).hexdigest()}})


def test_same_layout(tmp_path):
    status, output = run_check(tmp_path, report_of(LAYOUT))
    assert status == 0
    assert output.startswith("same layout: ")


def test_other_layout(tmp_path):
    status, output = run_check(tmp_path, report_of(LAYOUT.replace("( 480 420 )", "( 960 420 )")))
    assert status == 1
    assert output.startswith("other layout: the sign-off run avs_chip read ")


def test_no_sum_for_the_def(tmp_path):
    status, output = run_check(tmp_path, json.dumps({"name": "avs_chip", "inputs": {"other.def": "0" * 64}}))
    assert status == 1
    assert "records no sum for " + DEF_KEY in output


def test_report_does_not_parse(tmp_path):
    status, output = run_check(tmp_path, report_of(LAYOUT)[:20])
    assert status == 1
    assert "cannot be read" in output
