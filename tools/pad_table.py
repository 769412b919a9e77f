#!/usr/bin/env python3
"""Bond pad tables of the integration notes, generated from a final DEF.

The script reads the final DEF of a layout and the LEF of the flow platform (pad cells, bond pad, standard cell
site), and writes a reStructuredText file in five parts, each between a comment that begins it and one that ends it
(".. begin PART" and ".. end PART"), so that a document can include them one by one:

- die and pads: die, core, bond pads, pad cells, pads, pins and keep-out.
- pitch: per side, the centre-to-centre pitch of the supply pads beside the keep-out, of the signal pads, and the
  smallest gap between bond pads.
- west side, south side, east side, north side: per side, a table "No., Pad, Kind, x (um), y (um)" of the bond pad
  centres in die coordinates (origin at the die's lower left corner). West and east are numbered from south to
  north, south and north from west to east. A signal pad is named by its port, a supply pad by its port and the
  instance that holds its pad cell (the pad cell's name up to its first '.'), since a supply net has several pads.
  Each of these parts follows a subsection title ("West side", underlined with '~') that lies outside the part, so
  that a document can include the whole file under a section of its own, or one part under a title of its own.

Where each figure comes from:

- die: DIEAREA. Core: the bounding box of the rows whose site is of class CORE (site size from the LEF).
- bond pads: the components of master bondpad_70x70, their placement and orientation, and the master's size in the
  LEF. A bond pad's side is the die edge that it faces: it lies wholly outside the core on that side and on no other.
- pad cells: the components of a master sg13g2_IOPad*; the pad cell of a bond pad is the one that abuts the bond
  pad's inner edge and spans it along the side.
- which port a pad serves: the net of the bond pad in NETS or SPECIALNETS, which holds the port as a PIN. A signal
  pad's net also holds its pad cell's pin pad; a supply pad's net holds the pad cell master's supply pin (vdd, vss,
  iovdd or iovss) of every cell. The port's direction or use must agree with the pad cell master.
- every port shape in PINS must lie on a bond pad of its net, one shape per bond pad.
- keep-out: the hard placement blockages of BLOCKAGES. A side is beside a keep-out when the keep-out reaches the core
  edge that faces the side; the supply pads beside it are the side's supply pads whose bond pad overlaps the
  keep-out along the side.

The script only reads and tabulates. It stops with exit status 1 and the reason, and writes nothing, when a file is
missing, a statement that it reads does not parse, a section holds another number of statements than it declares,
the DEF has no DIEAREA, no units, no rows or no END DESIGN, a master has no size in the LEF, a bond pad lies on no
side, has no pad cell next to it or is on no port, a pad cell has no bond pad, a port has no bond pad or a port shape
lies on none, a port's direction or use does not fit the pad cell that serves it, a supply pad is on a net without its
cells' supply pin, bond pads overlap, or a pad cell master is one that it does not know.

Usage: tools/pad_table.py DEF --run NAME [--output doc/integration_pads.rst] [--lef LEF ...]
"""

import argparse
import hashlib
import os
import re
import sys
import textwrap
from fractions import Fraction

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BOND_PAD = "bondpad_70x70"
PAD_CELL_PREFIX = "sg13g2_IOPad"
CORNER = "sg13g2_Corner"
FILLER_PREFIX = "sg13g2_Filler"
LEF_FILES = ("sg13g2_io.lef", "bondpad_70x70.lef", "sg13g2_stdcell.lef")

# pad cell masters: kind in the tables, the directions a port of the pad may have, and the supply pin whose net the
# pad feeds (None for a signal pad, whose port is on the cell's pin pad)
SUPPLY_MASTERS = {
    "sg13g2_IOPadVdd": ("core supply", ("POWER",), "vdd"),
    "sg13g2_IOPadVss": ("core ground", ("GROUND",), "vss"),
    "sg13g2_IOPadIOVdd": ("I/O supply", ("POWER",), "iovdd"),
    "sg13g2_IOPadIOVss": ("I/O ground", ("GROUND",), "iovss"),
}
SIGNAL_MASTERS = [
    (re.compile(r"sg13g2_IOPadIn"), "input", ("INPUT",)),
    (re.compile(r"sg13g2_IOPadOut(\d+)mA"), "output, {} mA", ("OUTPUT",)),
    (re.compile(r"sg13g2_IOPadTriOut(\d+)mA"), "tri-state output, {} mA", ("OUTPUT",)),
    (re.compile(r"sg13g2_IOPadInOut(\d+)mA"), "bidirectional, {} mA", ("INOUT",)),
    (re.compile(r"sg13g2_IOPadAnalog"), "analog", ("INPUT", "OUTPUT", "INOUT")),
]

SIDES = ("west", "south", "east", "north")
ORDER_WORDS = {"west": "south to north", "east": "south to north", "south": "west to east", "north": "west to east"}
ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
SECTIONS = ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES")
WIDTH = 120


class Unreadable(Exception):
    """A file, statement or figure that the tables need and that is missing, does not parse or does not add up."""


def shown(path, root=ROOT):
    """The DEF as the generated file names it: the path as passed, relative to the checkout; a DEF outside the
    checkout by its file name alone."""
    real = os.path.abspath(path)
    if real.startswith(root + os.sep):
        return os.path.relpath(real, root)
    return os.path.basename(real) + " (outside the checkout)"


def plain(name):
    """A DEF name without its escapes."""
    return name.replace("\\", "")


# LEF

