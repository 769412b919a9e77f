import argparse
import json
import re
import shutil
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
FIRST_STAGE = re.compile(r"\.stage_q\[0\]")


class Layout:
    def __init__(self, text):
        self.text = text

    def copy(self):
        return Layout(self.text)

    # sections
    def section(self, name):
        match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\n", self.text, re.M | re.S)
        if match is None:
            raise ValueError(f"no {name} section")
        return match

    def add_lines(self, name, lines):
        match = self.section(name)
        count = int(match.group(1)) + len(lines)
        body = match.group(2) + "".join(line + "\n" for line in lines)
        self.text = self.text[:match.start()] + f"{name} {count} ;\n{body}END {name}\n" + self.text[match.end():]

    def remove_line(self, name, pattern):
        match = self.section(name)
        body, removed = re.subn(pattern, "", match.group(2), count=1, flags=re.M)
        if removed != 1:
            raise ValueError(f"nothing in {name} matches {pattern}")
        count = int(match.group(1)) - 1
        self.text = self.text[:match.start()] + f"{name} {count} ;\n{body}END {name}\n" + self.text[match.end():]

    def replace(self, old, new, count=1):
        if self.text.count(old) < count:
            raise ValueError(f"'{old}' occurs {self.text.count(old)} times")
        self.text = self.text.replace(old, new, count)

    # components
    def component(self, name):
        match = re.search(rf"^    - {re.escape(name)} (\S+) \+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;$",
                          self.text, re.M)
        if match is None:
            raise ValueError(f"no placed component {name}")
        return match

    def place(self, name, x, y, orient=None):
        match = self.component(name)
        orient = orient or match.group(5)
        line = f"    - {name} {match.group(1)} + {match.group(2)} ( {x} {y} ) {orient} ;"
        self.text = self.text[:match.start()] + line + self.text[match.end():]

    def move(self, name, dx, dy):
        match = self.component(name)
        self.place(name, int(match.group(3)) + dx, int(match.group(4)) + dy)

    def location(self, name):
        match = self.component(name)
        return int(match.group(3)), int(match.group(4)), match.group(5)

    def set_master(self, name, master):
        match = self.component(name)
        line = match.group(0).replace(f" {match.group(1)} + ", f" {master} + ", 1)
        self.text = self.text[:match.start()] + line + self.text[match.end():]

    def swap_places(self, first, second):
        a, b = self.location(first), self.location(second)
        self.place(first, *b)
        self.place(second, *a)

    def components_of(self, pattern):
        return re.findall(rf"^    - (\S+) ({pattern}\S*) \+", self.section("COMPONENTS").group(2), re.M)

    # nets
    def nets(self):
        match = self.section("NETS")
        statements = re.split(r"(?m)^(?=    - )", match.group(2))
        return match, [statement for statement in statements if statement]

    def write_nets(self, match, statements):
        count = len(statements)
        self.text = self.text[:match.start()] + f"NETS {count} ;\n" + "".join(statements) + "END NETS\n" \
            + self.text[match.end():]


def first_stage(name):
    return bool(FIRST_STAGE.search(name.replace("\\", "")))


def net_name(statement):
    return statement.split(None, 2)[1]


def connection(inst, pin):
    return rf"\( {re.escape(inst)} {pin} \) ?"


