"""Density fill of the chip, in tiles, on every layer that the kit's density rules count."""

import argparse
import re
import sys
import time

import klayout.db as db

TILE = 400.0

# density windows of the kit's rules MFil.h (Metal1 to Metal5, at least 25%): 800 um squares stepped by 400 um from the
# chip's lower left corner, with a last row and column flush with the top and right edges. A window of Metal2 to
# Metal5 under 25.5% after the tiles gets a finer fill (1.0 um squares, 0.42 um from the layer's shapes and from other
# fill) where it has room. On the two-lane layout of backend-2l-3 the logic in the middle of the core left Metal4 at
# 24.87% in one window (sign-off run signoff-2l-2).
WINDOW = 800.0
WINDOW_STEP = 400.0
WINDOW_TARGET = 0.255
TOP_UP = dict(box=(1.0, 1.0), pitch=(1.42, 1.42), keep=0.42)

# cells of the pad ring: pads, I/O fillers and corners
PAD_RING = ("sg13g2_IOPad", "sg13g2_Filler", "sg13g2_Corner")

# Fill shapes and their distances follow the kit's fill rules (AFil, GFil, MFil, TM1Fil, TM2Fil): each entry gives
# the drawing and fill layers, the fill box and its pitch, the distance kept to the layer's own shapes and to others,
# the layers whose edges the fill keeps clear of on both sides, and the cells whose outlines it stays out of: all
# cells for the front-end layers and Metal1, which are dense inside every cell row, macros and pads for Metal2 to
# Metal4, which the SRAMs and pads use inside, and none above. Metals get smaller boxes in what the first leaves: on
# Metal1 and Metal2 a bar that fits between the rails of a filler cell, on Metal2 to Metal5 a small square between
# routed wires. Inside an outline that the fill stays out of, the cell's own shapes need not be read, which keeps each
# tile to seconds.
FILLS = [
    dict(name="Activ", layer=(1, 0), fill=(1, 22), box=(3.4, 3.4), pitch=(5.0, 5.0),
         keep=[((1, 0), 1.0), ((5, 0), 1.1), ((6, 0), 1.1), ((26, 0), 1.0), ((1, 23), 0.0)],
         edges=[((31, 0), 1.0), ((32, 0), 1.0), ((46, 21), 1.5)], outlines="all", keepout=True),
    dict(name="GatPoly", layer=(5, 0), fill=(5, 22), box=(5.0, 1.4), pitch=(6.0, 2.5),
         keep=[((1, 0), 1.1), ((5, 0), 1.1), ((6, 0), 1.1), ((14, 0), 1.1), ((7, 21), 1.1),
               ((28, 0), 1.1), ((26, 0), 1.1), ((5, 23), 0.0)],
         edges=[((31, 0), 1.1), ((32, 0), 1.1)], outlines="all", keepout=True),
    dict(name="Metal1", layer=(8, 0), fill=(8, 22), box=(4.0, 4.0), pitch=(5.0, 5.0), extra=[(3.0, 1.6, 3.6, "rows")],
         keep=[((8, 0), 0.5), ((26, 0), 1.0), ((8, 23), 0.0), ((8, 24), 0.0), ((160, 0), 0.0)],
         edges=[], outlines="logic", keepout=True),
    dict(name="Metal2", layer=(10, 0), fill=(10, 22), box=(4.0, 4.0), pitch=(5.0, 5.0),
         extra=[(3.0, 1.6, 3.6, "rows"), (1.2, 1.2, 1.8, 1.8)],
         keep=[((10, 0), 0.5), ((26, 0), 1.0), ((10, 23), 0.0), ((10, 24), 0.0), ((160, 0), 0.0)],
         edges=[], outlines="blocks", keepout=True),
    dict(name="Metal3", layer=(30, 0), fill=(30, 22), box=(3.5, 3.5), pitch=(5.5, 5.5), extra=[(1.2, 1.2, 1.8, 1.8)],
         keep=[((30, 0), 0.5), ((26, 0), 1.0), ((30, 23), 0.0), ((30, 24), 0.0), ((160, 0), 0.0)],
         edges=[], outlines="blocks", keepout=True),
    dict(name="Metal4", layer=(50, 0), fill=(50, 22), box=(3.5, 3.5), pitch=(5.5, 5.5), extra=[(1.2, 1.2, 1.8, 1.8)],
         keep=[((50, 0), 0.6), ((26, 0), 1.0), ((50, 23), 0.0), ((50, 24), 0.0), ((160, 0), 0.0)],
         edges=[], outlines="blocks", keepout=True),
    dict(name="Metal5", layer=(67, 0), fill=(67, 22), box=(3.5, 3.5), pitch=(5.5, 5.5), extra=[(1.2, 1.2, 1.8, 1.8)],
         keep=[((67, 0), 0.6), ((26, 0), 1.0), ((67, 23), 0.0), ((67, 24), 0.0), ((160, 0), 0.0)],
         edges=[], outlines="none", keepout=True),
    dict(name="TopMetal1", layer=(126, 0), fill=(126, 22), box=(6.0, 6.0), pitch=(10.0, 10.0),
         keep=[((126, 0), 3.5), ((126, 23), 0.0), ((126, 24), 0.0), ((9, 0), 5.0)],
         edges=[], outlines="none", keepout=False),
    dict(name="TopMetal2", layer=(134, 0), fill=(134, 22), box=(5.0, 5.0), pitch=(10.0, 10.0),
         keep=[((134, 0), 5.0), ((134, 23), 0.0), ((134, 24), 0.0), ((9, 0), 5.0)],
         edges=[], outlines="none", keepout=False),
]