def read_lef(paths):
    """{macro: (width, height)} and {site: (class, width, height)}, in um as Fractions."""
    macros, sites = {}, {}
    for path in paths:
        if not os.path.isfile(path):
            raise Unreadable(f"LEF {path}: missing")
        macro = site = None
        site_class = None
        with open(path, encoding="utf-8", errors="replace") as handle:
            for at, line in enumerate(handle, 1):
                tokens = line.split()
                if not tokens or tokens[0].startswith("#"):
                    continue
                word = tokens[0]
                if word == "MACRO" and len(tokens) == 2:
                    macro = tokens[1]
                elif word == "SITE" and len(tokens) == 2 and macro is None:
                    site, site_class = tokens[1], None
                elif word == "CLASS" and site is not None and len(tokens) >= 2:
                    site_class = tokens[1]
                elif word == "SIZE" and (macro or site):
                    if len(tokens) < 5 or tokens[2] != "BY" or tokens[-1] != ";":
                        raise Unreadable(f"LEF {path} line {at}: SIZE does not parse: {line.strip()}")
                    try:
                        size = (Fraction(tokens[1]), Fraction(tokens[3]))
                    except ValueError:
                        raise Unreadable(f"LEF {path} line {at}: SIZE does not parse: {line.strip()}")
                    if macro and macro not in macros:
                        macros[macro] = size
                    elif site and not macro:
                        sites[site] = (site_class, *size)
                elif word == "END" and len(tokens) >= 2:
                    if tokens[1] == macro:
                        macro = None
                    elif tokens[1] == site:
                        site = None
    return macros, sites


# DEF

def integer(token, where):
    try:
        return int(token)
    except ValueError:
        raise Unreadable(f"{where}: '{token}' is not a whole number of database units")


def points(tokens, where):
    """The points ( x y ) of a token list."""
    found = []
    at = 0
    while at < len(tokens):
        if tokens[at] != "(":
            raise Unreadable(f"{where}: '{tokens[at]}' where a point ( x y ) was expected")
        if at + 3 >= len(tokens) or tokens[at + 3] != ")":
            raise Unreadable(f"{where}: a point ( x y ) is cut short")
        found.append((integer(tokens[at + 1], where), integer(tokens[at + 2], where)))
        at += 4
    return found


def clauses(tokens):
    """The '+' clauses of a statement, each a token list without its '+'."""
    found, current = [], None
    for token in tokens:
        if token == "+":
            current = []
            found.append(current)
        elif current is not None:
            current.append(token)
    return found


def placement(clause, where):
    """(status, x, y, orient) of a PLACED, FIXED or COVER clause."""
    if len(clause) != 6 or clause[1] != "(" or clause[4] != ")" or clause[5] not in ORIENTS:
        raise Unreadable(f"{where}: placement does not parse: + {' '.join(clause)}")
    return clause[0], integer(clause[2], where), integer(clause[3], where), clause[5]


def transform(x, y, orient):
    """A point of a shape turned by a DEF orientation about its origin."""
    return {
        "N": (x, y), "S": (-x, -y), "E": (y, -x), "W": (-y, x),
        "FN": (-x, y), "FS": (x, -y), "FE": (y, x), "FW": (-y, -x),
    }[orient]


def read_def(path):
    """The parts of a DEF that the tables use; every statement of the sections read must parse."""
    if not os.path.isfile(path):
        raise Unreadable(f"DEF {path}: missing")
    label = shown(path)
    design = {
        "units": None, "die": None, "rows": [], "components": {}, "masters": {}, "pins": {}, "nets": {},
        "blockages": [], "ended": False,
    }
    declared, counted = {}, {}
    section = None          # a section of SECTIONS, another section's name, or None at the top level
    statement, statement_line = [], 0
    skipping = False        # in a net, after its connections: only the end of the statement matters
    ending = False          # after END, before the name that it ends

    def finish(tokens, at):
        where = f"{label} line {at}"
        if section is None:
            top_level(design, tokens, where, declared)
            return
        if section not in SECTIONS:
            return
        if not tokens or tokens[0] != "-" or len(tokens) < 2:
            raise Unreadable(f"{where}: a statement of {section} does not parse: {' '.join(tokens[:12])}")
        counted[section] = counted.get(section, 0) + 1
        if section == "COMPONENTS":
            component(design, tokens, where)
        elif section == "PINS":
            pin(design, tokens, where)
        elif section in ("NETS", "SPECIALNETS"):
            net(design, tokens, where)
        elif section == "BLOCKAGES":
            blockage(design, tokens, where)

    with open(path, encoding="utf-8", errors="replace") as handle:
        for at, line in enumerate(handle, 1):
            if skipping and ";" not in line:
                continue
            tokens = line.split()
            if not tokens or tokens[0].startswith("#"):
                continue
            for token in tokens:
                if ending:
                    ending = False
                    if token == "DESIGN" and section is None:
                        design["ended"] = True
                    elif token == section:
                        if section in SECTIONS and counted.get(section, 0) != declared[section]:
                            raise Unreadable(f"{label}: {section} declares {declared[section]} statements and holds "
                                             f"{counted.get(section, 0)}")
                        section = None
                    elif section is None and token in SECTIONS:
                        raise Unreadable(f"{label} line {at}: END {token} without its section")
                    continue
                if design["ended"]:
                    raise Unreadable(f"{label} line {at}: text after END DESIGN")
                if skipping:
                    if token == ";":
                        finish(statement, statement_line)
                        statement, skipping = [], False
                    continue
                if token == ";":
                    finish(statement, statement_line)
                    statement = []
                    if section is None and declared.get("_opened"):
                        section = declared.pop("_opened")
                    continue
                if not statement and token == "END":
                    ending = True
                    continue
                if not statement:
                    statement_line = at
                statement.append(token)
                if section in ("NETS", "SPECIALNETS") and token == "+":
                    skipping = True
    if statement or skipping or ending:
        raise Unreadable(f"{label}: cut off within a statement that begins at line {statement_line}")
    if section is not None:
        raise Unreadable(f"{label}: cut off within {section}, which has no END")
    if not design["ended"]:
        raise Unreadable(f"{label}: cut off, no END DESIGN")
    if design["units"] is None:
        raise Unreadable(f"{label}: no UNITS DISTANCE MICRONS")
    if design["die"] is None:
        raise Unreadable(f"{label}: no DIEAREA")
    for name in ("COMPONENTS", "PINS"):
        if name not in declared:
            raise Unreadable(f"{label}: no {name} section")
    if "NETS" not in declared and "SPECIALNETS" not in declared:
        raise Unreadable(f"{label}: no NETS and no SPECIALNETS section")
    return design