# stitching
# The copy is stitched as a later stage would: the scan flops are taken in name order, first stages of synchronizers
# first so that no chain ends on one, and cut into chains of the given lengths; scan_in[i] feeds the first flop and
# the last feeds scan_out[i]. A flop that no chain takes keeps its scan input on its own output.
def stitch(layout, lengths, last_of_first=None, crossed=False):
    match, statements = layout.nets()
    flops = sorted(name for name, _ in layout.components_of("sg13g2_sdf"))
    flops.sort(key=lambda name: not first_stage(name))
    if last_of_first is not None:
        flops.remove(last_of_first)
        flops.insert(lengths[0] - 1, last_of_first)
    index_of = {net_name(statement): at for at, statement in enumerate(statements)}
    net_of = {}
    for statement in statements:
        for inst, pin in re.findall(r"\( (\S+) (SCD|Q|p2c|c2p) \)", statement.split("+", 1)[0]):
            net_of[(inst, pin)] = net_name(statement)

    def detach(inst, pin):
        at = index_of[net_of[(inst, pin)]]
        statements[at], removed = re.subn(connection(inst, pin), "", statements[at], count=1)
        if removed != 1:
            raise ValueError(f"{inst} {pin} not found in its net")

    def attach(net, inst, pin):
        at = index_of[net]
        head = f"    - {net} "
        statements[at] = head + f"( {inst} {pin} ) " + statements[at][len(head):]

    taken = 0
    for chain, length in enumerate(lengths):
        members = flops[taken:taken + length]
        taken += length
        source = net_of[(rf"g_pad_scan_in\[{chain}\].u_pad.u_pad", "p2c")]
        for flop in members:
            detach(flop, "SCD")
            attach(source, flop, "SCD")
            source = net_of[(flop, "Q")]
        out_index = {0: 1, 1: 0}.get(chain, chain) if crossed else chain
        out_pad = rf"g_pad_scan_out\[{out_index}\].u_pad.u_pad"
        detach(out_pad, "c2p")
        attach(source, out_pad, "c2p")
    layout.write_nets(match, statements)
    return layout


def scan_chains_section(layout, lengths):
    flops = sorted(name for name, _ in layout.components_of("sg13g2_sdf"))
    lines = [f"SCANCHAINS {len(lengths)} ;"]
    taken = 0
    for chain, length in enumerate(lengths):
        members = flops[taken:taken + length]
        taken += length
        lines.append(f"    - chain{chain}")
        lines.append(rf"      + START g_pad_scan_in\[{chain}\].u_pad.u_pad p2c")
        for at in range(0, len(members), 8):
            prefix = "      + FLOATING" if at == 0 else "       "
            lines.append(prefix + "".join(f" {name} ( IN SCD ) ( OUT Q )" for name in members[at:at + 8]))
        lines.append(rf"      + STOP g_pad_scan_out\[{chain}\].u_pad.u_pad c2p ;")
    lines.append("END SCANCHAINS")
    layout.replace("END DESIGN", "\n".join(lines) + "\nEND DESIGN")
    return layout


def add_wire(layout, net_pattern, wiring):
    match, statements = layout.nets()
    for at, statement in enumerate(statements):
        if re.match(net_pattern, net_name(statement)):
            end = statement.rindex(";")
            statements[at] = statement[:end] + f"\n      {wiring} " + statement[end:]
            layout.write_nets(match, statements)
            return layout
    raise ValueError(f"no net matches {net_pattern}")


def remove_pin(layout, inst, pin):
    match, statements = layout.nets()
    for at, statement in enumerate(statements):
        changed, removed = re.subn(connection(inst, pin), "", statement, count=1)
        if removed:
            statements[at] = changed
            layout.write_nets(match, statements)
            return layout
    raise ValueError(f"{inst} {pin} is on no net")


# cases
def die_larger(layout):
    layout.replace("DIEAREA ( 0 0 ) ( 2479680 2479680 ) ;", "DIEAREA ( 0 0 ) ( 2509920 2509920 ) ;")
    return layout


def row_above_core(layout):
    layout.replace("TRACKS ", "ROW ROW_above CoreSite 1100160 2116800 N DO 200 BY 1 STEP 480 0 ;\nTRACKS ", 1)
    return layout


def many_buffers(layout):
    layout.add_lines("COMPONENTS", [f"    - extra_buffer_{n} sg13g2_buf_16 + PLACED ( 1100160 1000000 ) N ;"
                                    for n in range(3000)])
    return layout


