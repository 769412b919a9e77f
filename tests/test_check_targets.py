import json
import os
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
PLACED_DEF = Path(os.environ.get("TARGETS_PLACED_DEF", ROOT / "build" / "flow" / "5_place.def"))
CASES = Path(os.environ.get("TARGETS_CASES", ROOT / "build" / "targets" / "cases"))
THREADS = int(os.environ.get("THREADS", "4"))

DESIGN_CHECKS = [
    "placed", "die and core", "utilization", "keep-out cells", "keep-out blockages", "keep-out rows",
    "keep-out wires", "macro halo", "row length", "pad count", "pad sides", "supply pads", "pad order", "macro set",
    "macro orientation", "macro edges", "macro pin lines", "macro bounds", "macro channels", "scan flops", "scan enable", "scan chains",
    "scan output holds", "signal wires",
]
ALL_CHECKS = ["read"] + DESIGN_CHECKS + ["routing layers"]
UNREAD = {"read"} | set(DESIGN_CHECKS)

# checks that each case must fail, and no others
# A macro that is moved by other than a whole number of track pitches, or turned, also takes its pin line off its
# Metal2 track.
# A placed design checked as routed misses the routed utilization band, the stitched chains, the scan output holds
# that the stitch places and the routed wires. The stitched copies of make_target_cases.py end each chain on its pad
# without a hold gate, so they miss the holds as well; make_target_hold_cases.py adds the gates.
AS_ROUTED = {"utilization", "scan chains", "scan output holds", "signal wires"}
EXPECTED_FAILS = {
    "placed": set(),
    "placed_as_routed": AS_ROUTED,
    "die_larger": {"die and core"},
    "row_above_core": {"die and core", "macro edges"},
    "many_buffers": {"utilization"},
    "cell_in_keepout": {"keep-out cells"},
    "no_placement_blockage": {"keep-out blockages"},
    "short_metal3_blockage": {"keep-out blockages"},
    "row_in_keepout": {"keep-out rows"},
    "strap_in_keepout": {"keep-out wires"},
    "signal_in_keepout": {"keep-out wires"},
    "signal_on_top_metal": {"signal wires"},
    "cell_by_macro": {"macro halo"},
    "short_row": {"row length"},
    "pads_across_sides": {"pad sides", "pad order"},
    "pads_out_of_order": {"pad order"},
    "vdd_pad_as_vss": {"supply pads", "pad order"},
    "west_without_vdd": {"supply pads", "pad order"},
    "extra_pad": {"pad count", "pad sides", "pad order"},
    "bank_turned": {"macro orientation", "macro pin lines"},
    "context_unflipped": {"macro orientation", "macro pin lines"},
    "power_buffer_lowered": {"macro edges", "macro halo", "macro pin lines"},
    "table_outside_core": {"macro edges", "macro bounds", "macro pin lines"},
    "power_buffers_overlap": {"macro bounds", "macro channels"},
    "power_channel_narrow": {"macro channels"},
    "bank_off_track": {"macro pin lines"},
    "table_renamed": {"macro set"},
    "flop_without_scan": {"scan flops"},
    "loose_latch": {"scan flops"},
    "scan_enable_open": {"scan enable"},
    "gate_without_test": {"scan enable"},
    "stitched": AS_ROUTED - {"scan chains"},
    "stitched_unbalanced": AS_ROUTED,
    "stitched_with_gap": AS_ROUTED,
    "stitched_ending_on_synchronizer": AS_ROUTED,
    "stitched_crossed": AS_ROUTED,
    "stitched_with_holds": AS_ROUTED - {"scan chains", "scan output holds"},
    "holds_on_scan_en": AS_ROUTED - {"scan chains"},
    "chains_listed": set(),
    "chains_listed_unbalanced": {"scan chains"},
    "chains_listed_as_routed": AS_ROUTED,
    "unplaced_cell": {"placed"},
    "header_garbage": UNREAD,
    "missing_def": UNREAD,
    "missing_lef": UNREAD,
    "top_metal_signals": {"routing layers"},
    "no_global_route_layers": {"routing layers"},
}


def run_case(case):
    environment = dict(os.environ, **case["environment"])
    command = [sys.executable, str(ROOT / "flow" / "check_targets.py"), case["def"], "--stage", case["stage"],
               "--flow-dir", case["flow_dir"]]
    result = subprocess.run(command, capture_output=True, text=True, env=environment, timeout=120)
    statuses = {}
    for line in result.stdout.splitlines():
        status, _, rest = line.partition(" ")
        if status in ("PASS", "FAIL", "NOTE"):
            name = rest.split(":", 1)[0]
            assert name not in statuses, f"check {name} printed twice"
            statuses[name] = status
    return {"code": result.returncode, "statuses": statuses, "output": result.stdout + result.stderr}


# The cases are copies of the placed DEF that the flow wrote; without it nothing can be tried, which is a failure.
@pytest.fixture(scope="module")
def results():
    assert PLACED_DEF.exists(), f"{PLACED_DEF} is missing; make place writes it"
    manifest = {}
    for generator, folder in (("make_target_cases.py", CASES), ("make_target_hold_cases.py", CASES / "holds")):
        subprocess.run([sys.executable, str(ROOT / "tests" / "cases" / generator), str(PLACED_DEF), str(folder)],
                       check=True)
        manifest.update(json.loads((folder / "cases.json").read_text()))
    with ThreadPoolExecutor(THREADS) as pool:
        outputs = dict(zip(manifest, pool.map(run_case, manifest.values())))
    return outputs


def test_every_case_has_an_expectation(results):
    assert set(results) == set(EXPECTED_FAILS)


def test_every_check_fails_on_some_case():
    failing = set().union(*EXPECTED_FAILS.values())
    assert failing == set(ALL_CHECKS)


@pytest.mark.parametrize("case", sorted(EXPECTED_FAILS))
def test_case(results, case):
    result = results[case]
    failing = {name for name, status in result["statuses"].items() if status == "FAIL"}
    assert set(result["statuses"]) == set(ALL_CHECKS), result["output"]
    assert failing == EXPECTED_FAILS[case], result["output"]
    assert result["code"] == (1 if failing else 0), result["output"]


def test_placed_design_leaves_chains_and_wires_to_later_stages(results):
    statuses = results["placed"]["statuses"]
    assert statuses["scan chains"] == "NOTE"
    assert statuses["scan output holds"] == "NOTE"
    assert statuses["signal wires"] == "NOTE"
    assert all(status == "PASS" for name, status in statuses.items()
               if name not in ("scan chains", "scan output holds", "signal wires"))


def test_stitched_chains_pass_where_balanced(results):
    assert results["stitched"]["statuses"]["scan chains"] == "PASS"
    assert results["stitched_with_holds"]["statuses"]["scan chains"] == "PASS"
    assert results["stitched_with_holds"]["statuses"]["scan output holds"] == "PASS"
    assert results["chains_listed"]["statuses"]["scan chains"] == "PASS"