def keepout_boxes(def_file):
    """The reserved corner: blockages of the DEF that hold both placement and the signal metals."""
    units = 1000
    boxes = []
    with open(def_file) as stream:
        text = stream.read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if match:
        units = int(match.group(1))
    section = re.search(r"\nBLOCKAGES \d+ ;(.*?)\nEND BLOCKAGES", text, re.S)
    if section:
        for kind, x0, y0, x1, y1 in re.findall(
                r"-\s+(PLACEMENT|LAYER \S+)[^;]*?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                section.group(1)):
            if kind == "PLACEMENT":
                boxes.append(db.DBox(int(x0) / units, int(y0) / units, int(x1) / units, int(y1) / units))
    return boxes


def row_grid(def_file):
    """Lowest row and row pitch of the DEF, in microns, to which the bars between the rails are aligned."""
    units = 1000
    ys = set()
    with open(def_file) as stream:
        for line in stream:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"ROW \S+ \S+ -?\d+ (-?\d+) ", line)
            if match:
                ys.add(int(match.group(1)))
    ys = sorted(ys)
    if len(ys) < 2:
        raise RuntimeError(f"{def_file} has fewer than two row heights")
    return ys[0] / units, min(b - a for a, b in zip(ys, ys[1:])) / units


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--input", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    start = time.time()

    layout = db.Layout()
    layout.read(args.input)
    top = layout.top_cell()
    dbu = layout.dbu

    # the area inside the seal ring, which the density rules count as the chip
    seal = db.Region(top.begin_shapes_rec(layout.layer(39, 0)))
    inside = seal.holes()
    boundary = db.Region(top.begin_shapes_rec(layout.layer(39, 4)))
    if inside.is_empty() or boundary.is_empty():
        print("no seal ring with an inner edge (39/0) and a boundary (39/4) in the input", file=sys.stderr)
        return 1
    chip = boundary.bbox()

    keepout = db.Region()
    for box in keepout_boxes(args.def_file):
        keepout.insert(box.to_itype(dbu))
    print(f"chip {chip.width() * dbu:.2f} x {chip.height() * dbu:.2f} um, reserved corner {keepout.area() * dbu * dbu:.0f} um2")

    # outlines: every cell that the top places, and the macros and pads alone; via cells and the seal ring are
    # read shape by shape. The standard cells draw nothing above Metal1 and are not read for the upper layers; the
    # I/O fillers and corners are, since the pad ring's supply rings run through them on Metal3 to TopMetal2.
    seal_cells = set()
    for instance in top.each_inst():
        if instance.bbox().contains(inside.bbox().p1) and instance.bbox().contains(inside.bbox().p2):
            seal_cells.add(instance.cell_index)
    outlines = {"all": db.Region(), "logic": db.Region(), "blocks": db.Region(), "none": db.Region()}
    hidden = {"all": set(), "logic": set(), "blocks": set(), "none": set()}
    for instance in top.each_inst():
        cell = instance.cell
        if cell.name.startswith("VIA") or instance.cell_index in seal_cells:
            continue
        outlines["all"].insert(instance.bbox())
        hidden["all"].add(instance.cell_index)
        if not cell.name.startswith("sg13g2_fill_"):
            outlines["logic"].insert(instance.bbox())
            hidden["logic"].add(instance.cell_index)
        if not cell.name.startswith("sg13g2_") or cell.name.startswith("sg13g2_IOPad"):
            outlines["blocks"].insert(instance.bbox())
            hidden["blocks"].add(instance.cell_index)
        elif not cell.name.startswith(PAD_RING):
            hidden["none"].add(instance.cell_index)
    for region in outlines.values():
        region.merge()
    print(f"cell outlines {outlines['all'].area() * dbu * dbu:.0f} um2, of macros and pads "
          f"{outlines['blocks'].area() * dbu * dbu:.0f} um2")

    def shapes_near(layer, box, kind):
        iterator = top.begin_shapes_rec_touching(layout.layer(*layer), box)
        if hidden[kind]:
            iterator.unselect_cells(list(hidden[kind]))
        return db.Region(iterator)

    # fill patterns: a cell with one box, the steps between boxes and the origin of the lattice; metals also get
    # smaller boxes for the gaps that the large one leaves, the bar centred between the rails of each row
    row_bottom, row_pitch = row_grid(args.def_file)

    def pattern(name, fill_layer, width, height, step_x, step_y, origin_x, origin_y):
        cell = layout.create_cell(name)
        box = db.DBox(0, 0, width, height).to_itype(dbu)
        cell.shapes(layout.layer(*fill_layer)).insert(box)
        return (cell, box, db.DVector(step_x, 0).to_itype(dbu), db.DVector(0, step_y).to_itype(dbu),
                db.DPoint(origin_x, origin_y).to_itype(dbu))

    fill_cells = {}
    left = chip.left * dbu
    bottom = chip.bottom * dbu
    for spec in FILLS:
        width, height = spec["box"]
        step_x, step_y = spec["pitch"]
        patterns = [pattern(f"fill_{spec['name']}", spec["fill"], width, height, step_x, step_y,
                            left + (step_x - width) / 2, bottom + (step_y - height) / 2)]
        for number, (width, height, step_x, step_y) in enumerate(spec.get("extra", []), start=1):
            if step_y == "rows":
                origin_y = row_bottom + (row_pitch - height) / 2
                step_y = row_pitch
            else:
                origin_y = bottom + (step_y - height) / 2
            name = f"fill_{spec['name']}_small{number}"
            patterns.append(pattern(name, spec["fill"], width, height, step_x, step_y, left + (step_x - width) / 2,
                                    origin_y))
        fill_cells[spec["name"]] = patterns

    # tiles from the chip's lower left corner
    tile = int(round(TILE / dbu))
    halo = int(round(10.0 / dbu))
    for x in range(chip.left, chip.right, tile):
        for y in range(chip.bottom, chip.top, tile):
            box = db.Box(x, y, min(x + tile, chip.right), min(y + tile, chip.top))
            wide = box.enlarged(halo, halo)
            area = inside & db.Region(box)
            if area.is_empty():
                continue
            for spec in FILLS:
                free = area.dup()
                kind = spec["outlines"]
                farthest = max(distance for _, distance in spec["keep"] + spec["edges"])
                free -= (outlines[kind] & db.Region(wide)).sized(int(round(farthest / dbu)))
                for layer, distance in spec["keep"]:
                    free -= shapes_near(layer, wide, kind).sized(int(round(distance / dbu)))
                for layer, distance in spec["edges"]:
                    shapes = shapes_near(layer, wide, kind).merged()
                    grow = int(round(distance / dbu))
                    free -= shapes.sized(grow) - shapes.sized(-grow)
                if spec["keepout"]:
                    free -= keepout
                # each pattern keeps clear of the fill already placed, also that of the neighbouring tiles, whose
                # small boxes can end just across the tile's edge
                own = [cell.cell_index() for cell, *_ in fill_cells[spec["name"]]]
                for cell, footprint, row_step, column_step, origin in fill_cells[spec["name"]]:
                    placed = db.Region()
                    for instance in top.each_overlapping_inst(wide):
                        if instance.cell_index in own:
                            placed.insert(instance.bbox())
                    free -= placed.sized(int(round(0.6 / dbu)))
                    top.fill_region(free, cell.cell_index(), footprint, row_step, column_step, origin)
        print(f"column at x {x * dbu:.0f} um done, {time.time() - start:.0f} s")

    # windows under the density target on the metals that MFil.h counts
    def windows():
        xs = list(range(chip.left, chip.right - int(round(WINDOW / dbu)) + 1, int(round(WINDOW_STEP / dbu))))
        ys = list(range(chip.bottom, chip.top - int(round(WINDOW / dbu)) + 1, int(round(WINDOW_STEP / dbu))))
        size = int(round(WINDOW / dbu))
        if xs[-1] + size < chip.right:
            xs.append(chip.right - size)
        if ys[-1] + size < chip.top:
            ys.append(chip.top - size)
        return [db.Box(x, y, x + size, y + size) for x in xs for y in ys]

    for spec in FILLS:
        if not spec["name"].startswith("Metal") or spec["name"] == "Metal1":
            continue
        kind = spec["outlines"]
        top_up = None
        for window in windows():
            covered = db.Region(top.begin_shapes_rec_touching(layout.layer(*spec["layer"]), window))
            covered += db.Region(top.begin_shapes_rec_touching(layout.layer(*spec["fill"]), window))
            covered = covered.merged() & db.Region(window)
            density = covered.area() / window.area()
            if density >= WINDOW_TARGET:
                continue
            free = inside & db.Region(window)
            farthest = max(distance for _, distance in spec["keep"])
            free -= (outlines[kind] & db.Region(window.enlarged(halo, halo))).sized(int(round(farthest / dbu)))
            free -= covered.sized(int(round(TOP_UP["keep"] / dbu)))
            for layer, distance in spec["keep"]:
                if layer != spec["layer"]:
                    free -= shapes_near(layer, window.enlarged(halo, halo), kind).sized(int(round(distance / dbu)))
            if spec["keepout"]:
                free -= keepout
            # the finer pattern's cell is made only for a layer that has such a window
            if top_up is None:
                width, height = TOP_UP["box"]
                step_x, step_y = TOP_UP["pitch"]
                top_up = pattern(f"fill_{spec['name']}_topup", spec["fill"], width, height, step_x, step_y,
                                 left + (step_x - width) / 2, bottom + (step_y - height) / 2)
                fill_cells[spec["name"]].append(top_up)
            cell, footprint, row_step, column_step, origin = top_up
            top.fill_region(free, cell.cell_index(), footprint, row_step, column_step, origin)
            after = db.Region(top.begin_shapes_rec_touching(layout.layer(*spec["fill"]), window))
            after += db.Region(top.begin_shapes_rec_touching(layout.layer(*spec["layer"]), window))
            after = after.merged() & db.Region(window)
            print(f"window ({window.left * dbu:.0f}, {window.bottom * dbu:.0f}) {spec['name']}: "
                  f"{100.0 * density:.2f} % before the finer fill, {100.0 * after.area() / window.area():.2f} % after")

    counts = {spec["name"]: 0 for spec in FILLS}
    owner = {}
    for spec in FILLS:
        for cell, *_ in fill_cells[spec["name"]]:
            owner[cell.cell_index()] = spec["name"]
    for instance in top.each_inst():
        if instance.cell_index in owner:
            counts[owner[instance.cell_index]] += instance.size()

    # global density of each layer with its fill, over the chip as the density rules count it
    chip_area = boundary.area()
    print("layer       fill shapes  density")
    for spec in FILLS:
        layer = db.Region(top.begin_shapes_rec(layout.layer(*spec["layer"])))
        layer += db.Region(top.begin_shapes_rec(layout.layer(*spec["fill"])))
        layer &= boundary
        density = layer.area() / chip_area
        print(f"{spec['name']:<11} {counts[spec['name']]:>11}  {100.0 * density:5.1f} %")

    layout.write(args.output)
    print(f"wrote {args.output} in {time.time() - start:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
