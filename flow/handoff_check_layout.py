"""Read-back of the hand-off LEF and GDS in KLayout, against the final DEF and the hand-off netlist.

LEF: read by KLayout's LEF reader with the kit's stream map; one macro, avs_chip, whose outline is the DEF's die; the
pins are the DEF's ports, by name, layer and rectangle, each on a bond pad of the DEF, and the netlist's ports and
supplies are all there with the netlist's directions; every layer that the GDS draws on lies inside the obstruction
of that layer. GDS: the same bytes as the final GDS, one top cell avs_chip whose outline is the die, a seal ring, fill
on every metal layer, and a text of each pin's name on its layer inside the pin. Each finding is printed; the exit
status is 1 if any fails.
"""

import argparse
import hashlib
import os
import re
import sys

import klayout.db as db


def stream_map(path):
    """Layer name to GDS layer and datatype by purpose, from the kit's stream map."""
    layers = {}
    with open(path) as file:
        for line in file:
            fields = line.split()
            if len(fields) != 4 or line.startswith("#"):
                continue
            name, purposes, number, datatype = fields
            if name == "NAME":
                name, purposes = purposes.split("/")[0], "NAME"
            for purpose in purposes.split(","):
                layers.setdefault(name.split("/")[0], {})[purpose] = (int(number), int(datatype))
    return layers


def def_die_and_ports(path):
    """Die area, ports (name to a set of (layer, box) in DEF units) and bond pad boxes of a DEF."""
    die = None
    ports = {}
    bond_pads = set()
    section = None
    name = None
    layer_box = None
    with open(path) as file:
        for line in file:
            if line.startswith("DIEAREA"):
                numbers = [int(x) for x in re.findall(r"-?\d+", line)]
                die = tuple(numbers)
            elif line.startswith("PINS "):
                section = "pins"
            elif line.startswith("END PINS"):
                section = None
            elif line.startswith("COMPONENTS "):
                section = "components"
            elif line.startswith("END COMPONENTS"):
                section = None
            elif section == "pins":
                match = re.match(r"\s*- (\S+) \+ NET", line)
                if match:
                    name = match.group(1).replace("\\", "")
                    ports[name] = set()
                match = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    layer_box = (match.group(1), [int(match.group(i)) for i in range(2, 6)])
                match = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) N\b", line)
                if match and layer_box:
                    x, y = int(match.group(1)), int(match.group(2))
                    layer, (x1, y1, x2, y2) = layer_box
                    ports[name].add((layer, (x + x1, y + y1, x + x2, y + y2)))
                    layer_box = None
            elif section == "components" and " bondpad_70x70 " in line:
                match = re.search(r"\( (-?\d+) (-?\d+) \)", line)
                bond_pads.add((int(match.group(1)), int(match.group(2))))
    return die, ports, bond_pads


def netlist_ports(path):
    """Port bits of the netlist's top module with their direction."""
    ports = {}
    with open(path) as file:
        for line in file:
            match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^\s;]+)\s*;", line)
            if match:
                direction, msb, lsb, name = match.groups()
                if msb is None:
                    ports[name] = direction
                else:
                    for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                        ports["%s[%d]" % (name, bit)] = direction
            elif re.match(r"\s*(wire|endmodule)\b", line):
                break
    return ports