def first_of(layout, master):
    return layout.components_of(master)[0][0]


def cell_in_keepout(layout):
    layout.place(first_of(layout, "sg13g2_inv_1"), 400000, 400000)
    return layout


def no_placement_blockage(layout):
    layout.remove_line("BLOCKAGES", r"^    - PLACEMENT RECT .*\n")
    return layout


def short_metal3_blockage(layout):
    layout.replace("- LAYER Metal3 RECT ( 362880 362880 ) ( 662880 662880 )",
                   "- LAYER Metal3 RECT ( 362880 362880 ) ( 662880 600000 )")
    return layout


def row_in_keepout(layout):
    layout.replace("TRACKS ", "ROW ROW_keepout CoreSite 400320 400680 N DO 200 BY 1 STEP 480 0 ;\nTRACKS ", 1)
    return layout


def strap_in_keepout(layout):
    at = layout.text.index("    - VDD ( PIN VDD )")
    at = layout.text.index("+ ROUTED", at)
    at = layout.text.index("\n", at) + 1
    layout.text = layout.text[:at] + "      NEW Metal5 1600 + SHAPE STRIPE ( 380000 500000 ) ( 640000 500000 )\n" \
        + layout.text[at:]
    return layout


def signal_in_keepout(layout):
    return add_wire(layout, r"_0001_$", "+ ROUTED Metal2 ( 400080 400000 ) ( 400080 450000 )")


def signal_on_top_metal(layout):
    return add_wire(layout, r"_0001_$", "+ ROUTED TopMetal1 ( 1001340 1001340 ) ( 1001340 1101340 )")


def cell_by_macro(layout):
    layout.place(first_of(layout, "sg13g2_inv_1"), 1400160, 1980000)
    return layout


def short_row(layout):
    layout.replace("TRACKS ", "ROW ROW_short CoreSite 1100160 1000080 N DO 100 BY 1 STEP 480 0 ;\nTRACKS ", 1)
    return layout


def pads_across_sides(layout):
    layout.swap_places(r"g_pad_scan_in\[0\].u_pad.u_pad", r"g_pad_ilink_data\[0\].u_pad.u_pad")
    return layout


def pads_out_of_order(layout):
    layout.swap_places(r"g_pad_ilink_data\[0\].u_pad.u_pad", r"g_pad_ilink_data\[1\].u_pad.u_pad")
    return layout


def vdd_pad_as_vss(layout):
    layout.set_master("u_pad_vdd_north1.u_pad", "sg13g2_IOPadVss")
    return layout


def west_without_vdd(layout):
    layout.swap_places("u_pad_vdd_west.u_pad", "u_pad_vss_north0.u_pad")
    return layout


def extra_pad(layout):
    layout.add_lines("COMPONENTS", ["    - extra_pad sg13g2_IOPadIn + FIXED ( 140000 600000 ) FW ;"])
    return layout


def bank_turned(layout):
    x, y, _ = layout.location("u_core.u_fft.u_bank1.u_sram")
    layout.place("u_core.u_fft.u_bank1.u_sram", x, y, "E")
    return layout


def context_unflipped(layout):
    x, y, _ = layout.location("u_core.u_lane0.u_ctx_b.u_sram")
    layout.place("u_core.u_lane0.u_ctx_b.u_sram", x, y, "N")
    return layout


def power_buffer_lowered(layout):
    layout.move("u_core.u_power.u_buf1.u_sram", 0, -20000)
    return layout


def bank_off_track(layout):
    layout.move("u_core.u_fft.u_bank0.u_sram", 100, 0)
    return layout


def table_outside_core(layout):
    layout.move("u_core.u_track.u_table.u_sram", -50000, 0)
    return layout


def power_buffers_overlap(layout):
    layout.move("u_core.u_power.u_buf1.u_sram", 60000, 0)
    return layout


def power_channel_narrow(layout):
    layout.move("u_core.u_power.u_buf1.u_sram", 10000, 0)
    return layout


