"""GDS of the whole chip: the routed DEF with the layouts of its cells, pads, bond pads and SRAMs merged in."""

import argparse
import os
import sys

import klayout.db as db

SRAMS = ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist"]


def view(platform, kit_path, name):
    """The flow platform's copy of a view where it has one, else the kit's: the layout was made with the same rule."""
    local = os.path.join(platform, name)
    return local if os.path.exists(local) else kit_path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")

    lef_files = [
        os.path.join(platform, "lef", "sg13g2_tech.lef"),
        os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
        os.path.join(platform, "lef", "sg13g2_io.lef"),
        os.path.join(platform, "lef", "bondpad_70x70.lef"),
    ]
    gds_files = [
        view(platform, os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"), "gds/sg13g2_stdcell.gds"),
        view(platform, os.path.join(kit, "sg13g2_io", "gds", "sg13g2_io.gds"), "gds/sg13g2_io.gds"),
        os.path.join(platform, "gds", "bondpad_70x70.gds"),
    ]
    for sram in SRAMS:
        lef_files.append(view(platform, os.path.join(kit, "sg13g2_sram", "lef", sram + ".lef"), "lef/" + sram + ".lef"))
        gds_files.append(view(platform, os.path.join(kit, "sg13g2_sram", "gds", sram + ".gds"), "gds/" + sram + ".gds"))

    # DEF with the LEF views, on the layers of the kit's stream map
    # The LEF files are named with their full paths, so no via is lost to a path that counts from the DEF's folder.
    options = db.LoadLayoutOptions()
    lefdef = options.lefdef_config
    lefdef.dbu = 0.001
    lefdef.map_file = os.path.join(platform, "sg13g2.map")
    lefdef.read_all_layers = False
    lefdef.lef_files = lef_files
    lefdef.read_lef_with_def = False
    lefdef.produce_cell_outlines = False
    lefdef.produce_placement_blockages = False
    lefdef.produce_regions = False
    lefdef.produce_blockages = False
    lefdef.produce_obstructions = False
    lefdef.produce_fills = True
    lefdef.produce_net_names = False
    lefdef.produce_inst_names = False
    options.lefdef_config = lefdef
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()
    print(f"read {args.def_file}: top cell {top.name}, {top.child_instances()} instances")

    # cell views emptied, then filled from the kit's GDS files, which merge by cell name
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for gds in gds_files:
        layout.read(gds)
        print(f"merged {gds}")

    # every cell that the top places has a layout
    used = set()
    for instance in top.each_inst():
        used.add(instance.cell.name)
    empty = sorted(name for name in used if layout.cell(name).bbox().empty())
    if empty:
        print("cells without a layout: " + " ".join(empty), file=sys.stderr)
        return 1

    # the top cell and what it places, and nothing else of the libraries
    result = db.Layout()
    result.dbu = layout.dbu
    result_top = result.create_cell(top.name)
    result_top.copy_tree(top)
    result.write(args.output)
    box = result_top.dbbox()
    print(f"wrote {args.output}: {len(used)} cell views, outline {box.left:.2f} {box.bottom:.2f} "
          f"{box.right:.2f} {box.top:.2f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