def lef_directions(path):
    """Direction of each pin, from the LEF's text."""
    directions = {}
    pin = None
    with open(path) as file:
        for line in file:
            match = re.match(r"\s*PIN (\S+)", line)
            if match:
                pin = match.group(1)
            match = re.match(r"\s*DIRECTION (\S+) ;", line)
            if match and pin:
                directions[pin] = match.group(1).lower()
            if re.match(r"\s*END (\S+)", line) and pin and line.split()[1] == pin:
                pin = None
    return directions


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--final-gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--netlist-pg", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--skip-gds", action="store_true", help="read the LEF only")
    args = parser.parse_args()

    failures = []

    def finding(ok, text):
        print("handoff check %s layout: %s" % ("pass" if ok else "FAIL", text))
        if not ok:
            failures.append(text)

    layers = stream_map(args.map)
    die, def_ports, bond_pads = def_die_and_ports(args.def_file)
    if die is None or not def_ports:
        raise SystemExit("the DEF %s has no DIEAREA or no PINS section" % args.def_file)

    # LEF, as KLayout's LEF reader reads it
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = args.map
    config.read_all_layers = False
    config.lef_files = [args.tech_lef]
    config.produce_lef_pins = True
    config.produce_obstructions = True
    config.produce_cell_outlines = True
    config.produce_pin_names = True
    config.pin_property_name = "pin"
    options.lefdef_config = config
    lef = db.Layout()
    lef.read(args.lef, options)
    cells = [cell.name for cell in lef.each_cell()]
    finding(cells == ["avs_chip"], "LEF macros: %s" % ", ".join(cells))
    macro = lef.cell("avs_chip")
    dbu_def = 1000
    scale = 1.0 / lef.dbu / dbu_def

    outline_boxes = []
    for index in lef.layer_indexes():
        if lef.get_info(index).name == "OUTLINE":
            outline_boxes += [shape.box for shape in macro.shapes(index).each()]
    die_box = db.Box(*(round(v * scale) for v in die))
    finding(outline_boxes == [die_box], "LEF outline %s, DEF die %s" % (
        ", ".join(str(box) for box in outline_boxes) or "none", die_box))

    # pins: name, layer and box against the DEF's ports
    lef_pins = {}
    for name, purposes in layers.items():
        if "LEFPIN" not in purposes:
            continue
        index = lef.find_layer(*purposes["LEFPIN"])
        if index is None:
            continue
        for shape in macro.shapes(index).each():
            pin = shape.property("pin")
            box = shape.box
            lef_pins.setdefault(pin, set()).add(
                (name, (round(box.left / scale), round(box.bottom / scale), round(box.right / scale),
                        round(box.top / scale))))
    missing = sorted(set(def_ports) - set(lef_pins))
    extra = sorted(set(lef_pins) - set(def_ports))
    finding(not missing and not extra, "LEF pins %d, DEF ports %d; missing from the LEF: %s; not in the DEF: %s" % (
        len(lef_pins), len(def_ports), ", ".join(missing) or "none", ", ".join(extra) or "none"))
    differing = sorted(name for name in set(def_ports) & set(lef_pins) if def_ports[name] != lef_pins[name])
    finding(not differing, "pin shapes (layer and rectangle) equal to the DEF's for %d of %d pins%s" % (
        len(set(def_ports) & set(lef_pins)) - len(differing), len(set(def_ports) & set(lef_pins)),
        "; differing: " + ", ".join(differing) if differing else ""))
    off_pad = sorted(name for name, shapes in lef_pins.items()
                     for layer, (x1, y1, x2, y2) in shapes if (x1, y1) not in bond_pads or x2 - x1 != 70000)
    shapes_count = sum(len(shapes) for shapes in lef_pins.values())
    finding(not off_pad, "%d pin shapes, each the 70 x 70 um outline of a bond pad of the DEF%s" % (
        shapes_count, "; not on a bond pad: " + ", ".join(sorted(set(off_pad))) if off_pad else ""))
    pin_layers = sorted({layer for shapes in lef_pins.values() for layer, _ in shapes})
    print("handoff check layout: pin layers %s" % ", ".join(pin_layers))

    # the netlist's ports and supplies, with their directions
    ports = netlist_ports(args.netlist)
    supplies = set(netlist_ports(args.netlist_pg)) - set(ports)
    directions = lef_directions(args.lef)
    wanted = set(ports) | supplies
    missing = sorted(wanted - set(lef_pins))
    finding(not missing, "netlist ports %d and supplies %s all pins of the LEF%s" % (
        len(ports), ", ".join(sorted(supplies)) or "none", "; missing: " + ", ".join(missing) if missing else ""))
    wrong = sorted(name for name, direction in ports.items() if directions.get(name) != direction)
    finding(not wrong, "LEF pin directions equal to the netlist's for %d ports%s" % (
        len(ports) - len(wrong), "; differing: " + ", ".join(wrong) if wrong else ""))

    obstructions = {}
    for name, purposes in layers.items():
        if "LEFOBS" in purposes:
            index = lef.find_layer(*purposes["LEFOBS"])
            if index is not None:
                obstructions[name] = db.Region(macro.begin_shapes_rec(index))
    print("handoff check layout: obstructions on %s" % ", ".join(
        "%s %s" % (name, region.bbox()) for name, region in obstructions.items() if not region.is_empty()))

    if args.skip_gds:
        return 1 if failures else 0

    # GDS: the final one, unchanged
    finding(sha256(args.gds) == sha256(args.final_gds), "GDS has the same SHA-256 as the final GDS")
    gds = db.Layout()
    gds.read(args.gds)
    tops = [cell.name for cell in gds.top_cells()]
    finding(tops == ["avs_chip"], "GDS top cells: %s" % ", ".join(tops))
    top = gds.top_cell()
    bbox = top.bbox()
    finding(bbox == die_box, "GDS extent %s, DEF die %s" % (bbox, die_box))
    seal = gds.find_layer(39, 0)
    seal_box = top.bbox_per_layer(seal) if seal is not None else db.Box()
    finding(seal is not None and not seal_box.empty() and seal_box.inside(die_box),
            "seal ring (EdgeSeal) %s inside the die" % seal_box)

    # every metal layer: fill present, and all shapes inside the LEF's obstruction of that layer
    for name in ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]:
        purposes = layers[name]
        fill = gds.find_layer(*purposes["FILL"])
        fill_shapes = 0 if fill is None else sum(1 for _ in top.begin_shapes_rec(fill).each())
        extent = db.Box()
        for purpose in ("NET", "PIN", "FILL"):
            index = gds.find_layer(*purposes[purpose])
            if index is not None:
                extent += top.bbox_per_layer(index)
        outside = (db.Region(extent) - obstructions.get(name, db.Region())) if not extent.empty() else db.Region()
        finding(fill_shapes > 0 and outside.is_empty(), "%s: %d fill shapes, extent %s %s" % (
            name, fill_shapes, extent, "inside the LEF obstruction" if outside.is_empty() else
            "reaches outside the LEF obstruction"))

    # a text of each pin's name on its layer, inside the pin
    texts = {}
    for line_name, purposes in layers.items():
        label = purposes.get("NAME")
        if label is None:
            continue
        index = gds.find_layer(*label)
        if index is None:
            continue
        for shape in top.shapes(index).each():
            if shape.is_text():
                texts.setdefault(shape.text_string, []).append((line_name, shape.text_pos))
    unlabelled = []
    for pin, shapes in lef_pins.items():
        for layer, (x1, y1, x2, y2) in shapes:
            box = db.Box(round(x1 * scale), round(y1 * scale), round(x2 * scale), round(y2 * scale))
            if not any(layer == text_layer and box.contains(position) for text_layer, position in texts.get(pin, [])):
                unlabelled.append(pin)
    finding(not unlabelled, "GDS texts: each of the %d pin shapes has its pin's name on its layer%s" % (
        shapes_count, "; without: " + ", ".join(sorted(set(unlabelled))) if unlabelled else ""))

    print("handoff check layout: %d findings failed" % len(failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
