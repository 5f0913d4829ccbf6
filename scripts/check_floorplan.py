#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : hold a scan, placed or routed DEF to the plan
# ============================================================================

import argparse
import re
import sys
import time

# ---------------------------------------------------------------- targets
ASPECT           = 1.6
ASPECT_TOL       = 0.01
UTIL_START       = 0.52
UTIL_TOL         = 0.01
SLVT_PERCENT     = 28
SLVT_SUFFIX      = "_ASAP7_75t_SL"
KEEPOUT_SIZE     = 18.0
KEEPOUT_TOL      = 0.5
KEEPOUT_LAYERS   = {"M1", "M2", "M3", "M4"}
TOP_LAYER        = 7
SUPPLY_PIN_LAYER = "M7"
MACRO_ORIENTS    = {"N", "FN"}
PIN_LAYERS       = {"N": {"M5"}, "S": {"M5"}, "E": {"M4", "M6"}}
MACROS           = {"fakeram_256x128": 12, "fakeram_256x64": 4,
                    "fakeram7_256x32": 3, "fakeregfile_64x64": 1}
SCAN_EXCLUDED    = (r"u_clock_reset.*sync", r"u_cold_sync", r"phase_count")
UNCOUNTED_CELLS  = ("TAPCELL", "FILLER", "DECAP")

ROW_HEIGHT       = 0.27

MAC_PORTS  = 8
MAC_FIELDS = {"valid": 1, "start": 1, "cont": 1, "end": 1, "final": 1, "express": 1,
              "data": 32, "frag": 2, "bytes": 2}

# Every other top-level port with its width and edge. The plan gives no
# edge for rst_core_n and the scan ports, so these follow the floorplan
# script (north and east).
PORTS = {
    "clk_core": (1, "N"), "rst_core_n": (1, "N"), "phase_sync": (1, "N"),
    "fwd_valid": (1, "N"), "fwd_ready": (1, "N"), "fwd_desc": (40, "N"),
    "fwd_reset": (1, "N"), "time_ns": (64, "N"),
    "clk_apb": (1, "E"), "rst_apb_n": (1, "E"), "clk_scan": (1, "E"),
    "apb_psel": (1, "E"), "apb_penable": (1, "E"), "apb_pwrite": (1, "E"),
    "apb_paddr": (16, "E"), "apb_pwdata": (32, "E"), "apb_pstrb": (4, "E"),
    "apb_prdata": (32, "E"), "apb_pready": (1, "E"), "apb_pslverr": (1, "E"),
    "apb_irq": (1, "E"),
    "scan_mode": (1, "E"), "scan_en": (1, "E"), "scan_in": (8, "E"), "scan_out": (8, "E"),
}

ORIENTS         = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
SPECIAL_OPTIONS = ("SHAPE", "MASK", "STYLE")
COMMENT         = re.compile(r"(^|\s)#.*")


class Failure(Exception):
    pass


def layer_level(name):
    if name.startswith("M") and name[1:].isdigit():
        return int(name[1:])
    if name.startswith("V") and name[1:].isdigit():
        return int(name[1:]) + 0.5
    if name == "Pad":
        return 10
    return None


def orient_rect(rect, orient):
    x1, y1, x2, y2 = rect
    if orient in ("N", None):
        return rect
    corners = [(x1, y1), (x2, y2)]
    moves = {"S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
             "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
             "FW": lambda x, y: (-y, -x), "FE": lambda x, y: (y, x)}
    if orient not in moves:
        raise Failure(f"orientation {orient} not known")
    return bounds([moves[orient](x, y) for x, y in corners])


def bounds(points):
    return (min(p[0] for p in points), min(p[1] for p in points),
            max(p[0] for p in points), max(p[1] for p in points))


# ---------------------------------------------------------------- LEF
class Library:
    def __init__(self):
        self.sizes = {}
        self.widths = {}
        self.routing = set()
        self.vias = {}


def read_lef(paths):
    library = Library()
    for path in paths:
        with open(path) as handle:
            read_lef_file(handle, library)
    if not library.sizes:
        raise Failure("no cell sizes read from the LEF files")
    if not library.routing or not library.vias:
        raise Failure("no routing layers or vias read from the LEF files, so the technology LEF is missing")
    return library


def read_lef_file(handle, library):
    block = None
    name = None
    in_string = False
    via_layer = None
    for line in handle:
        if line.count('"') % 2:
            in_string = not in_string
            continue
        if in_string:
            continue
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        key = words[0]
        if block is None:
            if key == "MACRO" and len(words) == 2:
                block, name = "macro", words[1]
            elif key == "LAYER" and len(words) == 2:
                block, name = "layer", words[1]
            elif key == "VIA" and len(words) >= 2 and words[-1] != ";":
                block, name, via_layer = "via", words[1], None
                library.vias[name] = {}
            elif key in ("VIARULE", "SITE", "PROPERTYDEFINITIONS", "UNITS", "NONDEFAULTRULE"):
                block, name = "skip", (words[1] if len(words) > 1 and key != "PROPERTYDEFINITIONS"
                                       and key != "UNITS" else key)
            continue
        if key == "END" and len(words) == 2 and words[1] == name:
            block = None
            continue
        if block == "macro" and key == "SIZE" and len(words) >= 4 and name not in library.sizes:
            library.sizes[name] = (float(words[1]), float(words[3]))
        elif block == "layer":
            if key == "TYPE" and words[1] == "ROUTING":
                library.routing.add(name)
            elif key == "WIDTH" and len(words) == 3 and name not in library.widths:
                library.widths[name] = float(words[1])
        elif block == "via":
            if key == "LAYER":
                via_layer = words[1]
            elif key == "RECT":
                values = [float(v) for v in words[1:] if v not in (";", "MASK")][-4:]
                library.vias[name].setdefault(via_layer, []).append(tuple(values))


