"""Picture of an ECO'd layout: every placed cell as a box, with the cells that the released layout does not hold in
red and drawn at least MARK um wide, so that the ECO's cells show at the picture's scale.

Usage: eco1_picture.py --def ECO.def --released RELEASED.def --lef FILE [--lef FILE ...] --output PICTURE.png
"""

import argparse
import re

import klayout.db as db
import klayout.lay as lay

MARK = 6.0            # um: the smallest side of a drawn ECO cell
PIXEL = 2.5           # um a pixel


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def components(path):
    """Placed components of a DEF: name -> (master, x, y, orientation), with the DEF's units, and the die area."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    placed = {}
    for m in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section, re.M | re.S):
        name, master, rest = m.groups()
        where = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        if where:
            placed[name] = (master, int(where.group(1)) / units, int(where.group(2)) / units, where.group(3))
    return placed, die


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--released", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    placed, die = components(args.def_file)
    released, _ = components(args.released)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layers = {kind: layout.layer(number, 0) for number, kind in enumerate(("die", "pad", "macro", "cell", "eco"))}
    top.shapes(layers["die"]).insert(db.DBox(*die))
    added = 0
    for name, (master, x, y, orientation) in placed.items():
        if master.startswith("sg13g2_fill") or master not in sizes:
            continue
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.DBox(x, y, x + width, y + height)
        if master.startswith(("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad")):
            kind = "pad"
        elif master.startswith("RM_"):
            kind = "macro"
        elif name in released:
            kind = "cell"
        else:
            kind = "eco"
            added += 1
            grow_x = max(0.0, (MARK - box.width()) / 2)
            grow_y = max(0.0, (MARK - box.height()) / 2)
            box = box.enlarged(grow_x, grow_y)
        top.shapes(layers[kind]).insert(box)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    styles = {"die": ("#000000", "#ffffff", 1), "pad": ("#c080c0", "#e0c0e0", 0), "macro": ("#40a040", "#a0e0a0", 0),
              "cell": ("#b0b0b0", "#d8d8d8", 0), "eco": ("#d00000", "#ff2020", 0)}
    for kind, (frame, fill, dither) in styles.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{list(layers).index(kind)}/0@1"
        properties.frame_color = int(frame[1:], 16)
        properties.fill_color = int(fill[1:], 16)
        properties.dither_pattern = dither
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(db.DBox(*die))
    pixels = int((die[2] - die[0]) / PIXEL)
    view.save_image(args.output, pixels, pixels)
    print(f"picture: {added} cells of the ECO drawn in red, {len(placed)} components, {args.output}")


if __name__ == "__main__":
    main()
