import argparse
import fnmatch
import os
import re
import sys
import time
from pathlib import Path

FLOW_DIR = Path(__file__).resolve().parent

# targets
# Lengths in um, die coordinates. Each figure names the part of the specification that states it: "Floorplan, X" is
# section X of the specification's floorplan chapter; the architecture plan is cited by section.
# outline by lane count (Floorplan, Die and core): one lane, die 2,479.68 um square and core 1,753.92 um; two lanes,
# die 2,661.12 um square and core 1,935.36 um; both cores from (362.88, 362.88)
OUTLINES = {
    1: ((0.0, 0.0, 2479.68, 2479.68), (362.88, 362.88, 2116.80, 2116.80)),
    2: ((0.0, 0.0, 2661.12, 2661.12), (362.88, 362.88, 2298.24, 2298.24)),
}
KEEPOUT = (362.88, 362.88, 662.88, 662.88)      # Floorplan, Keep-out
KEEPOUT_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")  # Floorplan, Keep-out
SIGNAL_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")   # Floorplan, Power grid
UTILIZATION_TARGET = 52.0                       # Floorplan, Die and core (the requirements' 52%)
MACRO_HALO = 5.0                                # Floorplan, Channels and bands: rows stop 5 um short of a macro
SHORTEST_ROW = 60.0                             # Floorplan, Channels and bands
CHANNEL = 40.0                                  # Floorplan, Channels and bands
PAD_COUNT = 71                                  # the architecture plan, section 2
SUPPLY_COUNTS = {"VDD": 5, "VSS": 5, "IOVDD": 4, "IOVSS": 4}  # the architecture plan, section 2
CHAIN_COUNT = 4                                 # the architecture plan, section 8
NON_SCAN_EXCEPTIONS = ()                        # Floorplan and the architecture plan, section 8, name none

# utilization band
# The floorplan sizes the core for 52% with 15% of the standard-cell area reserved for the clock tree and repair
# (102,620 um2 of the one-lane netlist, 3.4 points of the core less the keep-out), and rounds the core side to the
# nearest whole 30.24 um, a step worth about 1.7 points. A placed design has spent little of the reservation, so it
# lies up to 3.5 + 1.7 points under the target; a routed design has spent it and lies within one core step of the
# target.
CORE_STEP_POINTS = 1.7
RESERVE_POINTS = 3.5
UTILIZATION_BANDS = {
    "placed": (UTILIZATION_TARGET - CORE_STEP_POINTS - RESERVE_POINTS, UTILIZATION_TARGET),
    "routed": (UTILIZATION_TARGET - CORE_STEP_POINTS, UTILIZATION_TARGET + CORE_STEP_POINTS),
}

# chain balance
# Shift time follows the longest chain. The stitcher keeps the stages of a synchronizer together, so chains may
# differ by a few flops; 1% of the mean length costs at most 1% of the shift time.
CHAIN_BALANCE = 0.01

# pads by side, in order
# Sides from the architecture plan, section 2; order from Floorplan, Pad ring (west and east from south to north,
# south and north from west to east). Supply pads are named by kind, signal pads by their port.
PAD_ORDER = {
    "west": ["VDD", "VSS", "IOVDD", "IOVSS"] + [f"ilink_data[{bit}]" for bit in range(8)]
    + ["ilink_frame", "link_clk"] + [f"ilink_data[{bit}]" for bit in range(8, 16)],
    "south": ["VDD", "VSS", "IOVDD", "IOVSS"] + [f"scan_in[{bit}]" for bit in range(4)]
    + ["test_mode", "scan_en", "clk"] + [f"scan_out[{bit}]" for bit in range(4)],
    "east": ["IOVDD", "IOVSS", "VDD", "VSS"] + [f"olink_data[{bit}]" for bit in range(16)] + ["olink_frame"],
    "north": ["VDD", "VSS", "IOVDD", "rst_n", "sync", "spi_sclk", "spi_csn", "spi_mosi", "spi_miso", "irq",
              "IOVSS", "VDD", "VSS"],
}
SUPPLY_MASTERS = {"sg13g2_IOPadVdd": "VDD", "sg13g2_IOPadVss": "VSS", "sg13g2_IOPadIOVdd": "IOVDD",
                  "sg13g2_IOPadIOVss": "IOVSS"}

# macros
# Floorplan, Macros: cell, instance path, orientation, the side its pins face, and the core edges it stands on.
# Lane 1's rows apply only with two lanes.
WIDE = "RM_IHPSG13_2P_256x32_c2_bm_bist"
BUFFER = "RM_IHPSG13_1P_512x32_c2_bm_bist"
TABLE = "RM_IHPSG13_1P_256x48_c2_bm_bist"
MACROS = [
    ("lane 0 context A", WIDE, "*u_lane0.*u_ctx_a.*", "R0", "south", ("north", "west"), 1),
    ("lane 0 context B", WIDE, "*u_lane0.*u_ctx_b.*", "MX", "north", ("west",), 1),
    ("lane 1 context A", WIDE, "*u_lane1.*u_ctx_a.*", "MX", "north", ("south",), 2),
    ("lane 1 context B", WIDE, "*u_lane1.*u_ctx_b.*", "R0", "south", (), 2),
    ("FFT bank 0", WIDE, "*u_fft.*u_bank0.*", "R270", "west", ("east",), 1),
    ("FFT bank 1", WIDE, "*u_fft.*u_bank1.*", "R90", "east", (), 1),
    ("capture buffer 0", BUFFER, "*u_capture.*u_buf0.*", "R270", "west", ("east", "south"), 1),
    ("capture buffer 1", BUFFER, "*u_capture.*u_buf1.*", "R90", "east", ("south",), 1),
    ("power buffer 0", BUFFER, "*u_power.*u_buf0.*", "R0", "south", ("north", "east"), 1),
    ("power buffer 1", BUFFER, "*u_power.*u_buf1.*", "R0", "south", ("north",), 1),
    ("track table", TABLE, "*u_track.*u_table.*", "R90", "east", ("west",), 1),
]
DEF_ORIENT = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MY": "FN", "MYR90": "FE", "MX": "FS",
              "MXR90": "FW"}

SCAN_FLOP = re.compile(r"^sg13g2_sdf")
PLAIN_FLOP = re.compile(r"^sg13g2_df")
LATCH = re.compile(r"^sg13g2_dl[hl]")
PASS_THROUGH = re.compile(r"^sg13g2_(buf_|dlygate)")
INVERTER = re.compile(r"^sg13g2_inv_")
# the gate that the scan stitch places to hold a scan output low outside test mode, by cell and instance name
HOLD_GATE = re.compile(r"^sg13g2_and2_")
HOLD_NAME = re.compile(r"^scan_out_hold_(\d+)$")
CLOCK_GATE = "sg13g2_slgcp_1"
GATE_WITHOUT_TEST = re.compile(r"^sg13g2_lgcp")
SYNCHRONIZER_FIRST_STAGE = re.compile(r"\.stage_q\[0\]")
EPSILON = 0.005
# Floorplan, Macros: a macro on a core edge may stand up to one Metal2 track pitch from it, the move that puts the
# centre line of its pins on a Metal2 track.
PIN_LINE_ALIGNMENT = 0.48
# Floorplan, Macros: the centre line of each macro's row of pins lies on a Metal2 track along the row (x tracks every
# 0.48 um, y tracks every 0.42 um, both from the die origin), within the 0.03 um that keeps a 0.20 um wire on the
# track inside the 0.26 um deep pins.
METAL2_TRACK_PITCH = {"x": 0.48, "y": 0.42}
PIN_LINE_TOLERANCE = 0.03


