"""Cases with the scan output holds, on which the floorplan and scan target check is tried beside those of
make_target_cases.py.

The scan stitch places a hold gate before each scan_out pad: scan_out_hold_i, sg13g2_and2_1, with the chain's last
flop on A, the test_mode pad's net on B and the pad on X (the back-end plan, Scan chains). make_target_cases.py
stitches its copies with the last flop on the pad itself, so the target check fails their scan output holds. The
cases here add the holds to such a copy:
  stitched_with_holds       the balanced stitch of make_target_cases.py with a hold gate before each pad
  holds_on_scan_en          the same with the gates' B input on the scan_en pad's net in place of test_mode's
Each is written under build/ (not kept) with cases.json, as make_target_cases.py writes its own.
"""

import argparse
import json
import re
import shutil
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from make_target_cases import Layout, balanced, connection, net_name, scan_flop_count, stitch  # noqa: E402

ROOT = Path(__file__).resolve().parents[2]


# A hold gate before each scan_out pad of a stitched copy: the net that drives the pad's c2p now drives the gate's A
# input, the enable pad's p2c net its B input, and a new net takes X to the pad. The gate stands where the pad's
# driver stands.
def add_holds(layout, enable_pad="u_pad_test_mode.u_pad"):
    match, statements = layout.nets()
    index_of = {net_name(statement): at for at, statement in enumerate(statements)}
    net_of = {}
    for statement in statements:
        for inst, pin in re.findall(r"\( (\S+) (Q|p2c|c2p) \)", statement.split("+", 1)[0]):
            net_of[(inst, pin)] = net_name(statement)
    holds = []
    for index in range(4):
        pad = rf"g_pad_scan_out\[{index}\].u_pad.u_pad"
        hold = f"scan_out_hold_{index}"
        chain_net = net_of[(pad, "c2p")]
        at = index_of[chain_net]
        statements[at], removed = re.subn(connection(pad, "c2p"), "", statements[at], count=1)
        if removed != 1:
            raise ValueError(f"{pad} c2p not found in its net")
        driver = next((inst for (inst, pin), net in net_of.items() if net == chain_net and pin == "Q"), None)
        if driver is None:
            raise ValueError(f"the net {chain_net} of {pad} has no flop output")
        x, y, _ = layout.location(driver)
        holds.append(f"    - {hold} sg13g2_and2_1 + PLACED ( {x} {y} ) N ;")
        for net, pin in ((chain_net, "A"), (net_of[(enable_pad, "p2c")], "B")):
            at = index_of[net]
            head = f"    - {net} "
            statements[at] = head + f"( {hold} {pin} ) " + statements[at][len(head):]
        statements.append(f"    - {hold}_x ( {hold} X ) ( {pad} c2p ) + USE SIGNAL ;\n")
    layout.write_nets(match, statements)
    layout.add_lines("COMPONENTS", holds)
    return layout


def stitched_with_holds(layout):
    return add_holds(stitch(layout, balanced(scan_flop_count(layout))))


def holds_on_scan_en(layout):
    return add_holds(stitch(layout, balanced(scan_flop_count(layout))), enable_pad="u_pad_scan_en.u_pad")


# name: edit of the DEF, stage
CASES = {
    "stitched_with_holds": (stitched_with_holds, "routed"),
    "holds_on_scan_en": (holds_on_scan_en, "routed"),
}


def main():
    parser = argparse.ArgumentParser(description="Writes the cases with scan output holds on which the floorplan "
                                     "and scan target check is tried (generated under build/, not kept). "
                                     "cases.json lists them.")
    parser.add_argument("placed_def", help="the placed DEF that the flow wrote")
    parser.add_argument("folder", help="where the cases go (under build/)")
    args = parser.parse_args()
    folder = Path(args.folder)
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    base = Layout(Path(args.placed_def).read_text())
    manifest = {}
    for name, (edit, stage) in CASES.items():
        def_file = folder / f"{name}.def"
        def_file.write_text(edit(base.copy()).text)
        manifest[name] = {"def": str(def_file), "stage": stage, "flow_dir": str(ROOT / "flow"), "environment": {}}
    (folder / "cases.json").write_text(json.dumps(manifest, indent=1) + "\n")
    print(f"wrote {len(manifest)} cases in {folder}")


if __name__ == "__main__":
    sys.exit(main())
