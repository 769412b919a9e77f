"""Writes the two layouts on which the TopMetal2 spacing check is tried (generated; the GDS files are not kept).

tm2_bad.gds breaks the rule twice: a 2 um line 4 um beside a 10 um strap over 100 um, and two 10 um straps 4.9 um
apart over 60 um. tm2_good.gds holds the cases just inside the rule: 5 um apart over 100 um, 3 um apart over only
40 um, and two lines of exactly 5 um width 3 um apart over 100 um.
"""

import os
import sys

import klayout.db as db

TOPMETAL2 = (134, 0)


def write(path, boxes):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("tm2_case")
    shapes = top.shapes(layout.layer(*TOPMETAL2))
    for left, bottom, right, top_edge in boxes:
        shapes.insert(db.DBox(left, bottom, right, top_edge))
    layout.write(path)


def main():
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    passing = [
        (0, 0, 10, 200), (15, 50, 17, 150),
        (100, 0, 110, 200), (113, 80, 115, 120),
        (200, 0, 205, 200), (208, 0, 213, 100),
    ]
    breaking = [
        (300, 0, 310, 200), (314, 50, 316, 150),
        (400, 0, 410, 200), (414.9, 100, 424.9, 160),
    ]
    write(os.path.join(folder, "tm2_good.gds"), passing)
    write(os.path.join(folder, "tm2_bad.gds"), passing + breaking)
    print(f"wrote tm2_good.gds and tm2_bad.gds in {folder}")


if __name__ == "__main__":
    main()