def table_renamed(layout):
    layout.text = layout.text.replace("u_core.u_track.u_table.u_sram ", "u_core.u_track.u_spare.u_sram ")
    return layout


def flop_without_scan(layout):
    flop = first_of(layout, "sg13g2_sdfrbpq_1")
    layout.set_master(flop, "sg13g2_dfrbpq_1")
    remove_pin(layout, flop, "SCD")
    remove_pin(layout, flop, "SCE")
    return layout


def loose_latch(layout):
    layout.add_lines("COMPONENTS", ["    - extra_latch sg13g2_dlhq_1 + PLACED ( 1100160 1000080 ) N ;"])
    return layout


def scan_enable_open(layout):
    return remove_pin(layout, first_of(layout, "sg13g2_sdfrbpq_1"), "SCE")


def gate_without_test(layout):
    layout.add_lines("COMPONENTS", ["    - extra_gate sg13g2_lgcp_1 + PLACED ( 1100160 1000080 ) N ;"])
    return layout


def scan_flop_count(layout):
    return len(layout.components_of("sg13g2_sdf"))


def balanced(count):
    return [count // 4 + (1 if chain < count % 4 else 0) for chain in range(4)]


def stitched(layout):
    return stitch(layout, balanced(scan_flop_count(layout)))


def stitched_unbalanced(layout):
    lengths = balanced(scan_flop_count(layout))
    lengths[0] += 60
    lengths[1] -= 60
    return stitch(layout, lengths)


def stitched_with_gap(layout):
    lengths = balanced(scan_flop_count(layout))
    lengths[3] -= 1
    return stitch(layout, lengths)


def stitched_ending_on_synchronizer(layout):
    last = next(name for name, _ in layout.components_of("sg13g2_sdf") if first_stage(name))
    return stitch(layout, balanced(scan_flop_count(layout)), last_of_first=last)


def stitched_crossed(layout):
    return stitch(layout, balanced(scan_flop_count(layout)), crossed=True)


def chains_listed(layout):
    return scan_chains_section(layout, balanced(scan_flop_count(layout)))


def chains_listed_unbalanced(layout):
    lengths = balanced(scan_flop_count(layout))
    lengths[2] += 100
    lengths[3] -= 100
    return scan_chains_section(layout, lengths)


def unplaced_cell(layout):
    layout.add_lines("COMPONENTS", ["    - extra_unplaced sg13g2_inv_1 + UNPLACED ;"])
    return layout


def header_garbage(layout):
    layout.replace("DIEAREA", "FLOORPLAN unknown ;\nDIEAREA", 1)
    return layout


def top_metal_signals(scripts):
    path = scripts / "global_route.tcl"
    text = path.read_text()
    changed = text.replace("set_routing_layers -signal Metal2-Metal5", "set_routing_layers -signal Metal2-TopMetal1")
    if changed == text:
        raise ValueError("global_route.tcl sets no signal layers to change")
    path.write_text(changed)


def no_global_route_layers(scripts):
    path = scripts / "global_route.tcl"
    text = path.read_text()
    changed = re.sub(r"(?m)^set_routing_layers .*\n", "", text)
    if changed == text:
        raise ValueError("global_route.tcl sets no layers to remove")
    path.write_text(changed)


# name: edit of the DEF, stage, edit of the flow's scripts
CASES = {
    "placed": (None, "placed", None),
    "placed_as_routed": (None, "routed", None),
    "die_larger": (die_larger, "placed", None),
    "row_above_core": (row_above_core, "placed", None),
    "many_buffers": (many_buffers, "placed", None),
    "cell_in_keepout": (cell_in_keepout, "placed", None),
    "no_placement_blockage": (no_placement_blockage, "placed", None),
    "short_metal3_blockage": (short_metal3_blockage, "placed", None),
    "row_in_keepout": (row_in_keepout, "placed", None),
    "strap_in_keepout": (strap_in_keepout, "placed", None),
    "signal_in_keepout": (signal_in_keepout, "placed", None),
    "signal_on_top_metal": (signal_on_top_metal, "placed", None),
    "cell_by_macro": (cell_by_macro, "placed", None),
    "short_row": (short_row, "placed", None),
    "pads_across_sides": (pads_across_sides, "placed", None),
    "pads_out_of_order": (pads_out_of_order, "placed", None),
    "vdd_pad_as_vss": (vdd_pad_as_vss, "placed", None),
    "west_without_vdd": (west_without_vdd, "placed", None),
    "extra_pad": (extra_pad, "placed", None),
    "bank_turned": (bank_turned, "placed", None),
    "context_unflipped": (context_unflipped, "placed", None),
    "power_buffer_lowered": (power_buffer_lowered, "placed", None),
    "table_outside_core": (table_outside_core, "placed", None),
    "bank_off_track": (bank_off_track, "placed", None),
    "power_buffers_overlap": (power_buffers_overlap, "placed", None),
    "power_channel_narrow": (power_channel_narrow, "placed", None),
    "table_renamed": (table_renamed, "placed", None),
    "flop_without_scan": (flop_without_scan, "placed", None),
    "loose_latch": (loose_latch, "placed", None),
    "scan_enable_open": (scan_enable_open, "placed", None),
    "gate_without_test": (gate_without_test, "placed", None),
    "stitched": (stitched, "routed", None),
    "stitched_unbalanced": (stitched_unbalanced, "routed", None),
    "stitched_with_gap": (stitched_with_gap, "routed", None),
    "stitched_ending_on_synchronizer": (stitched_ending_on_synchronizer, "routed", None),
    "stitched_crossed": (stitched_crossed, "routed", None),
    "chains_listed": (chains_listed, "placed", None),
    "chains_listed_unbalanced": (chains_listed_unbalanced, "placed", None),
    "chains_listed_as_routed": (chains_listed, "routed", None),
    "unplaced_cell": (unplaced_cell, "placed", None),
    "header_garbage": (header_garbage, "placed", None),
    "missing_def": ("missing", "placed", None),
    "missing_lef": (None, "placed", None),
    "top_metal_signals": (None, "placed", top_metal_signals),
    "no_global_route_layers": (None, "placed", no_global_route_layers),
}


def main():
    parser = argparse.ArgumentParser(description="Writes the cases on which the floorplan and scan target check "
                                     "is tried: copies of the placed DEF, or of the flow's scripts, each with one "
                                     "target broken (generated under build/, not kept). cases.json lists them.")
    parser.add_argument("placed_def", help="the placed DEF that the flow wrote")
    parser.add_argument("folder", help="where the cases go (under build/)")
    args = parser.parse_args()
    folder = Path(args.folder)
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    base = Layout(Path(args.placed_def).read_text())
    manifest = {}
    for name, (edit, stage, script_edit) in CASES.items():
        if edit is None:
            def_file = Path(args.placed_def)
        elif edit == "missing":
            def_file = folder / f"{name}.def"
        else:
            def_file = folder / f"{name}.def"
            def_file.write_text(edit(base.copy()).text)
        scripts = ROOT / "flow"
        if script_edit is not None:
            scripts = folder / f"{name}_flow"
            shutil.copytree(ROOT / "flow", scripts, ignore=shutil.ignore_patterns("*.py", "*.mk", "__pycache__"))
            script_edit(scripts)
        manifest[name] = {"def": str(def_file), "stage": stage, "flow_dir": str(scripts), "environment": {}}
        if name == "missing_lef":
            manifest[name]["environment"] = {"FLOW_HOME": str(folder / "no_platform")}
    (folder / "cases.json").write_text(json.dumps(manifest, indent=1) + "\n")
    print(f"wrote {len(manifest)} cases in {folder}")


if __name__ == "__main__":
    sys.exit(main())