def top_level(design, tokens, where, declared):
    word = tokens[0]
    if word == "UNITS":
        if len(tokens) != 4 or tokens[1:3] != ["DISTANCE", "MICRONS"]:
            raise Unreadable(f"{where}: UNITS does not parse: {' '.join(tokens)}")
        design["units"] = integer(tokens[3], where)
        if design["units"] <= 0:
            raise Unreadable(f"{where}: UNITS DISTANCE MICRONS {design['units']}")
    elif word == "DIEAREA":
        corners = points(tokens[1:], where)
        xs = sorted({x for x, _ in corners})
        ys = sorted({y for _, y in corners})
        if len(corners) not in (2, 4) or len(xs) != 2 or len(ys) != 2:
            raise Unreadable(f"{where}: DIEAREA is not a rectangle: {' '.join(tokens)}")
        if len(corners) == 4 and sorted(corners) != sorted((x, y) for x in xs for y in ys):
            raise Unreadable(f"{where}: DIEAREA is not a rectangle: {' '.join(tokens)}")
        design["die"] = (xs[0], ys[0], xs[1], ys[1])
    elif word == "ROW":
        # ROW name site x y orient [DO nx BY ny [STEP sx sy]]
        if len(tokens) not in (6, 10, 13) or tokens[5] not in ORIENTS:
            raise Unreadable(f"{where}: ROW does not parse: {' '.join(tokens)}")
        nx = ny = 1
        sx = sy = 0
        if len(tokens) >= 10:
            if tokens[6] != "DO" or tokens[8] != "BY":
                raise Unreadable(f"{where}: ROW does not parse: {' '.join(tokens)}")
            nx, ny = integer(tokens[7], where), integer(tokens[9], where)
        if len(tokens) == 13:
            if tokens[10] != "STEP":
                raise Unreadable(f"{where}: ROW does not parse: {' '.join(tokens)}")
            sx, sy = integer(tokens[11], where), integer(tokens[12], where)
        design["rows"].append((tokens[1], tokens[2], integer(tokens[3], where), integer(tokens[4], where),
                               tokens[5], nx, ny, sx, sy, where))
    elif word in SECTIONS or word in ("VIAS", "NONDEFAULTRULES", "REGIONS", "GROUPS", "FILLS", "SLOTS", "STYLES",
                                      "SCANCHAINS", "PINPROPERTIES", "PROPERTYDEFINITIONS"):
        if word in SECTIONS:
            if len(tokens) != 2:
                raise Unreadable(f"{where}: {word} does not parse: {' '.join(tokens)}")
            if word in declared:
                raise Unreadable(f"{where}: a second {word} section")
            declared[word] = integer(tokens[1], where)
        declared["_opened"] = word


def component(design, tokens, where):
    name, master = tokens[1], tokens[2] if len(tokens) > 2 else None
    if master is None or master == "+":
        raise Unreadable(f"{where}: component {name} without a master")
    if name in design["components"]:
        raise Unreadable(f"{where}: component {name} twice")
    design["masters"][master] = design["masters"].get(master, 0) + 1
    if not (master == BOND_PAD or master.startswith(PAD_CELL_PREFIX) or master == CORNER):
        design["components"][name] = (master, None)
        return
    place = None
    for clause in clauses(tokens[3:]):
        if clause and clause[0] in ("PLACED", "FIXED", "COVER"):
            place = placement(clause, where)
        elif clause and clause[0] == "UNPLACED":
            place = None
    design["components"][name] = (master, place)