class ParseError(Exception):
    pass


# rectangles
def overlaps(a, b):
    return a[0] < b[2] - EPSILON and b[0] < a[2] - EPSILON and a[1] < b[3] - EPSILON and b[1] < a[3] - EPSILON


def inside(inner, outer):
    return (inner[0] >= outer[0] - EPSILON and inner[1] >= outer[1] - EPSILON
            and inner[2] <= outer[2] + EPSILON and inner[3] <= outer[3] + EPSILON)


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


# The gap between two outlines: the distance between facing edges where they overlap in one direction, otherwise
# the wider of the two gaps (the narrower side of the corner channel).
def separation(a, b):
    dx = max(b[0] - a[2], a[0] - b[2], 0.0)
    dy = max(b[1] - a[3], a[1] - b[3], 0.0)
    return max(dx, dy)


def covered(box, cover):
    xs = sorted({box[0], box[2]} | {x for rect in cover for x in (rect[0], rect[2]) if box[0] < x < box[2]})
    ys = sorted({box[1], box[3]} | {y for rect in cover for y in (rect[1], rect[3]) if box[1] < y < box[3]})
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            middle = ((left + right) / 2, (bottom + top) / 2)
            if not any(r[0] <= middle[0] <= r[2] and r[1] <= middle[1] <= r[3] for r in cover):
                return False
    return True


def same_box(a, b):
    return all(abs(x - y) < EPSILON for x, y in zip(a, b))


def show_box(box):
    return f"({box[0]:.2f} {box[1]:.2f}) to ({box[2]:.2f} {box[3]:.2f})"


# LEF
class Library:
    def __init__(self):
        self.macros = {}
        self.layers = {}
        self.routing_layers = []
        self.vias = {}
        self.sites = {}
        self.files = []

    def read(self, path):
        text = Path(path).read_text()
        tokens = re.findall(r'"[^"]*"|[^\s]+', re.sub(r"#[^\n]*", "", text))
        self.files.append(str(path))
        at = 0
        while at < len(tokens):
            word = tokens[at]
            upper = word.upper()
            if upper == "MACRO":
                at = self.read_macro(tokens, at + 2, tokens[at + 1])
            elif upper == "LAYER":
                at = self.read_layer(tokens, at + 2, tokens[at + 1])
            elif upper == "VIA":
                at = self.read_via(tokens, at + 2, tokens[at + 1])
            elif upper == "SITE":
                at = self.read_site(tokens, at + 2, tokens[at + 1])
            elif upper in ("VIARULE", "NONDEFAULTRULE"):
                at = skip_to_end(tokens, at + 2, tokens[at + 1])
            elif upper in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
                at = skip_to_end(tokens, at + 1, word)
            elif upper == "END":
                at += 2
            else:
                at = skip_statement(tokens, at)

    def read_macro(self, tokens, at, name):
        macro = {"class": "", "size": None, "origin": (0.0, 0.0), "pins": {}}
        while not (tokens[at] == "END" and tokens[at + 1] == name):
            word = tokens[at]
            if word == "CLASS":
                end = tokens.index(";", at)
                macro["class"] = " ".join(tokens[at + 1:end])
                at = end + 1
            elif word == "SIZE":
                macro["size"] = (float(tokens[at + 1]), float(tokens[at + 3]))
                at = skip_statement(tokens, at)
            elif word == "ORIGIN":
                macro["origin"] = (float(tokens[at + 1]), float(tokens[at + 2]))
                at = skip_statement(tokens, at)
            elif word == "PIN":
                at = self.read_pin(tokens, at + 2, tokens[at + 1], macro)
            elif word == "OBS":
                at = tokens.index("END", at) + 1
            else:
                at = skip_statement(tokens, at)
        if macro["size"] is None:
            raise ParseError(f"LEF macro {name} has no SIZE")
        self.macros[name] = macro
        return at + 2

    def read_pin(self, tokens, at, name, macro):
        pin = {"direction": "INPUT", "use": "SIGNAL", "rects": []}
        while not (tokens[at] == "END" and tokens[at + 1] == name):
            word = tokens[at]
            if word == "DIRECTION":
                pin["direction"] = tokens[at + 1]
                at = skip_statement(tokens, at)
            elif word == "USE":
                pin["use"] = tokens[at + 1]
                at = skip_statement(tokens, at)
            elif word == "PORT":
                at += 1
                while tokens[at] != "END":
                    if tokens[at] == "RECT":
                        values = [float(value) for value in tokens[at + 1:at + 5]]
                        pin["rects"].append(tuple(values))
                    elif tokens[at] == "POLYGON":
                        end = tokens.index(";", at)
                        values = [float(value) for value in tokens[at + 1:end]]
                        xs, ys = values[0::2], values[1::2]
                        pin["rects"].append((min(xs), min(ys), max(xs), max(ys)))
                    at = skip_statement(tokens, at)
                at += 1
            else:
                at = skip_statement(tokens, at)
        macro["pins"][name] = pin
        return at + 2

    def read_layer(self, tokens, at, name):
        layer = {"type": "", "width": None}
        start_of_statement = True
        while not (tokens[at] == "END" and tokens[at + 1] == name):
            word = tokens[at]
            if start_of_statement and word == "TYPE":
                layer["type"] = tokens[at + 1]
            if start_of_statement and word == "WIDTH" and layer["width"] is None and tokens[at + 2] == ";":
                layer["width"] = float(tokens[at + 1])
            start_of_statement = word == ";"
            at += 1
        self.layers[name] = layer
        if layer["type"] == "ROUTING":
            self.routing_layers.append(name)
        return at + 2

    def read_via(self, tokens, at, name):
        shapes = []
        layer = None
        while not (tokens[at] == "END" and tokens[at + 1] == name):
            if tokens[at] == "LAYER":
                layer = tokens[at + 1]
            elif tokens[at] == "RECT":
                shapes.append((layer, tuple(float(value) for value in tokens[at + 1:at + 5])))
            at += 1
        self.vias[name] = shapes
        return at + 2

    def read_site(self, tokens, at, name):
        while not (tokens[at] == "END" and tokens[at + 1] == name):
            if tokens[at] == "SIZE":
                self.sites[name] = (float(tokens[at + 1]), float(tokens[at + 3]))
            at += 1
        return at + 2

    def macro(self, name):
        if name not in self.macros:
            raise ParseError(f"no LEF view of {name}")
        return self.macros[name]


def skip_statement(tokens, at):
    while tokens[at] != ";":
        at += 1
    return at + 1


def skip_to_end(tokens, at, name):
    while not (tokens[at] == "END" and tokens[at + 1] == name):
        at += 1
    return at + 2