# ---------------------------------------------------------------- DEF
class Design:
    def __init__(self):
        self.units = None
        self.die = None
        self.rows = []
        self.sections = {}
        self.components = []
        self.pins = []
        self.supply_pins = []
        self.unplaced_pins = []
        self.blockages = []
        self.nets = 0
        self.routed_nets = 0
        self.unrouted = []
        self.layers_used = set()
        self.high_shapes = [0, []]
        self.keepout_shapes = [0, []]


class Reader:
    """One streaming pass over a DEF, statement by statement."""

    def __init__(self, path, library):
        self.path = path
        self.library = library
        self.keepout = None
        self.design = Design()
        self.vias = {}
        self.rules = {}
        self.widths = {}
        self.kinds = {}
        self.placed_vias = set()
        self.width_cache = {}
        self.line = 0

    def fail(self, message):
        raise Failure(f"{self.path} line {self.line}: {message}")

    # ------------------------------------------------------------ tokens
    def statements(self, handle):
        tokens = []
        for self.line, text in enumerate(handle, 1):
            if "#" in text or '"' in text:
                text = COMMENT.sub("", re.sub(r'"[^"]*"', '"_"', text))
            words = text.split()
            if not words:
                continue
            if not tokens and words[0] == "END":
                yield words
                continue
            if ";" not in words:
                tokens.extend(words)
                continue
            if words[-1] == ";" and words.count(";") == 1:
                tokens.extend(words[:-1])
                yield tokens
                tokens = []
                continue
            for word in words:
                if word == ";":
                    yield tokens
                    tokens = []
                else:
                    tokens.append(word)
        if tokens:
            self.fail(f"statement not ended before the end of the file: {' '.join(tokens[:8])}")

    def read(self):
        handlers = {"VIAS": self.via, "NONDEFAULTRULES": self.rule, "COMPONENTS": self.component,
                    "PINS": self.pin, "BLOCKAGES": self.blockage, "SPECIALNETS": self.special_net,
                    "NETS": self.net, "FILLS": self.fill}
        skipped = {"PROPERTYDEFINITIONS", "REGIONS", "GROUPS", "SCANCHAINS", "PINPROPERTIES",
                   "SLOTS", "STYLES"}
        header = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "HISTORY",
                  "TRACKS", "GCELLGRID", "COMPONENTMASKSHIFT"}
        section = None
        count = 0
        ended = False
        with open(self.path) as handle:
            for tokens in self.statements(handle):
                key = tokens[0]
                if ended:
                    self.fail(f"text after END DESIGN: {key}")
                if section is not None:
                    if key == "END":
                        if tokens[1:] != [section]:
                            self.fail(f"END {' '.join(tokens[1:])} inside {section}")
                        if section in handlers and count != self.design.sections[section]:
                            self.fail(f"{section} announces {self.design.sections[section]} entries, "
                                      f"holds {count}")
                        section = None
                    elif section in skipped:
                        pass
                    elif key != "-":
                        self.fail(f"{section} entry does not start with '-': {' '.join(tokens[:6])}")
                    else:
                        count += 1
                        try:
                            handlers[section](tokens)
                        except (ValueError, IndexError):
                            self.fail(f"unreadable {section} entry: {' '.join(tokens[:8])}")
                    continue
                try:
                    if key in handlers or key in skipped:
                        if key in self.design.sections:
                            self.fail(f"second {key} section")
                        if key in handlers and len(tokens) != 2:
                            self.fail(f"unreadable {key} heading")
                        section = key
                        count = 0
                        self.design.sections[key] = int(tokens[1]) if key in handlers else None
                    elif key == "UNITS":
                        if tokens[1:3] != ["DISTANCE", "MICRONS"]:
                            self.fail("unreadable UNITS")
                        self.design.units = int(tokens[3])
                        self.prepare()
                    elif key == "DIEAREA":
                        points = self.points(tokens, 1)
                        self.design.die = bounds(points)
                        if self.design.units is None:
                            self.fail("DIEAREA before UNITS")
                        self.keepout = keepout_box(self.design.die, self.design.units)
                    elif key == "ROW":
                        self.row(tokens)
                    elif key == "END" and tokens[1:] == ["DESIGN"]:
                        ended = True
                    elif key not in header:
                        self.fail(f"statement not understood: {' '.join(tokens[:6])}")
                except (ValueError, IndexError):
                    self.fail(f"unreadable statement: {' '.join(tokens[:8])}")
        self.design.layers_used = set(self.kinds)
        if section is not None:
            self.fail(f"{section} section not ended")
        if not ended:
            self.fail("no END DESIGN")
        if self.design.units is None or self.design.die is None:
            self.fail("no UNITS or DIEAREA")
        return self.design

    def prepare(self):
        units = self.design.units
        for name, rects in self.library.vias.items():
            self.vias[name] = self.via_shapes(
                {layer: [tuple(round(v * units) for v in rect) for rect in shapes]
                 for layer, shapes in rects.items()})
        self.widths = {layer: round(width * units) for layer, width in self.library.widths.items()}

    def points(self, tokens, index):
        points = []
        while index < len(tokens) and tokens[index] == "(":
            if tokens[index + 3] != ")":
                self.fail(f"unreadable point in {' '.join(tokens[:6])}")
            points.append((int(tokens[index + 1]), int(tokens[index + 2])))
            index += 4
        if not points:
            self.fail(f"no point where one is due in {' '.join(tokens[:6])}")
        return points

    def row(self, tokens):
        x, y = int(tokens[3]), int(tokens[4])
        count_x, step_x = 1, 0
        if len(tokens) > 6 and tokens[6] == "DO":
            count_x = int(tokens[7])
            if len(tokens) > 10 and tokens[10] == "STEP":
                step_x = int(tokens[11])
        units = self.design.units
        self.design.rows.append((x / units, y / units, count_x * step_x / units))

    # ------------------------------------------------------------ vias and rules
    def via_shapes(self, layers):
        if any(layer_level(layer) is None for layer in layers):
            self.fail(f"via on a layer not known: {sorted(layers)}")
        metals = [layer for layer in layers if layer in self.library.routing]
        high = [(layer, rect) for layer, rects in layers.items() for rect in rects
                if layer_level(layer) > TOP_LAYER]
        guarded = [(layer, rect) for layer, rects in layers.items() for rect in rects
                   if layer in KEEPOUT_LAYERS]
        reach = None
        if guarded:
            reach = (min(r[0] for _, r in guarded), min(r[1] for _, r in guarded),
                     max(r[2] for _, r in guarded), max(r[3] for _, r in guarded))
        return {"shapes": layers, "metals": metals, "high": high, "guarded": guarded, "reach": reach}

    def via(self, tokens):
        name = tokens[1]
        options = {}
        rects = {}
        index = 2
        while index < len(tokens):
            if tokens[index] != "+":
                self.fail(f"via {name}: unreadable at {tokens[index]}")
            key = tokens[index + 1]
            index += 2
            if key in ("RECT", "POLYGON"):
                layer = tokens[index]
                index += 4 if tokens[index + 1] == "+" and tokens[index + 2] == "MASK" else 1
                points = self.points(tokens, index)
                if key == "RECT":
                    points = points[:2]
                index += 4 * len(points)
                rects.setdefault(layer, []).append(bounds(points))
            else:
                values = []
                while index < len(tokens) and tokens[index] != "+":
                    values.append(tokens[index])
                    index += 1
                options[key] = values
        if "VIARULE" in options:
            rects = self.generated_via(name, options)
        if not rects:
            self.fail(f"via {name} has no shapes")
        self.vias[name] = self.via_shapes(rects)

    def generated_via(self, name, options):
        try:
            cut_w, cut_h = (int(v) for v in options["CUTSIZE"])
            bottom, cut, top = options["LAYERS"]
            space_x, space_y = (int(v) for v in options["CUTSPACING"])
            enc = [int(v) for v in options["ENCLOSURE"]]
            rows, cols = (int(v) for v in options.get("ROWCOL", ["1", "1"]))
            origin = [int(v) for v in options.get("ORIGIN", ["0", "0"])]
            offset = [int(v) for v in options.get("OFFSET", ["0", "0", "0", "0"])]
        except (KeyError, ValueError):
            self.fail(f"via {name}: unreadable via rule parameters")
        half_w = (cols * cut_w + (cols - 1) * space_x) / 2
        half_h = (rows * cut_h + (rows - 1) * space_y) / 2
        ox, oy = origin

        def box(dx, dy, ex, ey):
            return (ox + dx - half_w - ex, oy + dy - half_h - ey, ox + dx + half_w + ex, oy + dy + half_h + ey)
        return {bottom: [box(offset[0], offset[1], enc[0], enc[1])],
                cut: [box(0, 0, 0, 0)],
                top: [box(offset[2], offset[3], enc[2], enc[3])]}

    def rule(self, tokens):
        name = tokens[1]
        widths = {}
        index = 2
        while index < len(tokens):
            if tokens[index] == "+" and tokens[index + 1] == "LAYER":
                layer = tokens[index + 2]
                widths[layer] = [int(tokens[index + 4]), None]
                index += 5
                while index < len(tokens) and tokens[index] != "+":
                    if tokens[index] == "WIREEXT":
                        widths[layer][1] = int(tokens[index + 1])
                    index += 1
            else:
                index += 1
        self.rules[name] = widths

    # ------------------------------------------------------------ instances and pins
    def component(self, tokens):
        name, master = tokens[1].replace("\\", ""), tokens[2]
        index = 3
        placed = None
        while index < len(tokens):
            if tokens[index] != "+":
                self.fail(f"component {name}: unreadable at {tokens[index]}")
            key = tokens[index + 1]
            if key in ("PLACED", "FIXED", "COVER", "FIRM"):
                (x, y), = self.points(tokens, index + 2)[:1]
                placed = (x, y, tokens[index + 6])
                index += 7
            elif key == "UNPLACED":
                index += 2
            elif key in ("SOURCE", "WEIGHT", "REGION", "EEQMASTER", "MASKSHIFT"):
                index += 3
            elif key == "PROPERTY":
                index += 4
            elif key == "HALO":
                index += 7 if tokens[index + 2] == "SOFT" else 6
            elif key == "ROUTEHALO":
                index += 5
            else:
                self.fail(f"component {name}: '+ {key}' not read")
        self.design.components.append((name, master, placed))

    def pin(self, tokens):
        name = tokens[1].replace("\\", "")
        index = 2
        supply = False
        ports = []
        shapes = []
        while index < len(tokens):
            if tokens[index] != "+":
                self.fail(f"pin {name}: unreadable at {tokens[index]}")
            key = tokens[index + 1]
            index += 2
            if key == "USE":
                supply = tokens[index] in ("POWER", "GROUND")
                index += 1
            elif key in ("NET", "DIRECTION", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "NETEXPR"):
                index += 1
            elif key == "SPECIAL":
                pass
            elif key == "PORT":
                if shapes:
                    ports.append((shapes, None))
                shapes = []
            elif key.startswith("ANTENNA"):
                index += 1 if key == "ANTENNAMODEL" else 2
                if index < len(tokens) and tokens[index] == "LAYER":
                    index += 2
            elif key in ("LAYER", "POLYGON"):
                layer = tokens[index]
                index += 1
                while tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    index += 2
                points = self.points(tokens, index)
                if key == "LAYER":
                    points = points[:2]
                index += 4 * len(points)
                shapes.append((layer, bounds(points)))
            elif key == "VIA":
                via = tokens[index]
                index += 1
                if tokens[index] == "MASK":
                    index += 2
                (x, y), = self.points(tokens, index)[:1]
                index += 4
                for layer, rects in self.known_via(via)["shapes"].items():
                    shapes.extend((layer, (r[0] + x, r[1] + y, r[2] + x, r[3] + y)) for r in rects)
            elif key in ("PLACED", "FIXED", "COVER"):
                (x, y), = self.points(tokens, index)[:1]
                ports.append((shapes, (x, y, tokens[index + 4])))
                shapes = []
                index += 5
            else:
                self.fail(f"pin {name}: '+ {key}' not read")
        if shapes:
            ports.append((shapes, None))
        placed = [(layer, self.place_rect(rect, where))
                  for shapes, where in ports if where for layer, rect in shapes]
        for layer, rect in placed:
            self.shape(layer, rect, f"pin {name}")
        if supply:
            layers = [layer for layer, _ in placed]
            self.design.supply_pins.append((name, layers))
        elif not placed or any(where is None for _, where in ports):
            self.design.unplaced_pins.append(name)
        else:
            self.design.pins.append((name, placed))

    @staticmethod
    def place_rect(rect, where):
        x, y, orient = where
        x1, y1, x2, y2 = orient_rect(rect, orient)
        return (x1 + x, y1 + y, x2 + x, y2 + y)

    def blockage(self, tokens):
        kind = "PLACEMENT" if tokens[1] == "PLACEMENT" else tokens[2] if tokens[1] == "LAYER" else None
        if kind is None:
            self.fail(f"unreadable blockage {' '.join(tokens[:4])}")
        units = self.design.units
        for index, word in enumerate(tokens):
            if word == "RECT":
                (x1, y1), (x2, y2) = self.points(tokens, index + 1)[:2]
                self.design.blockages.append((kind, (x1 / units, y1 / units, x2 / units, y2 / units)))

    def fill(self, tokens):
        if tokens[1] == "LAYER":
            layer = tokens[2]
            for index, word in enumerate(tokens):
                if word in ("RECT", "POLYGON"):
                    points = self.points(tokens, index + 1)
                    self.shape(layer, bounds(points), "fill")
        elif tokens[1] == "VIA":
            index = tokens.index("(")
            for x, y in self.points(tokens, index):
                self.place_via(tokens[2], x, y, None, "fill")
        else:
            self.fail(f"unreadable fill {' '.join(tokens[:4])}")

    # ------------------------------------------------------------ shapes
    def known_via(self, name):
        via = self.vias.get(name)
        if via is None:
            self.fail(f"via {name} is defined in neither the DEF nor the LEF files")
        return via

    def kind(self, layer, owner):
        kind = self.kinds.get(layer)
        if kind is None:
            level = layer_level(layer)
            if level is None:
                self.fail(f"{owner}: layer {layer} not known")
            kind = self.kinds[layer] = (level > TOP_LAYER, layer in KEEPOUT_LAYERS)
        return kind

    def shape(self, layer, rect, owner, via=None):
        high, guarded = self.kinds.get(layer) or self.kind(layer, owner)
        if high:
            self.note(self.design.high_shapes, owner, via, layer, rect)
        if guarded:
            x1, y1, x2, y2 = self.keepout
            if rect[0] < x2 and rect[2] > x1 and rect[1] < y2 and rect[3] > y1:
                self.note(self.design.keepout_shapes, owner, via, layer, rect)

    @staticmethod
    def note(found, owner, via, layer, rect):
        found[0] += 1
        if len(found[1]) < 3:
            found[1].append((owner if via is None else f"{owner} via {via}", layer, rect))

    def place_via(self, name, x, y, orient, owner, array=None):
        via = self.vias.get(name) or self.known_via(name)
        if name not in self.placed_vias:
            self.placed_vias.add(name)
            for layer in via["shapes"]:
                self.kind(layer, owner)
        if orient is None and array is None:
            if via["high"]:
                for layer, rect in via["high"]:
                    self.shape(layer, (rect[0] + x, rect[1] + y, rect[2] + x, rect[3] + y), owner, name)
            reach = via["reach"]
            if reach is not None:
                x1, y1, x2, y2 = self.keepout
                if x + reach[0] < x2 and x + reach[2] > x1 and y + reach[1] < y2 and y + reach[3] > y1:
                    for layer, rect in via["guarded"]:
                        self.shape(layer, (rect[0] + x, rect[1] + y, rect[2] + x, rect[3] + y), owner, name)
            return via
        for layer, rects in via["shapes"].items():
            for rect in rects:
                x1, y1, x2, y2 = orient_rect(rect, orient)
                if array:
                    columns, rows, step_x, step_y = array
                    x2 += (columns - 1) * step_x
                    y2 += (rows - 1) * step_y
                self.shape(layer, (x1 + x, y1 + y, x2 + x, y2 + y), owner, name)
        return via

    def segment(self, layer, start, end, half, owner):
        x1, y1, e1 = start
        x2, y2, e2 = end
        if y1 == y2 and x1 != x2:
            if x1 > x2:
                x1, x2, e1, e2 = x2, x1, e2, e1
            rect = (x1 - e1, y1 - half, x2 + e2, y1 + half)
        elif x1 == x2 and y1 != y2:
            if y1 > y2:
                y1, y2, e1, e2 = y2, y1, e2, e1
            rect = (x1 - half, y1 - e1, x1 + half, y2 + e2)
        else:
            reach = max(half, e1, e2)
            rect = (min(x1, x2) - reach, min(y1, y2) - reach, max(x1, x2) + reach, max(y1, y2) + reach)
        self.shape(layer, rect, owner)

    def setup(self, layer, rule, owner):
        """Width, default end extension, half width and whether shapes matter, for a layer."""
        key = (layer, id(rule))
        known = self.width_cache.get(key)
        if known:
            return known
        if rule and layer in rule:
            width, ext = rule[layer]
        else:
            width, ext = self.widths.get(layer), None
        if width is None:
            self.fail(f"{owner}: no width known for {layer}")
        track = any(self.kinds.get(layer) or self.kind(layer, owner))
        known = self.width_cache[key] = (width, width // 2 if ext is None else ext, width / 2, track)
        return known

    def wiring(self, tokens, index, owner, special, rule):
        """Read wiring from its first layer name to the next '+' or the end."""
        length = len(tokens)
        while True:
            layer = tokens[index]
            index += 1
            if special:
                width = int(tokens[index])
                index += 1
                while index + 1 < length and tokens[index] == "+" and tokens[index + 1] in SPECIAL_OPTIONS:
                    if tokens[index + 1] == "STYLE":
                        self.fail(f"{owner}: wire styles are not read")
                    index += 3
                default_ext = 0
                half = width / 2
                track = any(self.kinds.get(layer) or self.kind(layer, owner))
            else:
                taper = tokens[index] if index < length else None
                active = rule
                if taper == "TAPER":
                    active = None
                    index += 1
                elif taper == "TAPERRULE":
                    active = self.rules.get(tokens[index + 1])
                    if active is None:
                        self.fail(f"{owner}: rule {tokens[index + 1]} not defined")
                    index += 2
                width, default_ext, half, track = (self.width_cache.get((layer, id(active)))
                                                   or self.setup(layer, active, owner))
                if index < length and tokens[index] == "STYLE":
                    self.fail(f"{owner}: wire styles are not read")
            point = None
            while index < length:
                word = tokens[index]
                if word == "(":
                    if index + 3 < length and tokens[index + 3] == ")":
                        x, y, ext, step = tokens[index + 1], tokens[index + 2], default_ext, 4
                    elif index + 4 < length and tokens[index + 4] == ")":
                        x, y, ext, step = tokens[index + 1], tokens[index + 2], int(tokens[index + 3]), 5
                    else:
                        self.fail(f"{owner}: unreadable point {' '.join(tokens[index:index + 5])}")
                    if layer is None:
                        self.fail(f"{owner}: wiring goes on from a via that has no layer to go on")
                    if point is None and "*" in (x, y):
                        self.fail(f"{owner}: first point has '*'")
                    x = point[0] if x == "*" else int(x)
                    y = point[1] if y == "*" else int(y)
                    if track and point is not None:
                        self.segment(layer, point, (x, y, ext), half, owner)
                    point = (x, y, ext)
                    index += step
                elif word == "MASK":
                    index += 2
                elif word == "NEW" or word == "+":
                    break
                elif point is None:
                    self.fail(f"{owner}: {word} before the first point")
                elif word == "RECT":
                    if tokens[index + 1] != "(" or tokens[index + 6] != ")":
                        self.fail(f"{owner}: unreadable RECT")
                    dx1, dy1, dx2, dy2 = (int(v) for v in tokens[index + 2:index + 6])
                    if track:
                        self.shape(layer, (point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2),
                                   owner)
                    index += 7
                else:
                    index += 1
                    orient = None
                    if index < length and tokens[index] in ORIENTS:
                        orient = tokens[index]
                        index += 1
                    array = None
                    if special and index < length and tokens[index] == "DO":
                        if tokens[index + 2] != "BY" or tokens[index + 4] != "STEP":
                            self.fail(f"{owner}: unreadable via array")
                        array = (int(tokens[index + 1]), int(tokens[index + 3]),
                                 int(tokens[index + 5]), int(tokens[index + 6]))
                        index += 7
                    via = self.place_via(word, point[0], point[1], orient, owner, array)

                    # Wiring after a via goes on in the via's other metal.
                    others = [metal for metal in via["metals"] if metal != layer]
                    layer = others[0] if len(others) == 1 and len(via["metals"]) == 2 else None
                    if layer is not None:
                        if special:
                            track = any(self.kinds.get(layer) or self.kind(layer, owner))
                        else:
                            width, default_ext, half, track = self.setup(layer, active, owner)
                    point = (point[0], point[1], default_ext)
            if point is None:
                self.fail(f"{owner}: wiring without points")
            if index < length and tokens[index] == "NEW":
                index += 1
                continue
            return index

    # ------------------------------------------------------------ nets
    def special_net(self, tokens):
        name = tokens[1]
        owner = f"supply net {name}"
        index = 2
        length = len(tokens)
        while index < length and tokens[index] == "(":
            index = tokens.index(")", index) + 1
        while index < length:
            if tokens[index] != "+":
                self.fail(f"{owner}: unreadable at {tokens[index]}")
            key = tokens[index + 1]
            index += 2
            if key in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                if key == "SHIELD":
                    index += 1
                index = self.wiring(tokens, index, owner, True, None)
            elif key in ("RECT", "POLYGON"):
                layer = tokens[index]
                index += 1
                while tokens[index] == "+":
                    index += 3
                points = self.points(tokens, index)
                if key == "RECT":
                    points = points[:2]
                index += 4 * len(points)
                self.shape(layer, bounds(points), owner)
            elif key == "VIA":
                via = tokens[index]
                index += 1
                orient = None
                if tokens[index] in ORIENTS:
                    orient = tokens[index]
                    index += 1
                points = self.points(tokens, index)
                index += 4 * len(points)
                for x, y in points:
                    self.place_via(via, x, y, orient, owner)
            elif key in ("USE", "SOURCE", "VOLTAGE", "ORIGINAL", "PATTERN", "ESTCAP", "WEIGHT"):
                index += 1
            elif key == "FIXEDBUMP":
                pass
            elif key == "PROPERTY":
                index += 2
            else:
                self.fail(f"{owner}: '+ {key}' not read")

    def net(self, tokens):
        name = tokens[1]
        owner = f"net {name}"
        index = 2
        length = len(tokens)
        terminals = 0
        routed = False
        supply = False
        rule = None
        while index < length and tokens[index] == "(":
            index = tokens.index(")", index) + 1
            terminals += 1
        while index < length:
            if tokens[index] != "+":
                self.fail(f"{owner}: unreadable at {tokens[index]}")
            key = tokens[index + 1]
            index += 2
            if key in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                index = self.wiring(tokens, index, owner, False, rule)
                routed = True
            elif key == "NONDEFAULTRULE":
                rule = self.rules.get(tokens[index])
                if rule is None:
                    self.fail(f"{owner}: rule {tokens[index]} not defined")
                if routed:
                    self.fail(f"{owner}: rule given after the wiring")
                index += 1
            elif key == "USE":
                supply = tokens[index] in ("POWER", "GROUND")
                index += 1
            elif key in ("SOURCE", "SHIELDNET", "XTALK", "FREQUENCY", "ORIGINAL", "PATTERN",
                         "ESTCAP", "WEIGHT"):
                index += 1
            elif key == "FIXEDBUMP":
                pass
            elif key == "PROPERTY":
                index += 2
            else:
                self.fail(f"{owner}: '+ {key}' not read")
        design = self.design
        design.nets += 1
        if routed:
            design.routed_nets += 1
        elif terminals >= 2 and not supply:
            design.unrouted.append(name)


# ---------------------------------------------------------------- checks
def keepout_centre(die):
    x0, y0, x1, y1 = die
    return (x0 + (x1 - x0) / 3.0, y0 + (y1 - y0) / 2.0)


def keepout_box(die, units):
    cx, cy = keepout_centre(die)
    half = KEEPOUT_SIZE * units / 2
    return (cx - half, cy - half, cx + half, cy + half)


def expected_pins():
    ports = dict(PORTS)
    for side, extra in (("rx", "error"), ("tx", "ready")):
        for field, width in dict(MAC_FIELDS, **{extra: 1}).items():
            ports[f"mac_{side}_{field}"] = (MAC_PORTS * width, "S")
    names = {}
    for port, (width, side) in ports.items():
        if width == 1:
            names[port] = side
        else:
            for bit in range(width):
                names[f"{port}[{bit}]"] = side
    return names


def mac_port(name):
    match = re.match(r"mac_(?:rx|tx)_(\w+?)\[(\d+)\]$", name)
    if not match:
        return None
    field, bit = match.group(1), int(match.group(2))
    return bit // MAC_FIELDS.get(field, 1)


def describe(found, units):
    return "; ".join(f"{owner} {layer} ({rect[0] / units:.3f}, {rect[1] / units:.3f}) to "
                     f"({rect[2] / units:.3f}, {rect[3] / units:.3f})" for owner, layer, rect in found[1])


def check(design, library, mode, problems, report):
    units = design.units
    x0, y0, x1, y1 = (v / units for v in design.die)
    width, height = x1 - x0, y1 - y0
    sizes = library.sizes

    for section in ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS"):
        if section not in design.sections:
            raise Failure(f"no {section} section")

    aspect = width / height
    if abs(aspect - ASPECT) > ASPECT_TOL * ASPECT:
        problems.append(f"outline aspect {aspect:.3f}, target {ASPECT}")

    # keep-out blockages
    centre = keepout_centre((x0, y0, x1, y1))
    wanted = (centre[0] - KEEPOUT_SIZE / 2, centre[1] - KEEPOUT_SIZE / 2,
              centre[0] + KEEPOUT_SIZE / 2, centre[1] + KEEPOUT_SIZE / 2)
    found = {layer for layer, rect in design.blockages
             if all(abs(a - b) <= KEEPOUT_TOL for a, b in zip(rect, wanted))}
    for layer in sorted(KEEPOUT_LAYERS | {"PLACEMENT"}):
        if layer not in found:
            problems.append(f"keep-out blockage on {layer} missing at "
                            f"({wanted[0]:.1f}, {wanted[1]:.1f}) to ({wanted[2]:.1f}, {wanted[3]:.1f})")

    # cells, macros and utilization
    keepout = keepout_box(design.die, units)
    macro_count = {}
    cell_area = 0.0
    macro_area = 0.0
    flops = 0
    slvt = 0
    plain_flops = []
    unplaced = []
    for name, master, placed in design.components:
        if master.endswith(SLVT_SUFFIX):
            slvt += 1
        if master not in sizes:
            problems.append(f"component {name}: master {master} not in the LEF files")
            continue
        w, h = sizes[master]
        if placed is None:
            if mode != "floorplan":
                unplaced.append(name)
            elif master in MACROS:
                problems.append(f"macro {name} is not placed")
        else:
            x, y, orient = placed
            span_x, span_y = (h, w) if orient in ("E", "W", "FE", "FW") else (w, h)
            if (x < keepout[2] and x + round(span_x * units) > keepout[0]
                    and y < keepout[3] and y + round(span_y * units) > keepout[1]):
                problems.append(f"{name} ({master}) overlaps the keep-out")
        if master.startswith(UNCOUNTED_CELLS):
            continue
        if master in MACROS:
            macro_count[master] = macro_count.get(master, 0) + 1
            macro_area += w * h
            if placed is not None and placed[2] not in MACRO_ORIENTS:
                problems.append(f"macro {name} has orientation {placed[2]}")
        else:
            cell_area += w * h
        if re.match(r"(DFF|SDF)", master):
            flops += 1
            if master.startswith("DFF") and not master.startswith("DFFASR"):
                if not any(re.search(pattern, name) for pattern in SCAN_EXCLUDED):
                    plain_flops.append(name)
    if unplaced:
        problems.append(f"{len(unplaced)} instances not placed, first {unplaced[:3]}")
    for master, count in MACROS.items():
        if macro_count.get(master, 0) != count:
            problems.append(f"{macro_count.get(master, 0)} instances of {master}, plan has {count}")
    if flops == 0:
        problems.append("no flops found")
    if plain_flops:
        problems.append(f"{len(plain_flops)} flops without scan, first {plain_flops[:3]}")

    total = len(design.components)
    if total == 0:
        problems.append("no instances")
    else:
        logic = sum(1 for _, master, _ in design.components
                    if not master.startswith(UNCOUNTED_CELLS) and master not in MACROS)
        report.append(f"SLVT share {100.0 * slvt / total:.1f}% ({slvt} of {total} instances, "
                      f"macros, taps, fillers and decaps included; "
                      f"{100.0 * slvt / max(logic, 1):.1f}% of the {logic} other cells)")
        if slvt * 100 > SLVT_PERCENT * total:
            problems.append(f"SLVT share {100.0 * slvt / total:.1f}% of {total} instances, "
                            f"plan allows {SLVT_PERCENT}%")

    rows = design.rows
    if not rows:
        problems.append("no rows")
    else:
        core_width = max(x + length for x, _, length in rows) - min(x for x, _, _ in rows)
        core_height = max(y for _, y, _ in rows) + ROW_HEIGHT - min(y for _, y, _ in rows)
        util = (cell_area + macro_area) / (core_width * core_height)
        label = "starting utilization" if mode == "floorplan" else "utilization"
        report.append(f"{label} {100 * util:.1f}% (cells and macros over the core rows, "
                      f"taps, fillers and decaps left out)")
        if mode == "floorplan" and abs(util - UTIL_START) > UTIL_TOL:
            problems.append(f"starting utilization {util:.3f}, target {UTIL_START}")
            design.utilization_miss = problems[-1]

    # pins
    wanted_pins = expected_pins()
    seen = set()
    mac_spans = {}
    for name, shapes in design.pins:
        seen.add(name)
        side = wanted_pins.get(name)
        if side is None:
            problems.append(f"pin {name} is not a port of the plan")
            continue
        cx = sum((r[0] + r[2]) / 2 for _, r in shapes) / len(shapes) / units
        cy = sum((r[1] + r[3]) / 2 for _, r in shapes) / len(shapes) / units
        gaps = {"S": cy - y0, "N": y1 - cy, "W": cx - x0, "E": x1 - cx}
        actual = min(gaps, key=gaps.get)
        if actual != side:
            problems.append(f"pin {name} on edge {actual}, plan has {side}")
        for layer in sorted({layer for layer, _ in shapes} - PIN_LAYERS[side]):
            problems.append(f"pin {name} on {layer}, plan has {sorted(PIN_LAYERS[side])}")
        port = mac_port(name)
        if port is not None:
            low, high = mac_spans.get(port, (cx, cx))
            mac_spans[port] = (min(low, cx), max(high, cx))
    for name in design.unplaced_pins:
        seen.add(name)
        problems.append(f"pin {name} is not placed")
    missing = sorted(set(wanted_pins) - seen)
    if missing:
        problems.append(f"{len(missing)} ports have no pin, first {missing[:3]}")
    for port in range(MAC_PORTS - 1):
        if port in mac_spans and port + 1 in mac_spans:
            if mac_spans[port][1] >= mac_spans[port + 1][0]:
                problems.append(f"MAC port {port} pins reach east of port {port + 1}")
    if len(mac_spans) != MAC_PORTS:
        problems.append(f"MAC pins of {len(mac_spans)} ports found, plan has {MAC_PORTS}")

    # supply pins
    if not design.supply_pins:
        problems.append("no supply pins")
    for name, layers in design.supply_pins:
        if not layers:
            problems.append(f"supply pin {name} is not placed")
        for layer in sorted(set(layers) - {SUPPLY_PIN_LAYER}):
            problems.append(f"supply pin {name} on {layer}, plan has {SUPPLY_PIN_LAYER}")

    # shapes
    if design.keepout_shapes[0]:
        problems.append(f"{design.keepout_shapes[0]} shapes on M1 to M4 inside the keep-out, first "
                        + describe(design.keepout_shapes, units))
    if design.high_shapes[0]:
        problems.append(f"{design.high_shapes[0]} shapes above M{TOP_LAYER}, first "
                        + describe(design.high_shapes, units))
    layers = sorted(design.layers_used, key=layer_level)
    report.append(f"nets {design.nets}, {design.routed_nets} with wiring; shapes on "
                  f"{' '.join(layers) if layers else 'no layer'}; "
                  f"{design.keepout_shapes[0]} on M1 to M4 in the keep-out, "
                  f"{design.high_shapes[0]} above M{TOP_LAYER}")
    if mode == "routed":
        if design.routed_nets == 0:
            problems.append("no net has wiring")
        if design.unrouted:
            problems.append(f"{len(design.unrouted)} nets of two or more pins without wiring, "
                            f"first {design.unrouted[:3]}")


def check_settings(path, problems):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^set signal_layers\s+M(\d+)-M(\d+)", text, re.M)
    if not match:
        problems.append(f"{path}: no signal_layers setting")
    elif int(match.group(2)) != TOP_LAYER:
        problems.append(f"{path}: signal layers end at M{match.group(2)}, plan has M{TOP_LAYER}")


# ---------------------------------------------------------------- open items
def pending_entry(path, key):
    """The reason given for key in a pending list, or None."""
    with open(path) as handle:
        for line in handle:
            words = line.split(None, 1)
            if words and words[0] == key:
                return words[1].strip() if len(words) > 1 else ""
    return None


# ---------------------------------------------------------------- main
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--settings", required=True)
    stage = parser.add_mutually_exclusive_group()
    stage.add_argument("--floorplan", action="store_true",
                       help="the DEF is the floorplan's, so starting utilization is judged")
    stage.add_argument("--routed", action="store_true",
                       help="the DEF is routed, so every net of two or more pins needs wiring")
    parser.add_argument("--pending",
                        help="list of open items: a starting utilization miss listed there under "
                             "starting_utilization, with its figure, is reported and not failed")
    args = parser.parse_args()
    mode = "floorplan" if args.floorplan else "routed" if args.routed else "placed"
    problems = []
    report = []
    start = time.time()
    try:
        library = read_lef(args.lef)
        design = Reader(args.def_file, library).read()
        design.utilization_miss = None
        check(design, library, mode, problems, report)
        check_settings(args.settings, problems)
        if args.pending and design.utilization_miss:
            listed = pending_entry(args.pending, "starting_utilization")
            figure = design.utilization_miss.split()[2].rstrip(",")
            if listed is not None and figure in listed:
                problems.remove(design.utilization_miss)
                report.append(f"PENDING: {design.utilization_miss}, listed in {args.pending}: {listed}")
    except (Failure, OSError) as error:
        print(f"LAYOUT CHECK ERROR ({mode}): {error}")
        return 2
    except Exception as error:
        # A crash must not exit 1, which stands for a layout that fails.
        print(f"LAYOUT CHECK ERROR ({mode}): the check stopped on {type(error).__name__}: {error}")
        return 2
    for problem in problems:
        print(f"FAIL: {problem}")
    for line in report:
        print(line)
    print(f"read and checked in {time.time() - start:.0f} s")
    if problems:
        print(f"LAYOUT CHECK FAIL ({mode}): {len(problems)} problems in {args.def_file}")
        return 1
    print(f"LAYOUT CHECK PASS ({mode}): {args.def_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