def pin(design, tokens, where):
    name = tokens[1]
    if name in design["pins"]:
        raise Unreadable(f"{where}: pin {name} twice")
    record = {"net": None, "direction": None, "use": "SIGNAL", "ports": [], "where": where}
    port = None
    for clause in clauses(tokens[2:]):
        if not clause:
            raise Unreadable(f"{where}: pin {name}: an empty '+' clause")
        word = clause[0]
        if word == "NET" and len(clause) == 2:
            record["net"] = clause[1]
        elif word == "DIRECTION" and len(clause) >= 2:
            record["direction"] = clause[1]
        elif word == "USE" and len(clause) == 2:
            record["use"] = clause[1]
        elif word == "PORT":
            port = {"shapes": [], "place": None}
            record["ports"].append(port)
        elif word in ("LAYER", "POLYGON", "PLACED", "FIXED", "COVER"):
            if port is None:
                port = {"shapes": [], "place": None}
                record["ports"].append(port)
            if word in ("PLACED", "FIXED", "COVER"):
                port["place"] = placement(clause, where)
                continue
            if len(clause) < 2:
                raise Unreadable(f"{where}: pin {name}: + {' '.join(clause)} does not parse")
            first = clause.index("(") if "(" in clause else len(clause)
            shape = points(clause[first:], where)
            if (word == "LAYER" and len(shape) != 2) or (word == "POLYGON" and len(shape) < 3):
                raise Unreadable(f"{where}: pin {name}: + {' '.join(clause)} does not parse")
            port["shapes"].append((clause[1], shape))
    if record["net"] is None:
        raise Unreadable(f"{where}: pin {name} without + NET")
    design["pins"][name] = record


def net(design, tokens, where):
    name = tokens[1]
    connections = design["nets"].setdefault(name, [])
    body = tokens[2:]
    if "+" in body:
        body = body[:body.index("+")]
    at = 0
    while at < len(body):
        if body[at] == "MUSTJOIN":
            at += 1
            continue
        if body[at] != "(" or at + 2 >= len(body):
            raise Unreadable(f"{where}: net {name}: the connections do not parse at '{body[at]}'")
        end = body.index(")", at) if ")" in body[at:] else -1
        if end < 0 or end - at < 3:
            raise Unreadable(f"{where}: net {name}: a connection is cut short")
        connections.append((body[at + 1], body[at + 2]))
        at = end + 1


def blockage(design, tokens, where):
    parts = tokens[1:]
    if not parts:
        raise Unreadable(f"{where}: an empty blockage")
    if parts[0] == "LAYER" and len(parts) >= 2:
        kind, rest = ("layer", parts[1]), parts[2:]
    elif parts[0] == "PLACEMENT":
        kind, rest = ("placement", None), parts[1:]
    else:
        raise Unreadable(f"{where}: a blockage does not parse: {' '.join(tokens)}")
    soft = False
    rects = []
    at = 0
    while at < len(rest):
        token = rest[at]
        if token == "+" and at + 1 < len(rest):
            option = rest[at + 1]
            if option == "SOFT":
                soft, at = True, at + 2
            elif option == "PARTIAL":
                soft, at = True, at + 3
            elif option in ("SPACING", "DESIGNRULEWIDTH", "MASK", "COMPONENT"):
                at += 3
            elif option in ("PUSHDOWN", "FILLS", "SLOTS", "EXCEPTPGNET"):
                at += 2
            else:
                raise Unreadable(f"{where}: a blockage option + {option} that the tables do not read")
            continue
        if token == "RECT":
            corners = points(rest[at + 1:at + 9], where)
            if len(corners) != 2:
                raise Unreadable(f"{where}: a blockage RECT does not parse")
            (x0, y0), (x1, y1) = corners
            rects.append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            at += 9
            continue
        if token == "POLYGON":
            raise Unreadable(f"{where}: a blockage POLYGON, which the tables do not read")
        raise Unreadable(f"{where}: a blockage does not parse at '{token}'")
    if not rects:
        raise Unreadable(f"{where}: a blockage without a RECT")
    for rect in rects:
        design["blockages"].append((kind, soft, rect))


# geometry

def placed_box(place, size, units):
    """The box of a placed master: (llx, lly, urx, ury) in database units."""
    _, x, y, orient = place
    width, height = (int(size[0] * units), int(size[1] * units))
    if size[0] * units != width or size[1] * units != height:
        raise Unreadable(f"a master size {size[0]} x {size[1]} um is not a whole number of database units")
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def port_box(port):
    _, x, y, orient = port["place"]
    xs, ys = [], []
    for _, shape in port["shapes"]:
        for px, py in shape:
            tx, ty = transform(px, py, orient)
            xs.append(x + tx)
            ys.append(y + ty)
    return (min(xs), min(ys), max(xs), max(ys))


def inside(inner, outer):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


def side_of(box, core):
    """The side that a bond pad faces: it lies wholly outside the core on that side and on no other."""
    found = [side for side, outside in (
        ("west", box[2] <= core[0]), ("south", box[3] <= core[1]),
        ("east", box[0] >= core[2]), ("north", box[1] >= core[3])) if outside]
    return found[0] if len(found) == 1 else None


def along(side, box):
    """The span of a box along a side: (low, high)."""
    return (box[1], box[3]) if side in ("west", "east") else (box[0], box[2])


def depth(side, box, die):
    """The distances of a box's outer and inner edges from the die edge of a side."""
    return {
        "west": (box[0] - die[0], box[2] - die[0]),
        "south": (box[1] - die[1], box[3] - die[1]),
        "east": (die[2] - box[2], die[2] - box[0]),
        "north": (die[3] - box[3], die[3] - box[1]),
    }[side]


def abuts(side, pad_box, cell_box):
    """Whether a pad cell abuts the inner edge of a bond pad and spans it along the side."""
    inner = {
        "west": cell_box[0] == pad_box[2], "east": cell_box[2] == pad_box[0],
        "south": cell_box[1] == pad_box[3], "north": cell_box[3] == pad_box[1],
    }[side]
    low, high = along(side, pad_box)
    cell_low, cell_high = along(side, cell_box)
    return inner and cell_low <= low and high <= cell_high