# The LEF files that layout reads: those that the flow's library script names from the flow platform, and for each
# SRAM the platform's view where it has one, else the kit's (the same rule as that script).
def lef_files(flow_dir):
    script = Path(flow_dir, "libraries.tcl").read_text()
    platform = Path(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
    kit = Path(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    files = [platform / name for name in re.findall(r"^\s*read_lef \$platform/lef/([\w.]+\.lef)\s*$", script, re.M)]
    masters = re.search(r"^set sram_masters \{([^}]*)\}", script, re.M)
    if not files or masters is None:
        raise ParseError(f"{flow_dir}/libraries.tcl names no LEF file or no SRAM cell")
    for master in masters.group(1).split():
        files.append(platform / f"{master}.lef" if (platform / f"{master}.lef").exists() else kit / f"{master}.lef")
    return files


# DEF
class Design:
    def __init__(self, library):
        self.library = library
        self.units = None
        self.die = None
        self.rows = []
        self.vias = {}
        self.components = {}
        self.pins = []
        self.blockages = []
        self.net_pins = {}
        self.inst_pins = {}
        self.scan_chains = {}
        self.sections = set()
        self.keepout_shapes = []
        self.signal_layers_used = {}
        self.signal_off_layers = []
        self.routed_nets = 0

    def read(self, path):
        text = Path(path).read_text()
        section = None
        declared = {}
        counted = {}
        for statement in text.split(";"):
            tokens = statement.split()
            while len(tokens) >= 2 and tokens[0] == "END":
                if tokens[1] == "DESIGN":
                    tokens = tokens[2:]
                    section = "DONE"
                    continue
                if tokens[1] != section:
                    raise ParseError(f"END {tokens[1]} inside {section}")
                if section in declared and declared[section] != counted.get(section, 0):
                    raise ParseError(f"{section} declares {declared[section]} entries and holds "
                                     f"{counted.get(section, 0)}")
                section = None
                tokens = tokens[2:]
            if not tokens:
                continue
            if section is None:
                keyword = tokens[0]
                if keyword in ("VIAS", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS", "SCANCHAINS",
                               "REGIONS", "GROUPS", "NONDEFAULTRULES", "PROPERTYDEFINITIONS", "PINPROPERTIES",
                               "FILLS", "SLOTS", "STYLES", "COMPONENTMASKSHIFT"):
                    section = keyword
                    self.sections.add(keyword)
                    if len(tokens) > 1:
                        declared[keyword] = int(tokens[1])
                    continue
                self.read_header(tokens)
                continue
            if section == "DONE":
                raise ParseError(f"text after END DESIGN: {' '.join(tokens[:6])}")
            if section == "PROPERTYDEFINITIONS":
                continue
            if tokens[0] != "-":
                raise ParseError(f"unparsed statement in {section}: {' '.join(tokens[:8])}")
            counted[section] = counted.get(section, 0) + 1
            reader = getattr(self, f"read_{section.lower()}", None)
            if reader is not None:
                reader(tokens)
        if section != "DONE":
            raise ParseError("no END DESIGN")
        if self.units is None or self.die is None:
            raise ParseError("no UNITS or DIEAREA")

    def um(self, value):
        return int(value) / self.units

    def read_header(self, tokens):
        keyword = tokens[0]
        if keyword == "UNITS":
            self.units = int(tokens[3])
        elif keyword == "DIEAREA":
            points = [token for token in tokens[1:] if token not in "()"]
            xs = [self.um(value) for value in points[0::2]]
            ys = [self.um(value) for value in points[1::2]]
            self.die = (min(xs), min(ys), max(xs), max(ys))
        elif keyword == "ROW":
            site = self.library.sites.get(tokens[2])
            if site is None:
                raise ParseError(f"row {tokens[1]} on unknown site {tokens[2]}")
            x, y = self.um(tokens[3]), self.um(tokens[4])
            count_x = count_y = 1
            step_x, step_y = site
            if "DO" in tokens:
                at = tokens.index("DO")
                count_x, count_y = int(tokens[at + 1]), int(tokens[at + 3])
            if "STEP" in tokens:
                at = tokens.index("STEP")
                step_x, step_y = self.um(tokens[at + 1]), self.um(tokens[at + 2])
            box = (x, y, x + (count_x - 1) * step_x + site[0], y + (count_y - 1) * step_y + site[1])
            self.rows.append((tokens[1], box))
        elif keyword in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TRACKS", "GCELLGRID", "TECHNOLOGY",
                         "HISTORY", "NAMESCASESENSITIVE"):
            pass
        else:
            raise ParseError(f"unparsed statement: {' '.join(tokens[:8])}")

    def read_vias(self, tokens):
        name = tokens[1]
        options = split_options(tokens[2:])
        shapes = []
        if "VIARULE" in options:
            cut_x, cut_y = (self.um(value) for value in options["CUTSIZE"])
            bottom, _, top = options["LAYERS"]
            space_x, space_y = (self.um(value) for value in options["CUTSPACING"])
            enclosure = [self.um(value) for value in options["ENCLOSURE"]]
            rows, columns = (int(value) for value in options.get("ROWCOL", ("1", "1")))
            origin = [self.um(value) for value in options.get("ORIGIN", ("0", "0"))]
            offset = [self.um(value) for value in options.get("OFFSET", ("0", "0", "0", "0"))]
            half_x = (columns * cut_x + (columns - 1) * space_x) / 2
            half_y = (rows * cut_y + (rows - 1) * space_y) / 2
            for layer, (ex, ey), (ox, oy) in ((bottom, enclosure[0:2], offset[0:2]),
                                              (top, enclosure[2:4], offset[2:4])):
                x, y = origin[0] + ox, origin[1] + oy
                shapes.append((layer, (x - half_x - ex, y - half_y - ey, x + half_x + ex, y + half_y + ey)))
        at = 2
        while "RECT" in tokens[at:]:
            at = tokens.index("RECT", at) + 1
            numbers = [self.um(value) for value in tokens[at + 1:at + 9] if value not in "()"]
            shapes.append((tokens[at], tuple(numbers)))
        if "POLYGON" in tokens:
            raise ParseError(f"via {name} has polygons, which are not read")
        self.vias[name] = shapes

    def read_components(self, tokens):
        name, master = unescape(tokens[1]), tokens[2]
        macro = self.library.macro(master)
        status, location, orient = "UNPLACED", None, "N"
        for keyword in ("PLACED", "FIXED", "COVER"):
            if keyword in tokens:
                at = tokens.index(keyword)
                status = keyword
                location = (self.um(tokens[at + 2]), self.um(tokens[at + 3]))
                orient = tokens[at + 5]
        box = None
        if location is not None:
            width, height = macro["size"]
            if orient in ("W", "E", "FW", "FE"):
                width, height = height, width
            box = (location[0], location[1], location[0] + width, location[1] + height)
        self.components[name] = {"master": master, "status": status, "orient": orient, "box": box,
                                 "class": macro["class"], "area": macro["size"][0] * macro["size"][1]}

    def read_pins(self, tokens):
        self.pins.append(unescape(tokens[1]))

    def read_blockages(self, tokens):
        kind, layer = tokens[1], None
        if kind == "LAYER":
            layer = tokens[2]
        elif kind != "PLACEMENT":
            raise ParseError(f"unparsed blockage: {' '.join(tokens[:8])}")
        soft = "SOFT" in tokens or "PARTIAL" in tokens
        at = 0
        while "RECT" in tokens[at:]:
            at = tokens.index("RECT", at) + 1
            numbers = [self.um(value) for value in tokens[at:at + 8] if value not in "()"]
            self.blockages.append((kind, layer, tuple(numbers), soft))
        if "POLYGON" in tokens:
            raise ParseError("polygon blockages are not read")

    def read_connections(self, tokens):
        name = unescape(tokens[1])
        pins = self.net_pins.setdefault(name, {})
        at = 2
        while at < len(tokens) and tokens[at] == "(":
            inst, pin = tokens[at + 1], tokens[at + 2]
            at = tokens.index(")", at) + 1
            if inst == "*":
                continue
            if inst == "PIN":
                pins[("PIN", unescape(pin))] = None
                continue
            inst = unescape(inst)
            if inst not in self.components:
                raise ParseError(f"net {name} names instance {inst}, which COMPONENTS lacks")
            if pin not in self.library.macro(self.components[inst]["master"])["pins"]:
                raise ParseError(f"net {name} names pin {pin} of {inst}, which its cell lacks")
            pins[(inst, pin)] = None
            self.inst_pins.setdefault(inst, {})[pin] = name
        return name, at

    def read_specialnets(self, tokens):
        name, at = self.read_connections(tokens)
        self.read_wiring(name, tokens, at, special=True)

    def read_nets(self, tokens):
        name, at = self.read_connections(tokens)
        self.read_wiring(name, tokens, at, special=False)

    # Wires and vias of a net: each shape on Metal1 to Metal5 that enters the keep-out is kept, and for a signal net
    # the layers that it uses.
    def read_wiring(self, name, tokens, at, special):
        routed = False
        layer = None
        width = 0.0
        last = None
        virtual = False
        while at < len(tokens):
            word = tokens[at]
            if word == "+" and tokens[at + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD") or word == "NEW":
                at += 1 if word == "NEW" else 2
                if word == "+" and tokens[at - 1] == "SHIELD":
                    at += 1
                layer = tokens[at]
                at += 1
                if special:
                    width = self.um(tokens[at])
                    at += 1
                else:
                    width = self.library.layers[layer]["width"]
                last = None
                routed = True
            elif word == "+" and tokens[at + 1] in ("SHAPE", "STYLE", "MASK") and layer is not None:
                at += 3
            elif word == "+" and tokens[at + 1] in ("RECT", "POLYGON"):
                shape_layer = tokens[at + 2]
                at += 3
                numbers = []
                while at < len(tokens) and tokens[at] != "+":
                    if tokens[at] not in "()":
                        numbers.append(self.um(tokens[at]))
                    at += 1
                xs, ys = numbers[0::2], numbers[1::2]
                self.add_shape(name, shape_layer, (min(xs), min(ys), max(xs), max(ys)), special)
                routed = True
            elif word == "+":
                layer = None
                at += 2
                while at < len(tokens) and tokens[at] != "+":
                    at += 1
            elif layer is None:
                raise ParseError(f"unparsed wiring of net {name}: {' '.join(tokens[at:at + 6])}")
            elif word == "(":
                end = tokens.index(")", at)
                values = tokens[at + 1:end]
                x = self.um(values[0]) if values[0] != "*" else last[0]
                y = self.um(values[1]) if values[1] != "*" else last[1]
                if last is not None and not virtual:
                    half = width / 2
                    box = (min(last[0], x) - half, min(last[1], y) - half, max(last[0], x) + half,
                           max(last[1], y) + half)
                    self.add_shape(name, layer, box, special)
                last = (x, y)
                virtual = False
                at = end + 1
            elif word == "RECT":
                numbers = [self.um(value) for value in tokens[at + 2:at + 6]]
                box = (last[0] + numbers[0], last[1] + numbers[1], last[0] + numbers[2], last[1] + numbers[3])
                self.add_shape(name, layer, box, special)
                at += 7
            elif word == "VIRTUAL":
                virtual = True
                at += 1
            elif word in ("MASK", "STYLE", "TAPERRULE"):
                at += 2
            elif word == "TAPER":
                at += 1
            else:
                at = self.add_via(name, tokens, at, last, special)
                shapes = self.via_shapes(word)
                other = [shape_layer for shape_layer, _ in shapes if shape_layer != layer
                         and self.library.layers.get(shape_layer, {}).get("type") == "ROUTING"]
                if other:
                    layer = other[-1]
                    if not special:
                        width = self.library.layers[layer]["width"]
        if routed and not special:
            self.routed_nets += 1

    def via_shapes(self, via):
        if via in self.vias:
            return self.vias[via]
        if via in self.library.vias:
            return self.library.vias[via]
        raise ParseError(f"unknown via {via}")

    def add_via(self, name, tokens, at, point, special):
        shapes = self.via_shapes(tokens[at])
        at += 1
        columns = rows = 1
        step = (0.0, 0.0)
        if at < len(tokens) and tokens[at] in DEF_ORIENT.values():
            at += 1
        if at < len(tokens) and tokens[at] == "DO":
            columns, rows = int(tokens[at + 1]), int(tokens[at + 3])
            step = (self.um(tokens[at + 5]), self.um(tokens[at + 6]))
            at += 7
        for layer, box in shapes:
            if self.library.layers.get(layer, {}).get("type") != "ROUTING":
                continue
            spread = (point[0] + box[0], point[1] + box[1], point[0] + box[2] + (columns - 1) * step[0],
                      point[1] + box[3] + (rows - 1) * step[1])
            self.add_shape(name, layer, spread, special)
        return at

    def add_shape(self, name, layer, box, special):
        if layer in KEEPOUT_LAYERS and overlaps(box, KEEPOUT):
            self.keepout_shapes.append((name, layer, box))
        if not special:
            self.signal_layers_used[layer] = self.signal_layers_used.get(layer, 0) + 1
            if layer not in SIGNAL_LAYERS:
                self.signal_off_layers.append((name, layer, box))

    def read_scanchains(self, tokens):
        name = tokens[1]
        members = []
        group = None
        skip_next = False
        for token in tokens[2:]:
            if token == "+":
                group = None
                continue
            if group is None:
                group = token
                continue
            if skip_next:
                skip_next = False
            elif token in ("IN", "OUT", "BITS"):
                skip_next = True
            elif token not in "()" and group in ("FLOATING", "ORDERED"):
                members.append(unescape(token))
        self.scan_chains[name] = members


def split_options(tokens):
    options = {}
    key = None
    for token in tokens:
        if token == "+":
            key = None
        elif key is None:
            key = token
            options[key] = []
        else:
            options[key].append(token)
    return {key: tuple(values) for key, values in options.items()}


def unescape(name):
    return name.replace("\\", "")


# geometry of cells
def transform(point, size, orient):
    x, y = point
    width, height = size
    return {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
    }[orient]


# The side of a placed macro that its signal pins lie nearest to, from the middle of their LEF shapes.
def pin_side(library, component):
    macro = library.macro(component["master"])
    centres = []
    for pin in macro["pins"].values():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for rect in pin["rects"]:
            centres.append(((rect[0] + rect[2]) / 2 + macro["origin"][0],
                            (rect[1] + rect[3]) / 2 + macro["origin"][1]))
    if not centres:
        raise ParseError(f"{component['master']} has no signal pin shapes")
    x = sum(point[0] for point in centres) / len(centres)
    y = sum(point[1] for point in centres) / len(centres)
    x, y = transform((x, y), macro["size"], component["orient"])
    box = component["box"]
    width, height = box[2] - box[0], box[3] - box[1]
    gaps = {"south": y, "north": height - y, "west": x, "east": width - x}
    return min(gaps, key=gaps.get)


def nearest_die_edge(die, box):
    x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
    gaps = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(gaps, key=gaps.get)


def standard_cell(component):
    return component["class"].split()[0] == "CORE" and component["class"] != "CORE SPACER"


def macro_cell(component):
    return component["class"].split()[0] == "BLOCK"


# connectivity
class Netlist:
    def __init__(self, design):
        self.design = design
        self.library = design.library

    def master(self, inst):
        return self.design.components[inst]["master"]

    def net(self, inst, pin):
        return self.design.inst_pins.get(inst, {}).get(pin)

    def output_pin(self, inst):
        pins = self.library.macro(self.master(inst))["pins"]
        outputs = [name for name, pin in pins.items() if pin["direction"] == "OUTPUT"]
        if len(outputs) != 1:
            raise ParseError(f"{self.master(inst)} has {len(outputs)} outputs")
        return outputs[0]

    def pad_of_port(self, port):
        pads = [inst for inst, pin in self.design.net_pins.get(port, []) if inst != "PIN" and pin == "pad"
                and self.master(inst).startswith("sg13g2_IOPad")]
        if ("PIN", port) not in self.design.net_pins.get(port, []) or len(pads) != 1:
            raise ParseError(f"port {port} reaches {len(pads)} pad cells")
        return pads[0]

    # The driver of a net behind any buffers, inverters and delay cells, and whether an odd number of inverters
    # stands between.
    def source(self, net):
        inverted = False
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            drivers = [(inst, pin) for inst, pin in self.design.net_pins.get(net, []) if inst != "PIN"
                       and self.library.macro(self.master(inst))["pins"][pin]["direction"] == "OUTPUT"]
            if len(drivers) != 1:
                return None, inverted
            inst, pin = drivers[0]
            master = self.master(inst)
            if PASS_THROUGH.match(master) or INVERTER.match(master):
                inverted ^= bool(INVERTER.match(master))
                net = self.net(inst, "A")
                continue
            return (inst, pin), inverted
        return None, inverted

    # The scan inputs that a net reaches through buffers, inverters and delay cells: scan inputs of scan flops,
    # data inputs of latches and the core side of the scan_out pads, also through the chain input of a scan output
    # hold gate.
    def scan_loads(self, net, out_pads):
        found = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in self.design.net_pins.get(current, []):
                if inst == "PIN":
                    continue
                master = self.master(inst)
                if SCAN_FLOP.match(master) and pin == "SCD":
                    found.append(inst)
                elif LATCH.match(master) and pin == "D":
                    found.append(inst)
                elif inst in out_pads and pin == "c2p":
                    found.append(inst)
                elif ((PASS_THROUGH.match(master) or INVERTER.match(master)
                       or (HOLD_GATE.match(master) and HOLD_NAME.search(inst))) and pin == "A"):
                    following = self.net(inst, self.output_pin(inst))
                    if following is not None:
                        pending.append(following)
        return found


# Chains traced from each scan_in pad through scan inputs to a scan_out pad.
def trace_chains(netlist):
    in_pads = [netlist.pad_of_port(f"scan_in[{index}]") for index in range(CHAIN_COUNT)]
    out_pads = {netlist.pad_of_port(f"scan_out[{index}]"): index for index in range(CHAIN_COUNT)}
    chains = []
    on_chain = set()
    for index, pad in enumerate(in_pads):
        net = netlist.net(pad, "p2c")
        members = []
        problem = None
        while problem is None:
            loads = netlist.scan_loads(net, out_pads) if net is not None else []
            if len(loads) != 1:
                problem = f"forks into {len(loads)} scan inputs" if loads else "ends without reaching a scan_out pad"
                break
            inst = loads[0]
            if inst in out_pads:
                if out_pads[inst] != index:
                    problem = f"ends at scan_out[{out_pads[inst]}]"
                break
            if inst in on_chain:
                problem = f"meets {inst} a second time"
                break
            on_chain.add(inst)
            members.append(inst)
            net = netlist.net(inst, "Q")
        chains.append({"index": index, "members": members, "problem": problem})
    return chains


# checks
class Checker:
    def __init__(self, args):
        self.args = args
        self.failed = False
        self.design = None
        self.netlist = None
        self.chains = None
        self.chain_error = None

    def report(self, passed, name, text):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {text}")
        self.failed |= not passed

    def note(self, name, text):
        print(f"NOTE {name}: {text}")

    def run(self, name, check, needs_design=True):
        if needs_design and self.design is None:
            self.report(False, name, "not evaluated, the DEF could not be read")
            return
        try:
            check(name)
        except Exception as error:
            self.report(False, name, f"not evaluated: {error.__class__.__name__} {error}")

    def components(self, test):
        return [(name, component) for name, component in self.design.components.items() if test(component)]

    def check_read(self, name):
        library = Library()
        files = lef_files(self.args.flow_dir)
        for path in files:
            library.read(path)
        design = Design(library)
        design.read(self.args.def_file)
        self.design = design
        self.netlist = Netlist(design)
        self.report(True, name, f"{self.args.def_file}: {len(design.components)} components, "
                    f"{len(design.net_pins)} nets, {len(design.rows)} rows; {len(files)} LEF files")

    def check_placed(self, name):
        unplaced = [inst for inst, component in self.design.components.items() if component["box"] is None]
        self.report(not unplaced, name, f"{len(unplaced)} of {len(self.design.components)} components unplaced"
                    + (f", first {unplaced[0]}" if unplaced else ""))

    def core(self):
        if not self.design.rows:
            raise ParseError("no rows")
        boxes = [box for _, box in self.design.rows]
        return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))

    # The DEF carries no core outline. The floorplan makes rows over the whole core and cuts them only at macros and
    # the keep-out, and every core edge keeps a stretch without a macro, so the rows' bounding box is the core.
    def check_outline(self, name):
        die, core = self.design.die, self.core()
        specified_die, specified_core = OUTLINES[self.args.lanes]
        passed = same_box(die, specified_die) and same_box(core, specified_core)
        self.report(passed, name, f"die {show_box(die)}, core {show_box(core)} (specified die "
                    f"{show_box(specified_die)}, core {show_box(specified_core)})")

    def check_utilization(self, name):
        core = self.core()
        cells = sum(c["area"] for _, c in self.components(standard_cell))
        macros = sum(c["area"] for _, c in self.components(macro_cell))
        free = area(core) - area(KEEPOUT)
        utilization = 100.0 * (cells + macros) / free
        low, high = UTILIZATION_BANDS[self.args.stage]
        self.report(low <= utilization <= high, name,
                    f"{utilization:.1f}% (cells {cells:,.0f} um2, macros {macros:,.0f} um2, core less keep-out "
                    f"{free:,.0f} um2); {self.args.stage} band {low:.1f}% to {high:.1f}%, target "
                    f"{UTILIZATION_TARGET:.0f}%")

    def check_keepout_cells(self, name):
        inside_keepout = [inst for inst, c in self.design.components.items()
                          if c["box"] is not None and overlaps(c["box"], KEEPOUT)]
        self.report(not inside_keepout, name,
                    f"{len(inside_keepout)} cells or macros overlap the keep-out {show_box(KEEPOUT)}"
                    + (f", first {inside_keepout[0]}" if inside_keepout else ""))

    def check_keepout_blockages(self, name):
        missing = []
        hard = [box for kind, _, box, soft in self.design.blockages if kind == "PLACEMENT" and not soft]
        if not covered(KEEPOUT, hard):
            missing.append("placement")
        for layer in KEEPOUT_LAYERS:
            boxes = [box for kind, blocked, box, _ in self.design.blockages if kind == "LAYER" and blocked == layer]
            if not covered(KEEPOUT, boxes):
                missing.append(layer)
        self.report(not missing, name, "hard placement blockage and routing blockages on "
                    f"{', '.join(KEEPOUT_LAYERS)} cover the keep-out" if not missing
                    else f"keep-out not covered by a blockage for {', '.join(missing)}")

    def check_keepout_rows(self, name):
        entering = [row for row, box in self.design.rows if overlaps(box, KEEPOUT)]
        self.report(not entering, name, f"{len(entering)} rows enter the keep-out"
                    + (f", first {entering[0]}" if entering else ""))

    def check_keepout_wires(self, name):
        shapes = self.design.keepout_shapes
        first = f", first net {shapes[0][0]} on {shapes[0][1]} at {show_box(shapes[0][2])}" if shapes else ""
        self.report(not shapes, name, f"{len(shapes)} wires or vias on {KEEPOUT_LAYERS[0]} to {KEEPOUT_LAYERS[-1]} "
                    f"enter the keep-out{first}")

    def check_macro_halo(self, name):
        macros = [c["box"] for _, c in self.components(macro_cell)]
        rows = [row for row, box in self.design.rows if any(overlaps(box, grow(m, MACRO_HALO)) for m in macros)]
        cells = [inst for inst, c in self.design.components.items() if c["class"].startswith("CORE")
                 and c["box"] is not None and any(overlaps(c["box"], grow(m, MACRO_HALO)) for m in macros)]
        self.report(not rows and not cells, name, f"{len(rows)} rows and {len(cells)} cells within {MACRO_HALO:.0f} um "
                    "of a macro" + (f", first {(rows + cells)[0]}" if rows or cells else ""))

    def check_row_length(self, name):
        short = [(row, box[2] - box[0]) for row, box in self.design.rows if box[2] - box[0] < SHORTEST_ROW - EPSILON]
        shortest = min(box[2] - box[0] for _, box in self.design.rows)
        self.report(not short, name, f"shortest row {shortest:.2f} um, {len(short)} under {SHORTEST_ROW:.0f} um"
                    + (f", first {short[0][0]}" if short else ""))

    def pads(self):
        pads = {}
        for inst, component in self.design.components.items():
            if not component["master"].startswith("sg13g2_IOPad"):
                continue
            pads[inst] = {"side": nearest_die_edge(self.design.die, component["box"]), "box": component["box"],
                          "label": SUPPLY_MASTERS.get(component["master"])}
        ports = [port for side in PAD_ORDER.values() for port in side if port not in SUPPLY_COUNTS]
        for port in ports:
            inst = self.netlist.pad_of_port(port)
            pads[inst]["label"] = port
        return pads

    def check_pad_count(self, name):
        pads = self.pads()
        expected = sum(len(order) for order in PAD_ORDER.values())
        self.report(len(pads) == PAD_COUNT == expected, name, f"{len(pads)} pads (specified {PAD_COUNT})")

    def check_pad_sides(self, name):
        pads = self.pads()
        wrong = []
        for side, order in PAD_ORDER.items():
            for port in order:
                if port in SUPPLY_COUNTS:
                    continue
                placed = pads[self.netlist.pad_of_port(port)]["side"]
                if placed != side:
                    wrong.append(f"{port} on the {placed} side, not the {side}")
        signals = sum(1 for order in PAD_ORDER.values() for port in order if port not in SUPPLY_COUNTS)
        placed_right = signals - len(wrong)
        wrong += [f"pad {inst} carries no port" for inst, pad in pads.items() if pad["label"] is None]
        self.report(not wrong, name, f"{placed_right} of {signals} signal pads on their side"
                    + (f"; {'; '.join(wrong[:4])}" if wrong else ""))

    def check_supply_pads(self, name):
        pads = self.pads()
        counts = {kind: 0 for kind in SUPPLY_COUNTS}
        per_side = {side: {kind: 0 for kind in SUPPLY_COUNTS} for side in PAD_ORDER}
        for pad in pads.values():
            if pad["label"] in SUPPLY_COUNTS:
                counts[pad["label"]] += 1
                per_side[pad["side"]][pad["label"]] += 1
        lacking = [f"{side} has no {kind}" for side in PAD_ORDER for kind in SUPPLY_COUNTS
                   if per_side[side][kind] == 0]
        passed = counts == SUPPLY_COUNTS and not lacking
        figures = ", ".join(f"{counts[kind]} {kind}" for kind in SUPPLY_COUNTS)
        sides = "; ".join(f"{side} " + " ".join(f"{kind} {per_side[side][kind]}" for kind in ("VDD", "VSS"))
                          for side in PAD_ORDER)
        self.report(passed, name, f"{figures} (specified " + ", ".join(f"{n} {k}" for k, n in SUPPLY_COUNTS.items())
                    + f"); {sides}" + (f"; {'; '.join(lacking)}" if lacking else ""))

    def check_pad_order(self, name):
        pads = self.pads()
        wrong = []
        for side, order in PAD_ORDER.items():
            along = 1 if side in ("west", "east") else 0
            row = sorted((pad for pad in pads.values() if pad["side"] == side), key=lambda pad: pad["box"][along])
            labels = [pad["label"] or "a pad without a port" for pad in row]
            if labels != order:
                at = next((i for i, (a, b) in enumerate(zip(labels, order)) if a != b), min(len(labels), len(order)))
                wrong.append(f"{side} slot {at + 1} holds {labels[at] if at < len(labels) else 'nothing'}, "
                             f"specified {order[at] if at < len(order) else 'nothing'}")
        self.report(not wrong, name, "every side in the specified order" if not wrong else "; ".join(wrong))

    def macro_plan(self):
        macros = dict(self.components(macro_cell))
        plan = []
        unmatched = set(macros)
        problems = []
        for label, master, pattern, orientation, facing, edges, lanes in MACROS:
            found = [inst for inst, c in macros.items() if c["master"] == master and fnmatch.fnmatchcase(inst, pattern)]
            unmatched -= set(found)
            wanted = 1 if lanes <= self.args.lanes else 0
            if len(found) != wanted:
                problems.append(f"{len(found)} instances of {label} ({pattern}), specified {wanted}")
            for inst in found:
                plan.append((label, inst, macros[inst], orientation, facing, edges))
        problems += [f"{inst} is in no row of the macro table" for inst in sorted(unmatched)]
        return plan, problems

    def check_macro_set(self, name):
        plan, problems = self.macro_plan()
        self.report(not problems, name, f"{len(plan)} macros, each found by cell and instance path"
                    + (f"; {'; '.join(problems)}" if problems else ""))

    def check_macro_orientation(self, name):
        plan, _ = self.macro_plan()
        wrong = []
        for label, inst, component, orientation, facing, _ in plan:
            side = pin_side(self.design.library, component)
            if component["orient"] != DEF_ORIENT[orientation] or side != facing:
                wrong.append(f"{label} in {component['orient']} with pins {side}, specified {orientation} "
                             f"({DEF_ORIENT[orientation]}) with pins {facing}")
        self.report(not wrong, name, f"{len(plan) - len(wrong)} of {len(plan)} macros in the specified orientation "
                    "with pins facing their logic" + (f"; {'; '.join(wrong)}" if wrong else ""))

    def check_macro_edges(self, name):
        plan, _ = self.macro_plan()
        core = self.core()
        wrong = []
        for label, inst, component, _, _, edges in plan:
            box = component["box"]
            at = {"west": abs(box[0] - core[0]), "south": abs(box[1] - core[1]), "east": abs(box[2] - core[2]),
                  "north": abs(box[3] - core[3])}
            for edge in edges:
                if at[edge] > PIN_LINE_ALIGNMENT:
                    wrong.append(f"{label} {at[edge]:.2f} um from the {edge} core edge")
        self.report(not wrong, name, f"{len(plan)} macros on their specified core edges" if not wrong
                    else "; ".join(wrong))

    def check_macro_pin_lines(self, name):
        plan, _ = self.macro_plan()
        wrong = []
        for label, inst, component, _, _, _ in plan:
            macro = self.design.library.macro(component["master"])
            box = component["box"]
            side = pin_side(self.design.library, component)
            axis = 0 if side in ("west", "east") else 1
            low, high = None, None
            for pin in macro["pins"].values():
                if pin["use"] in ("POWER", "GROUND"):
                    continue
                for rect in pin["rects"]:
                    for corner in ((rect[0], rect[1]), (rect[2], rect[3])):
                        point = transform((corner[0] + macro["origin"][0], corner[1] + macro["origin"][1]),
                                          macro["size"], component["orient"])
                        value = box[axis] + point[axis]
                        low = value if low is None else min(low, value)
                        high = value if high is None else max(high, value)
            centre = (low + high) / 2
            pitch = METAL2_TRACK_PITCH["x" if axis == 0 else "y"]
            offset = centre - round(centre / pitch) * pitch
            if abs(offset) > PIN_LINE_TOLERANCE + EPSILON / 10:
                wrong.append(f"{label} pin line at {centre:.3f} um, {offset:+.3f} um from a Metal2 track")
        self.report(not wrong, name, f"{len(plan)} macro pin lines on Metal2 tracks" if not wrong
                    else "; ".join(wrong))

    def check_macro_bounds(self, name):
        core = self.core()
        macros = self.components(macro_cell)
        outside = [inst for inst, c in macros if not inside(c["box"], core)]
        overlapping = [f"{a} and {b}" for i, (a, box_a) in enumerate(macros) for b, box_b in macros[i + 1:]
                       if overlaps(box_a["box"], box_b["box"])]
        self.report(not outside and not overlapping, name,
                    f"{len(outside)} macros outside the core, {len(overlapping)} overlapping pairs"
                    + (f"; {'; '.join((outside + overlapping)[:4])}" if outside or overlapping else ""))

    def check_macro_channels(self, name):
        macros = self.components(macro_cell)
        gaps = [(separation(a["box"], b["box"]), f"{x} and {y}") for i, (x, a) in enumerate(macros)
                for y, b in macros[i + 1:]]
        gaps += [(separation(a["box"], KEEPOUT), f"{x} and the keep-out") for x, a in macros]
        narrow = sorted(gap for gap in gaps if gap[0] < CHANNEL - EPSILON)
        least = min(gaps)
        self.report(not narrow, name, f"narrowest channel {least[0]:.2f} um ({least[1]}), "
                    f"{len(narrow)} under {CHANNEL:.0f} um"
                    + (f"; {narrow[0][1]} {narrow[0][0]:.2f} um" if narrow else ""))

    def scan_chains(self):
        if self.chains is None and self.chain_error is None:
            try:
                self.chains = trace_chains(self.netlist)
            except ParseError as error:
                self.chain_error = str(error)
        if self.chain_error is not None:
            raise ParseError(self.chain_error)
        return self.chains

    def check_scan_flops(self, name):
        masters = {inst: c["master"] for inst, c in self.design.components.items()}
        scan = [inst for inst, master in masters.items() if SCAN_FLOP.match(master)]
        plain = [inst for inst, master in masters.items() if PLAIN_FLOP.match(master)
                 and not any(fnmatch.fnmatchcase(inst, pattern) for pattern in NON_SCAN_EXCEPTIONS)]
        lockups = {inst for chain in self.scan_chains() for inst in chain["members"] if LATCH.match(masters[inst])}
        latches = [inst for inst, master in masters.items() if LATCH.match(master) and inst not in lockups]
        self.report(not plain and not latches, name,
                    f"{len(scan)} scan flops, {len(plain)} flops without scan, {len(latches)} latches off the "
                    f"chains, {len(lockups)} lockup latches" + (f"; first {(plain + latches)[0]}" if plain or latches
                                                                 else ""))

    def check_scan_enable(self, name):
        scan_enable = self.netlist.pad_of_port("scan_en")
        pins = [(inst, "SCE") for inst, c in self.design.components.items()
                if SCAN_FLOP.match(c["master"]) or c["master"] == CLOCK_GATE]
        gates_without_test = [inst for inst, c in self.design.components.items()
                              if GATE_WITHOUT_TEST.match(c["master"])]
        sources = {}
        wrong = []
        for inst, pin in pins:
            net = self.netlist.net(inst, pin)
            if net not in sources:
                sources[net] = self.netlist.source(net) if net is not None else (None, False)
            source, inverted = sources[net]
            if source != (scan_enable, "p2c") or inverted:
                wrong.append(inst)
        self.report(not wrong and not gates_without_test, name,
                    f"{len(pins) - len(wrong)} of {len(pins)} scan flop and clock gate test enables driven by the "
                    f"scan_en pad through buffers; {len(gates_without_test)} clock gates without test enable"
                    + (f"; first {(wrong + gates_without_test)[0]}" if wrong or gates_without_test else ""))

    # Each scan_out pad is driven, through buffers only, by the hold gate of its own chain, whose other input is the
    # test_mode pad through buffers only, so that the pad is held low while test_mode is low. The stitch places the
    # gates, so a placed design has none.
    def check_scan_output_holds(self, name):
        test_mode = self.netlist.pad_of_port("test_mode")
        holds = [inst for inst in self.design.components if HOLD_NAME.search(inst)]
        if not holds and self.args.stage == "placed":
            self.note(name, "no hold gates at this stage: the scan stitch places them")
            return
        wrong = []
        for index in range(CHAIN_COUNT):
            pad = self.netlist.pad_of_port(f"scan_out[{index}]")
            net = self.netlist.net(pad, "c2p")
            source, inverted = self.netlist.source(net) if net is not None else (None, False)
            if source is None or inverted or not HOLD_GATE.match(self.netlist.master(source[0])):
                wrong.append(f"scan_out[{index}] is driven by {source[0] if source else 'nothing'}, not a hold gate")
                continue
            gate = source[0]
            found = HOLD_NAME.search(gate)
            if found is None or int(found.group(1)) != index:
                wrong.append(f"scan_out[{index}] is driven by {gate}, not the hold gate of chain {index}")
                continue
            enable = self.netlist.net(gate, "B")
            enable_source = self.netlist.source(enable) if enable is not None else (None, False)
            if enable_source != ((test_mode, "p2c"), False):
                wrong.append(f"the hold gate of scan_out[{index}] is not enabled by the test_mode pad")
        self.report(not wrong, name, f"{CHAIN_COUNT - len(wrong)} of {CHAIN_COUNT} scan_out pads driven by their "
                    "chain's hold gate, enabled by the test_mode pad through buffers"
                    + (f"; {'; '.join(wrong[:2])}" if wrong else ""))

    def check_scan_chains(self, name):
        chains = self.scan_chains()
        design = self.design
        scan = [inst for inst, c in design.components.items() if SCAN_FLOP.match(c["master"])]
        stitched = any(chain["members"] for chain in chains)
        if not stitched:
            held = sum(1 for inst in scan if self.netlist.source(self.netlist.net(inst, "SCD"))[0] == (inst, "Q"))
            if design.scan_chains:
                lengths = [sum(1 for inst in members if inst in design.components
                               and SCAN_FLOP.match(design.components[inst]["master"]))
                           for members in design.scan_chains.values()]
                self.judge_chains(name, lengths, scan, sum(lengths), [], "from the DEF's SCANCHAINS section, "
                                  "not stitched in the netlist", require_netlist=True)
                return
            text = (f"not stitched at this stage: no scan_in pad reaches a scan input; {held} of {len(scan)} scan "
                    "flops take their own output")
            if self.args.stage == "placed":
                self.note(name, text)
            else:
                self.report(False, name, text)
            return
        problems = [f"chain {chain['index']} {chain['problem']} after {len(chain['members'])} cells"
                    for chain in chains if chain["problem"]]
        for chain in chains:
            if chain["members"] and SYNCHRONIZER_FIRST_STAGE.search(chain["members"][-1]):
                problems.append(f"chain {chain['index']} ends on a synchronizer's first stage, {chain['members'][-1]}")
        lengths = [sum(1 for inst in chain["members"] if SCAN_FLOP.match(design.components[inst]["master"]))
                   for chain in chains]
        self.judge_chains(name, lengths, scan, sum(lengths), problems, "traced in the netlist", require_netlist=False)

    def judge_chains(self, name, lengths, scan, on_chains, problems, origin, require_netlist):
        problems = list(problems)
        if require_netlist and self.args.stage == "routed":
            problems.append("a routed design must have its chains stitched in the netlist")
        if len(lengths) != CHAIN_COUNT:
            problems.append(f"{len(lengths)} chains, specified {CHAIN_COUNT}")
        if on_chains != len(scan):
            problems.append(f"{on_chains} of {len(scan)} scan flops on the chains")
        mean = sum(lengths) / max(len(lengths), 1)
        spread = max(lengths, default=0) - min(lengths, default=0)
        allowed = max(1, int(CHAIN_BALANCE * mean))
        if spread > allowed:
            problems.append(f"lengths differ by {spread} flops, at most {allowed} allowed")
        self.report(not problems, name, f"{len(lengths)} chains {origin}, lengths "
                    f"{' '.join(str(length) for length in lengths)} (spread {spread}, at most {allowed})"
                    + (f"; {'; '.join(problems)}" if problems else ""))

    # Layer settings of the flow's scripts: every layer range that they give the router must stay on the signal
    # layers, and the global and detailed routing stages must each set one.
    def check_routing_settings(self, name):
        order = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
        options = ("-signal", "-clock", "-bottom_routing_layer", "-top_routing_layer", "-min_routing_layer",
                   "-max_routing_layer")
        settings = {}
        wrong = []
        found = {"global_route.tcl": False, "detail_route.tcl": False}
        for script in sorted(Path(self.args.flow_dir).glob("*.tcl")):
            text = re.sub(r"\\\n", " ", script.read_text())
            for line in text.splitlines():
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                given = [(option, words[words.index(option) + 1]) for option in options if option in words]
                if words[0] == "set_routing_layers" and script.name == "global_route.tcl":
                    found[script.name] |= any(option == "-signal" for option, _ in given)
                if words[0] == "detailed_route" and script.name == "detail_route.tcl":
                    found[script.name] |= any(option == "-top_routing_layer" for option, _ in given)
                for option, value in given:
                    layers = value.split("-")
                    setting = f"{words[0]} {option} {value}"
                    settings[setting] = settings.get(setting, 0) + 1
                    if any(layer not in order for layer in layers):
                        wrong.append(f"{script.name}: {option} {value} names no layer of the kit")
                    elif not set(order[order.index(layers[0]):order.index(layers[-1]) + 1]) <= set(SIGNAL_LAYERS):
                        wrong.append(f"{script.name}: {option} {value}")
        missing = [script for script, present in found.items() if not present]
        summary = ", ".join(f"{setting} ({count})" for setting, count in sorted(settings.items()))
        self.report(not wrong and not missing, name, f"{sum(settings.values())} router layer settings in the flow "
                    f"scripts: {summary or 'none'}"
                    + (f"; outside {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[-1]}: {'; '.join(wrong)}" if wrong else "")
                    + (f"; no router layer setting in {', '.join(missing)}" if missing else ""))

    def check_signal_wires(self, name):
        design = self.design
        off = design.signal_off_layers
        used = ", ".join(f"{layer} {count}" for layer, count in sorted(design.signal_layers_used.items()))
        if design.routed_nets == 0:
            text = "no routed signal net in the DEF"
            if self.args.stage == "placed" and not off:
                self.note(name, text + " at this stage")
            else:
                self.report(False, name, text)
            return
        self.report(not off, name, f"{design.routed_nets} routed signal nets, shapes by layer: {used}; "
                    f"{len(off)} outside {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[-1]}"
                    + (f", first net {off[0][0]} on {off[0][1]}" if off else ""))


