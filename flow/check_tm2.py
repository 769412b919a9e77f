"""TopMetal2 spacing of wide lines (the kit's TM2.bR) on a GDS, supply straps and rings included.

Two TopMetal2 shapes must stand at least 5 um apart where one of them is wider than 5 um and they run side by side
over more than 50 um, both lines wide or one. The wide parts are found as the kit's rule finds them, by shrinking TopMetal2 by half the width
and growing it back; TopMetal2 fill counts as TopMetal2. Exits 1 where the rule is broken and 2 where the check
cannot run.
"""

import argparse
import sys

import klayout.db as db

SPACE = 5.0
WIDTH = 5.0
RUN = 50.0
TOPMETAL2 = [(134, 0), (134, 22)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        print(f"cannot read {args.gds}: {error}", file=sys.stderr)
        return 2
    if not layout.top_cells():
        print(f"{args.gds} holds no cell", file=sys.stderr)
        return 2
    top = layout.top_cells()[0]
    dbu = layout.dbu

    metal = db.Region()
    for layer, datatype in TOPMETAL2:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            metal.insert(top.begin_shapes_rec(index))
    metal.merge()
    if metal.is_empty():
        print(f"{args.gds} has no TopMetal2 in {top.name}", file=sys.stderr)
        return 2

    half = int(round(WIDTH / 2 / dbu))
    wide = metal.sized(-half).sized(half)
    space = int(round(SPACE / dbu))
    run = int(round(RUN / dbu)) + 1
    # The separation of all TopMetal2 from the wide parts leaves out pairs in which both lines are wide, so the
    # spacing among the wide parts is checked as well.
    pairs = metal.separation_check(wide, space, False, db.Region.Euclidian, None, run, None)
    pairs += wide.space_check(space, False, db.Region.Euclidian, None, run, None)

    lines = [f"TopMetal2 spacing of wide lines in {args.gds}, top cell {top.name}",
             f"TopMetal2 polygons {metal.count()}, wide parts (over {WIDTH} um) {wide.count()}",
             f"places closer than {SPACE} um with a parallel run over {RUN} um: {pairs.count()}"]
    for pair in list(pairs.each())[:50]:
        box = pair.bbox()
        lines.append(f"  ({box.left * dbu:.2f} {box.bottom * dbu:.2f}) to ({box.right * dbu:.2f} {box.top * dbu:.2f}), "
                     f"{pair.distance() * dbu:.2f} um apart")
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines[:3 + min(pairs.count(), 10)]))
    return 1 if pairs.count() else 0


if __name__ == "__main__":
    sys.exit(main())