def master_kind(master):
    """(kind, directions or uses, supply pin) of a pad cell master."""
    if master in SUPPLY_MASTERS:
        return SUPPLY_MASTERS[master]
    for pattern, kind, directions in SIGNAL_MASTERS:
        match = pattern.fullmatch(master)
        if match:
            return kind.format(*match.groups()), directions, None
    raise Unreadable(f"pad cell master {master} is not one that the tables know")


# the pads

def collect(design, macros, sites, label):
    units = design["units"]
    die = design["die"]

    core_boxes = []
    for name, site, x, y, orient, nx, ny, sx, sy, where in design["rows"]:
        if site not in sites:
            raise Unreadable(f"{where}: row {name}: site {site} has no SIZE in the LEF")
        site_class, width, height = sites[site]
        if site_class != "CORE":
            continue
        w, h = width * units, height * units
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        right = x + (nx - 1) * sx + w
        top = y + (ny - 1) * sy + h
        core_boxes.append((x, y, right, top))
    if not core_boxes:
        raise Unreadable(f"{label}: no ROW of a CORE site, so no core")
    core = (min(b[0] for b in core_boxes), min(b[1] for b in core_boxes),
            max(b[2] for b in core_boxes), max(b[3] for b in core_boxes))
    if any(value.denominator != 1 for value in core):
        raise Unreadable(f"{label}: the core's edges are not whole database units")
    core = tuple(int(value) for value in core)

    def size_of(master):
        if master not in macros:
            raise Unreadable(f"master {master} has no SIZE in the LEF")
        return macros[master]

    bond_pads, pad_cells = {}, {}
    for name, (master, place) in design["components"].items():
        if master == BOND_PAD or master.startswith(PAD_CELL_PREFIX):
            if place is None:
                raise Unreadable(f"{label}: {master} {plain(name)} is not placed")
            box = placed_box(place, size_of(master), units)
            (bond_pads if master == BOND_PAD else pad_cells)[name] = (master, box)
    if not bond_pads:
        raise Unreadable(f"{label}: no component of master {BOND_PAD}")

    # bond pads on the nets
    net_of = {}
    for net_name, connections in design["nets"].items():
        for instance, _ in connections:
            if instance in bond_pads:
                if instance in net_of and net_of[instance] != net_name:
                    raise Unreadable(f"{label}: bond pad {plain(instance)} is on nets {net_of[instance]} and "
                                     f"{net_name}")
                net_of[instance] = net_name
    pin_of_net = {}
    for pin_name, record in design["pins"].items():
        pin_of_net.setdefault(record["net"], []).append(pin_name)

    pads = []
    used_cells = {}
    for name, (_, box) in sorted(bond_pads.items()):
        side = side_of(box, core)
        if side is None:
            raise Unreadable(f"{label}: bond pad {plain(name)} at ({box[0]}, {box[1]}) lies on no side of the core")
        if not inside(box, die):
            raise Unreadable(f"{label}: bond pad {plain(name)} lies outside the die")
        cells = [cell for cell, (_, cell_box) in pad_cells.items() if abuts(side, box, cell_box)]
        if not cells:
            raise Unreadable(f"{label}: bond pad {plain(name)} ({side} side) has no pad cell next to it")
        if len(cells) > 1:
            raise Unreadable(f"{label}: bond pad {plain(name)} has pad cells {', '.join(map(plain, cells))} next to it")
        cell = cells[0]
        if cell in used_cells:
            raise Unreadable(f"{label}: pad cell {plain(cell)} is next to bond pads {plain(used_cells[cell])} and "
                             f"{plain(name)}")
        used_cells[cell] = name
        master = pad_cells[cell][0]
        try:
            kind, allowed, supply_pin = master_kind(master)
        except Unreadable as error:
            raise Unreadable(f"{label}: pad cell {plain(cell)}: {error}")
        if name not in net_of:
            raise Unreadable(f"{label}: bond pad {plain(name)} is on no net")
        net_name = net_of[name]
        connections = design["nets"][net_name]
        ports = [instance_pin for instance, instance_pin in connections if instance == "PIN"]
        if len(ports) != 1:
            raise Unreadable(f"{label}: bond pad {plain(name)} is on net {net_name}, which holds "
                             f"{len(ports)} ports, not one")
        port = ports[0]
        if port not in design["pins"]:
            raise Unreadable(f"{label}: net {net_name} names port {port}, which PINS does not hold")
        record = design["pins"][port]
        if record["net"] != net_name:
            raise Unreadable(f"{label}: net {net_name} names port {port}, whose + NET is {record['net']}")
        if supply_pin is None:
            if (cell, "pad") not in connections:
                raise Unreadable(f"{label}: bond pad {plain(name)} is on net {net_name}, its pad cell {plain(cell)} "
                                 f"is not")
            if record["direction"] not in allowed or record["use"] in ("POWER", "GROUND"):
                raise Unreadable(f"{label}: port {port} (direction {record['direction']}, use {record['use']}) is "
                                 f"served by a pad cell {master}")
        else:
            if ("*", supply_pin) not in connections:
                raise Unreadable(f"{label}: bond pad {plain(name)} of supply pad cell {plain(cell)} ({master}) is on "
                                 f"net {net_name}, which does not hold the cells' pin {supply_pin}")
            if record["use"] not in allowed:
                raise Unreadable(f"{label}: port {port} (use {record['use']}) is served by a pad cell {master}")
        pads.append({
            "name": name, "box": box, "side": side, "cell": cell, "cell_box": pad_cells[cell][1], "master": master,
            "kind": kind, "supply": supply_pin is not None, "port": port,
        })
    for cell in pad_cells:
        if cell not in used_cells:
            raise Unreadable(f"{label}: pad cell {plain(cell)} has no bond pad next to it")

    # every port on its bond pads, one port shape per bond pad
    layers = {}
    for port, record in design["pins"].items():
        served = [pad for pad in pads if pad["port"] == port]
        if not served:
            raise Unreadable(f"{label}: port {port} has no bond pad")
        if len(served) > 1 and not served[0]["supply"]:
            raise Unreadable(f"{label}: signal port {port} has {len(served)} bond pads")
        if len(record["ports"]) != len(served):
            raise Unreadable(f"{label}: port {port} has {len(record['ports'])} port shapes and {len(served)} bond pads")
        covered = set()
        for shape in record["ports"]:
            if shape["place"] is None or not shape["shapes"]:
                raise Unreadable(f"{record['where']}: port {port} has a port without a placed shape")
            box = port_box(shape)
            on = [pad["name"] for pad in served if inside(box, pad["box"])]
            if len(on) != 1 or on[0] in covered:
                raise Unreadable(f"{label}: a port shape of {port} at ({box[0]}, {box[1]}) lies on no bond pad of "
                                 f"its own")
            covered.add(on[0])
            for layer, _ in shape["shapes"]:
                layers.setdefault("supply" if served[0]["supply"] else "signal", set()).add(layer)
    if len(pads) != sum(len(record["ports"]) for record in design["pins"].values()):
        raise Unreadable(f"{label}: {len(pads)} bond pads and "
                         f"{sum(len(record['ports']) for record in design['pins'].values())} port shapes")

    # per side, in order
    by_side = {side: [] for side in SIDES}
    for pad in pads:
        by_side[pad["side"]].append(pad)
    for side, side_pads in by_side.items():
        side_pads.sort(key=lambda pad: along(side, pad["box"]))
        for first, second in zip(side_pads, side_pads[1:]):
            if along(side, second["box"])[0] < along(side, first["box"])[1]:
                raise Unreadable(f"{label}: bond pads {plain(first['name'])} and {plain(second['name'])} overlap")

    keepouts = sorted({rect for kind, soft, rect in design["blockages"] if kind[0] == "placement" and not soft})
    keepout_layers = {}
    for kind, soft, rect in design["blockages"]:
        if kind[0] == "layer" and rect in keepouts:
            keepout_layers.setdefault(rect, []).append(kind[1])
    return {
        "core": core, "pads": pads, "by_side": by_side, "keepouts": keepouts, "keepout_layers": keepout_layers,
        "layers": layers,
    }