def main():
    parser = argparse.ArgumentParser(description="Holds a placed or routed DEF and the flow's settings to the "
                                     "floorplan and scan targets of the specification.")
    parser.add_argument("def_file", help="the DEF to check, as the flow wrote it")
    parser.add_argument("--stage", choices=("placed", "routed"), required=True,
                        help="placed: chains may be unstitched and nets unrouted; routed: both must be done")
    parser.add_argument("--flow-dir", default=str(FLOW_DIR), help="the flow scripts whose settings are checked")
    parser.add_argument("--lanes", type=int, default=int(os.environ.get("N_LANES", "1")),
                        help="lanes of the netlist, as the Makefile's N_LANES (default 1)")
    args = parser.parse_args()
    start = time.monotonic()
    checker = Checker(args)
    checker.run("read", checker.check_read, needs_design=False)
    checks = [
        ("placed", checker.check_placed),
        ("die and core", checker.check_outline),
        ("utilization", checker.check_utilization),
        ("keep-out cells", checker.check_keepout_cells),
        ("keep-out blockages", checker.check_keepout_blockages),
        ("keep-out rows", checker.check_keepout_rows),
        ("keep-out wires", checker.check_keepout_wires),
        ("macro halo", checker.check_macro_halo),
        ("row length", checker.check_row_length),
        ("pad count", checker.check_pad_count),
        ("pad sides", checker.check_pad_sides),
        ("supply pads", checker.check_supply_pads),
        ("pad order", checker.check_pad_order),
        ("macro set", checker.check_macro_set),
        ("macro orientation", checker.check_macro_orientation),
        ("macro edges", checker.check_macro_edges),
        ("macro pin lines", checker.check_macro_pin_lines),
        ("macro bounds", checker.check_macro_bounds),
        ("macro channels", checker.check_macro_channels),
        ("scan flops", checker.check_scan_flops),
        ("scan enable", checker.check_scan_enable),
        ("scan chains", checker.check_scan_chains),
        ("scan output holds", checker.check_scan_output_holds),
        ("signal wires", checker.check_signal_wires),
    ]
    for name, check in checks:
        checker.run(name, check)
    checker.run("routing layers", checker.check_routing_settings, needs_design=False)
    verdict = "FAIL" if checker.failed else "PASS"
    print(f"targets: {verdict} ({args.stage} stage, {time.monotonic() - start:.1f} s)")
    return 1 if checker.failed else 0


if __name__ == "__main__":
    sys.exit(main())
