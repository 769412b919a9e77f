"""Seal ring round the die, drawn by the kit's seal ring generator into the chip's top cell."""

import argparse
import os
import re
import subprocess
import sys

import klayout.db as db


def die_area(def_file):
    """Die corners in microns from the DEF's DIEAREA statement."""
    units = None
    with open(def_file) as stream:
        for line in stream:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match and units:
                return [int(value) / units for value in match.groups()]
    raise RuntimeError(f"{def_file} has no DIEAREA with units")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    left, bottom, right, top = die_area(args.def_file)
    if left != 0 or bottom != 0:
        raise RuntimeError(f"the seal ring generator draws from the origin; the die starts at ({left}, {bottom})")

    # The generator is a PCell of the kit's device library, so it runs in KLayout with the kit's technology loaded.
    tech = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout")
    environment = dict(os.environ, PDK="ihp-sg13g2", KLAYOUT_PATH=tech)
    command = ["klayout", "-n", "sg13g2", "-zz", "-r", os.path.join(tech, "tech", "scripts", "sealring.py"),
               "-rd", f"width={right}", "-rd", f"height={top}", "-rd", f"input={args.input}",
               "-rd", f"output={args.output}"]
    print(" ".join(command))
    subprocess.run(command, env=environment, check=True)

    # the ring lies on the die's edge and the chip's top cell holds it
    layout = db.Layout()
    layout.read(args.output)
    seal = layout.layer(39, 0)
    ring = db.Region(layout.top_cell().begin_shapes_rec(seal))
    if ring.is_empty():
        print("the output holds no EdgeSeal shapes", file=sys.stderr)
        return 1
    box = ring.bbox()
    print(f"seal ring in {layout.top_cell().name}: {box.left * layout.dbu:.2f} {box.bottom * layout.dbu:.2f} "
          f"{box.right * layout.dbu:.2f} {box.top * layout.dbu:.2f} um, die {right:.2f} x {top:.2f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