# text

def number(value, units, least=0, separator=True):
    """A length in database units written in um, with at least 'least' decimals and as many as it needs."""
    exact = Fraction(value, units)
    decimals = least
    while (exact * 10 ** decimals).denominator != 1 and decimals < 6:
        decimals += 1
    return f"{float(exact):,.{decimals}f}" if separator else f"{float(exact):.{decimals}f}"


def corner(value, units):
    """A die, core or keep-out coordinate: whole um as they are, else two decimals or more."""
    return number(value, units, 0 if value % units == 0 else 2)


def point(x, y, units):
    return f"({corner(x, units)}, {corner(y, units)})"


def span(values, units):
    """A set of lengths as 'A um' or 'A um to B um'."""
    low, high = min(values), max(values)
    if low == high:
        return f"{number(low, units)} um"
    return f"{number(low, units)} um to {number(high, units)} um"


def sides_text(figures):
    """'west and south: X; east and north: Y' for figures per side, sides with the same text together."""
    groups = []
    for side in SIDES:
        if side not in figures:
            continue
        for group in groups:
            if group[1] == figures[side]:
                group[0].append(side)
                break
        else:
            groups.append(([side], figures[side]))
    def names(sides):
        return sides[0] if len(sides) == 1 else f"{', '.join(sides[:-1])} and {sides[-1]}"
    return "; ".join(f"{names(sides)}: {text}" for sides, text in groups)


def wrapped(text, first, rest):
    return textwrap.wrap(text, width=WIDTH, initial_indent=first, subsequent_indent=rest, break_long_words=False,
                         break_on_hyphens=False)


def list_table(lines, header, rows, widths=None, title=None):
    lines.append(f".. list-table::{' ' + title if title else ''}")
    lines.append("   :header-rows: 1")
    if widths:
        lines.append(f"   :widths: {widths}")
    lines.append("")
    for row in [header] + rows:
        for column, cell in enumerate(row):
            lines += wrapped(cell, "   * - " if column == 0 else "     - ", "       ")
    lines.append("")


def pad_name(pad):
    if pad["supply"]:
        instance = plain(pad["cell"]).split(".")[0]
        return f"{pad['port']} (``{instance}``)"
    return f"``{pad['port']}``"


def generate(def_path, run, lef_paths):
    macros, sites = read_lef(lef_paths)
    design = read_def(def_path)
    label = shown(def_path)
    found = collect(design, macros, sites, label)
    with open(def_path, "rb") as handle:
        digest = hashlib.sha256()
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    sha = digest.hexdigest()[:12]
    units, die, core = design["units"], design["die"], found["core"]
    pads, by_side = found["pads"], found["by_side"]
    dx, dy = die[0], die[1]

    lines = wrapped(f".. Generated by tools/pad_table.py from the DEF {label} (sha256 {sha}), run {run}. Do not edit: "
                    "make pad-table writes it again from the final layout. A document includes its parts between "
                    "the comments that begin and end them.", "", "   ")
    lines += ["", ".. begin die and pads", ""]
    lines += wrapped(f"Run {run}: the final DEF {label} (sha256 {sha}), read by ``tools/pad_table.py``.", "", "")
    lines.append("")
    rows = []
    width, height = die[2] - die[0], die[3] - die[1]
    area = Fraction(width * height, units * units * 10 ** 6)
    rows.append(["Die", f"{point(0, 0, units)} to {point(width, height, units)}, {float(area):.2f} mm²"])
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    core_size = (f"{number(core_width, units)} um square" if core_width == core_height
                 else f"{number(core_width, units)} um by {number(core_height, units)} um")
    rows.append(["Core", f"{point(core[0] - dx, core[1] - dy, units)} to {point(core[2] - dx, core[3] - dy, units)}, "
                         f"{core_size} (the rows' bounding box)"])
    pad_size = macros[BOND_PAD]
    bond_figures, cell_figures, cell_depths = {}, {}, set()
    for side in SIDES:
        side_pads = by_side[side]
        if not side_pads:
            continue
        bond_figures[side] = band([depth(side, pad["box"], die) for pad in side_pads], units, True)
        cell_figures[side] = band([depth(side, pad["cell_box"], die) for pad in side_pads], units, False)
        cell_depths |= {depth(side, pad["cell_box"], die)[1] - depth(side, pad["cell_box"], die)[0]
                        for pad in side_pads}
    rows.append(["Bond pads", f"{len(pads)} bond pads (``{BOND_PAD}``) of {fraction_text(pad_size[0])} x "
                              f"{fraction_text(pad_size[1])} um; {sides_text(bond_figures)}"])
    corners = design["masters"].get(CORNER, 0)
    fillers = sum(count for master, count in design["masters"].items() if master.startswith(FILLER_PREFIX))
    rows.append(["Pad cells", f"{len(pads)} pad cells {span(cell_depths, units)} deep, each abutting its bond pad; "
                              f"{sides_text(cell_figures)}; {corners} corner cells (``{CORNER}``) and {fillers} I/O "
                              f"filler cells (``{FILLER_PREFIX}*``) in the ring"])
    supply = [pad for pad in pads if pad["supply"]]
    masters = {}
    for pad in pads:
        masters[pad["master"]] = masters.get(pad["master"], 0) + 1
    rows.append(["Pads", f"{len(pads)} pads: {len(pads) - len(supply)} signal pads and {len(supply)} supply pads; "
                         + ", ".join(f"{count} ``{master}``" for master, count in sorted(masters.items()))])
    signal_pins = sorted(port for port in design["pins"] if not any(p["supply"] for p in pads if p["port"] == port))
    supply_pins = [port for port in design["pins"] if port not in signal_pins]
    supply_ports = ", ".join(f"{len(design['pins'][port]['ports'])} (``{port}``)" for port in sorted(supply_pins))
    layer_text = "; ".join(f"{kind} ports on {', '.join(sorted(found['layers'][kind]))}"
                           for kind in ("signal", "supply") if kind in found["layers"])
    rows.append(["Ports", f"{len(design['pins'])} ports: {len(signal_pins)} signal ports of one port shape each, "
                          f"{len(supply_pins)} supply ports with {supply_ports} port shapes; each port shape lies on "
                          f"a bond pad of its net ({layer_text})"])
    if found["keepouts"]:
        texts = []
        for rect in found["keepouts"]:
            layers = found["keepout_layers"].get(rect, [])
            blocked = f", with routing blockages on {', '.join(layers)}" if layers else ""
            texts.append(f"{point(rect[0] - dx, rect[1] - dy, units)} to {point(rect[2] - dx, rect[3] - dy, units)}: "
                         f"placement blockage{blocked}")
        rows.append(["Keep-out", "; ".join(texts)])
    else:
        rows.append(["Keep-out", "none (no placement blockage)"])
    list_table(lines, ["Quantity", f"Value (run {run}, die coordinates in um, origin at the die's lower left corner)"],
               rows, widths="35 65")
    lines += [".. end die and pads", "", ".. begin pitch", ""]

    pitch_rows = []
    for side in SIDES:
        side_pads = by_side[side]
        centres = [sum(along(side, pad["box"])) for pad in side_pads]   # twice the centre
        pitches = [Fraction(b - a, 2) for a, b in zip(centres, centres[1:])]
        gaps = [along(side, b["box"])[0] - along(side, a["box"])[1] for a, b in zip(side_pads, side_pads[1:])]
        beside = set()
        for rect in found["keepouts"]:
            reaches = {"west": rect[0] <= core[0], "south": rect[1] <= core[1],
                       "east": rect[2] >= core[2], "north": rect[3] >= core[3]}[side]
            if not reaches:
                continue
            low, high = (rect[1], rect[3]) if side in ("west", "east") else (rect[0], rect[2])
            for index, pad in enumerate(side_pads):
                pad_low, pad_high = along(side, pad["box"])
                if pad["supply"] and pad_low < high and low < pad_high:
                    beside.add(index)
        signal_pitches = [pitches[i] for i in range(len(pitches))
                          if not side_pads[i]["supply"] and not side_pads[i + 1]["supply"]]
        signal_text = span_half(signal_pitches, units) if signal_pitches else "fewer than two signal pads side by side"
        if beside:
            group = sorted(beside)
            group_pitches = [pitches[i] for i in range(group[0], group[-1])]
            supply_text = (f"{span_half(group_pitches, units)} ({len(group)} pads)" if group_pitches
                           else "1 pad")
            after = []
            if group[-1] + 1 < len(side_pads):
                after.append(f"{span_half([pitches[group[-1]]], units)} after the last supply pad")
            if group[0] > 0:
                after.append(f"{span_half([pitches[group[0] - 1]], units)} before the first supply pad")
            if after and signal_pitches:
                signal_text += f" ({', '.join(after)})"
            elif after:
                signal_text += f"; {', '.join(after)}"
        else:
            supply_text = "none beside a keep-out"
            if pitches:
                every = "both pads" if len(side_pads) == 2 else f"all {len(side_pads)} pads"
                supply_text += f"; {every} at {span_half(pitches, units)}"
        gap_text = f"{number(min(gaps), units)} um" if gaps else "fewer than two pads"
        pitch_rows.append([side.capitalize(), supply_text, signal_text, gap_text])
    lines.append("Bond pad pitch, centre to centre:")
    lines.append("")
    list_table(lines, ["Side", "Supply pads beside the keep-out", "Signal pads", "Smallest gap between bond pads"],
               pitch_rows)
    lines += [".. end pitch", ""]

    for side in SIDES:
        side_pads = by_side[side]
        title = f"{side.capitalize()} side"
        lines += [title, "~" * len(title), "", f".. begin {side} side", ""]
        if not side_pads:
            lines += ["No pads on this side.", "", f".. end {side} side", ""]
            continue
        lines.append(f"{len(side_pads)} pads, numbered {ORDER_WORDS[side]}; bond pad centres in die coordinates.")
        lines.append("")
        table = []
        for index, pad in enumerate(side_pads, 1):
            box = pad["box"]
            x2, y2 = box[0] + box[2] - 2 * dx, box[1] + box[3] - 2 * dy
            table.append([str(index), pad_name(pad), pad["kind"], number_half(x2, units), number_half(y2, units)])
        list_table(lines, ["No.", "Pad", "Kind", "x (um)", "y (um)"], table, widths="6 30 24 20 20",
                   title=f"{side.capitalize()} side, bond pad centres")
        lines += [f".. end {side} side", ""]
    while lines and lines[-1] == "":
        lines.pop()
    return "\n".join(lines) + "\n"


def band(depths, units, centre):
    """Where boxes lie from the die edge: 'between A um and B um from the die edge', with the centre if asked."""
    outer = {near for near, _ in depths}
    inner = {far for _, far in depths}
    centres = {Fraction(near + far, 2) for near, far in depths}
    if len(outer) == 1 and len(inner) == 1:
        text = f"between {span(outer, units)} and {span(inner, units)} from the die edge"
        return text + (f", centre at {span_half(centres, units)}" if centre else "")
    text = f"outer edge {span(outer, units)}, inner edge {span(inner, units)}"
    return text + (f", centre {span_half(centres, units)}" if centre else "") + " from the die edge"


def fraction_text(value):
    """A LEF size in um."""
    if value.denominator == 1:
        return str(value.numerator)
    return f"{float(value):g}"


def number_half(twice, units, least=1):
    """A coordinate given as twice its value in database units, in um with at least one decimal."""
    exact = Fraction(twice, 2 * units)
    decimals = least
    while (exact * 10 ** decimals).denominator != 1 and decimals < 6:
        decimals += 1
    return f"{float(exact):,.{decimals}f}"


def span_half(values, units):
    """Pitches (in database units, possibly a half unit) as 'A um' or 'A um to B um'."""
    low, high = min(values), max(values)

    def text(value):
        return number_half(int(value * 2), units, 0)
    return f"{text(low)} um" if low == high else f"{text(low)} um to {text(high)} um"


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("def_file", metavar="DEF", help="the final DEF, such as build/flow/final/avs_chip.def")
    parser.add_argument("--run", required=True, help="the layout's run name, written into the tables")
    parser.add_argument("--output", default=os.path.join("doc", "integration_pads.rst"))
    parser.add_argument("--lef", action="append",
                        help="a LEF with the sizes of the pad cells, the bond pad and the core site (repeat for each); "
                             "default: sg13g2_io.lef, bondpad_70x70.lef and sg13g2_stdcell.lef of the platform "
                             "$FLOW_HOME/platforms/ihp-sg13g2/lef")
    args = parser.parse_args()
    if not re.fullmatch(r"[A-Za-z0-9][A-Za-z0-9_.-]*", args.run):
        print(f"pad_table: FAIL: the run name '{args.run}' is not a run table name", file=sys.stderr)
        return 1
    lef_paths = args.lef
    if not lef_paths:
        flow_home = os.environ.get("FLOW_HOME")
        if not flow_home:
            print("pad_table: FAIL: no --lef and no FLOW_HOME for the platform's LEF", file=sys.stderr)
            return 1
        lef_paths = [os.path.join(flow_home, "platforms", "ihp-sg13g2", "lef", name) for name in LEF_FILES]
    try:
        text = generate(args.def_file, args.run, lef_paths)
    except Unreadable as error:
        print(f"pad_table: FAIL: {error}", file=sys.stderr)
        return 1
    with open(args.output + ".new", "w") as handle:
        handle.write(text)
    os.replace(args.output + ".new", args.output)
    print(f"pad_table: wrote {args.output} from {shown(args.def_file)} (run {args.run})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
