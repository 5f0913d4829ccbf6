#!/usr/bin/env python3
# ============================================================================
# unit_picture.py : placement picture coloured by unit
# ============================================================================

import argparse
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import unit_cells  # noqa: E402

# ---------------------------------------------------------------- units
UNITS = [("staging",             "#1f77b4", ("u_staging",)),
         ("queue manager",       "#ff7f0e", ("u_queue_manager",)),
         ("gate engines",        "#2ca02c", ("u_gate",)),
         ("write crossbar",      "#d62728", ("u_write_xbar",)),
         ("ingress",             "#9467bd", ("u_ingress",)),
         ("egress merge",        "#8c564b", ("u_merge",)),
         ("cell buffer",         "#e377c2", ("u_cell_buffer",)),
         ("APB",                 "#17becf", ("u_apb_regs",)),
         ("forwarding and time", "#bcbd22", ("u_fwd_input", "u_time_input")),
         ("clock and reset",     "#000000", ("u_clock_reset", "u_cold_sync"))]
OTHER = ("repair, clock tree, other", "#b4b4b4")

# Pin groups by port name, in legend order
INTERFACES = [("MAC ports",         "#d62728", r"mac_"),
              ("forwarding engine", "#2ca02c", r"fwd_"),
              ("time and phase",    "#bcbd22", r"time_ns|phase_sync"),
              ("APB",               "#17becf", r"apb_|rst_apb_n"),
              ("clocks and reset",  "#000000", r"clk_|rst_core_n"),
              ("scan",              "#9467bd", r"scan_")]

UNDRAWN = ("TAPCELL", "FILLER", "DECAP")
MARKER  = 1.2

KNOWN_SECTIONS = {"VIAS", "NONDEFAULTRULES", "PROPERTYDEFINITIONS", "REGIONS", "GROUPS",
                  "SCANCHAINS", "SPECIALNETS", "FILLS", "PINPROPERTIES", "SLOTS", "STYLES",
                  "COMPONENTS", "PINS", "BLOCKAGES", "NETS"}
HEADER = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "HISTORY",
          "TRACKS", "GCELLGRID", "ROW", "COMPONENTMASKSHIFT"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class Failure(Exception):
    pass


# ---------------------------------------------------------------- LEF
class Master:
    def __init__(self, name):
        self.name = name
        self.size = None
        self.block = False
        self.pin_points = []

    def pin_edge(self):
        if not self.pin_points:
            return None
        x = sum(p[0] for p in self.pin_points) / len(self.pin_points)
        y = sum(p[1] for p in self.pin_points) / len(self.pin_points)
        width, height = self.size
        gaps = {"W": x, "E": width - x, "S": y, "N": height - y}
        return min(gaps, key=gaps.get)


def read_library(paths):
    masters = {}
    for path in paths:
        try:
            handle = open(path)
        except OSError as error:
            raise Failure(f"cannot read {path}: {error.strerror}")
        with handle:
            master = None
            pin = None
            port_layer = None
            for number, line in enumerate(handle, 1):
                words = line.split("#", 1)[0].split()
                if not words:
                    continue
                key = words[0]
                if master is None:
                    if key == "MACRO" and len(words) == 2:
                        master = masters.setdefault(words[1], Master(words[1]))
                    continue
                if key == "END" and words[1:] == [master.name]:
                    if master.size is None:
                        raise Failure(f"{path} line {number}: macro {master.name} has no SIZE")
                    master = None
                elif key == "SIZE":
                    try:
                        master.size = (float(words[1]), float(words[3]))
                    except (IndexError, ValueError):
                        raise Failure(f"{path} line {number}: unreadable SIZE")
                elif key == "CLASS":
                    master.block = words[1] == "BLOCK"
                elif key == "PIN":
                    pin = words[1]
                    port_layer = None
                elif key == "USE" and pin is not None and words[1] in ("POWER", "GROUND"):
                    pin = None
                elif key == "LAYER" and pin is not None:
                    port_layer = words[1]
                elif key == "RECT" and pin is not None and port_layer is not None and master.block:
                    values = [float(v) for v in words[1:] if v not in (";", "MASK")][-4:]
                    master.pin_points.append(((values[0] + values[2]) / 2, (values[1] + values[3]) / 2))
                elif key == "END" and pin is not None and words[1:] == [pin]:
                    pin = None
            if master is not None:
                raise Failure(f"{path}: macro {master.name} not ended")
    if not masters:
        raise Failure("no macros read from the LEF files")
    return masters


# ---------------------------------------------------------------- DEF
class Design:
    def __init__(self):
        self.units = None
        self.die = None
        self.components = {}
        self.pins = []
        self.blockages = []
        self.nets = {}


def statements(handle, path, want_nets):
    """Yield (section, tokens) for every statement, routing of nets left out."""
    section = None
    tokens = []
    routing = False
    for number, line in enumerate(handle, 1):
        if routing:
            if ";" in line:
                routing = False
                yield number, section, tokens
                tokens = []
            continue
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if section is not None and not tokens and words[0] == "END":
            if words[1:] != [section]:
                raise Failure(f"{path} line {number}: END {' '.join(words[1:])} inside {section}")
            yield number, section, ["END"]
            section = None
            continue
        if section is None and not tokens and words[:2] == ["END", "DESIGN"]:
            yield number, None, words
            continue
        if section is None and not tokens and words[0] in KNOWN_SECTIONS:
            section = words[0]
            yield number, None, words
            continue
        skip = section is not None and section not in ("COMPONENTS", "PINS", "BLOCKAGES") \
            and not (section == "NETS" and want_nets)
        if skip:
            continue
        for word in words:
            if word == ";":
                yield number, section, tokens
                tokens = []
            elif section == "NETS" and word == "+":
                routing = True
                if ";" in line[line.index("+"):]:
                    routing = False
                    yield number, section, tokens
                    tokens = []
                break
            else:
                tokens.append(word)
    if tokens or routing:
        raise Failure(f"{path}: statement not ended before the end of the file")
    if section is not None:
        raise Failure(f"{path}: {section} section not ended")


def point(tokens, index, path, number):
    if tokens[index] != "(" or tokens[index + 3] != ")":
        raise Failure(f"{path} line {number}: unreadable point in {' '.join(tokens[:8])}")
    return int(tokens[index + 1]), int(tokens[index + 2])


def read_def(path, want_nets=False):
    design = Design()
    counts = {}
    seen = Counter()
    ended = False
    try:
        handle = open(path)
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    with handle:
        for number, section, tokens in statements(handle, path, want_nets):
            try:
                if section is None:
                    if ended:
                        raise Failure(f"{path} line {number}: text after END DESIGN")
                    key = tokens[0]
                    if key in KNOWN_SECTIONS:
                        counts[key] = int(tokens[1])
                    elif key == "UNITS":
                        design.units = int(tokens[3])
                    elif key == "DIEAREA":
                        (x1, y1), (x2, y2) = point(tokens, 1, path, number), point(tokens, 5, path, number)
                        design.die = (x1, y1, x2, y2)
                    elif key == "END" and tokens[1:] == ["DESIGN"]:
                        ended = True
                    elif key not in HEADER:
                        raise Failure(f"{path} line {number}: statement not understood: "
                                      f"{' '.join(tokens[:6])}")
                    continue
                if tokens == ["END"]:
                    if section in seen and seen[section] != counts[section]:
                        raise Failure(f"{path} line {number}: {section} announces {counts[section]} "
                                      f"entries, holds {seen[section]}")
                    continue
                if tokens[0] != "-":
                    raise Failure(f"{path} line {number}: {section} entry does not start with '-': "
                                  f"{' '.join(tokens[:6])}")
                seen[section] += 1
                {"COMPONENTS": component, "PINS": pin, "BLOCKAGES": blockage,
                 "NETS": net}[section](design, tokens, path, number)
            except (IndexError, ValueError):
                raise Failure(f"{path} line {number}: unreadable statement: {' '.join(tokens[:8])}")
    if not ended:
        raise Failure(f"{path}: no END DESIGN")
    if design.units is None or design.die is None:
        raise Failure(f"{path}: no UNITS or DIEAREA")
    if not design.components:
        raise Failure(f"{path}: no placed components")
    return design


def component(design, tokens, path, number):
    name = tokens[1].replace("\\", "")
    master = tokens[2]
    index = 3
    place = None
    while index < len(tokens):
        if tokens[index] != "+":
            raise Failure(f"{path} line {number}: component {name} unreadable at {tokens[index]}")
        key = tokens[index + 1]
        if key in ("PLACED", "FIXED", "COVER"):
            x, y = point(tokens, index + 2, path, number)
            orient = tokens[index + 6]
            if orient not in ORIENTS:
                raise Failure(f"{path} line {number}: orientation {orient} not known")
            place = (x, y, orient)
            index += 7
        elif key == "UNPLACED":
            index += 2
        elif key in ("SOURCE", "WEIGHT", "EEQMASTER", "REGION"):
            index += 3
        elif key == "HALO":
            index += 6 if tokens[index + 2] == "SOFT" else 5
        else:
            raise Failure(f"{path} line {number}: component {name} option {key} not understood")
    if place is None:
        raise Failure(f"{path} line {number}: component {name} is not placed")
    design.components[name] = (master,) + place


def pin(design, tokens, path, number):
    name = tokens[1]
    use = "SIGNAL"
    place = None
    for index, token in enumerate(tokens):
        if token == "+" and tokens[index + 1] == "USE":
            use = tokens[index + 2]
        elif token == "+" and tokens[index + 1] in ("PLACED", "FIXED", "COVER") and place is None:
            place = point(tokens, index + 2, path, number)
    if use not in ("POWER", "GROUND"):
        design.pins.append((name, place))


def blockage(design, tokens, path, number):
    kind = tokens[1]
    layer = tokens[2] if kind == "LAYER" else None
    index = tokens.index("RECT") + 1
    (x1, y1), (x2, y2) = point(tokens, index, path, number), point(tokens, index + 4, path, number)
    design.blockages.append((kind, layer, (x1, y1, x2, y2)))


def net(design, tokens, path, number):
    name = tokens[1]
    connections = []
    index = 2
    while index < len(tokens):
        if tokens[index] == "(" and tokens[index + 3] == ")":
            connections.append((tokens[index + 1].replace("\\", ""), tokens[index + 2]))
            index += 4
        elif tokens[index] == "MUSTJOIN":
            index += 5
        else:
            raise Failure(f"{path} line {number}: net {name} unreadable at {tokens[index]}")
    design.nets[name] = connections


# ---------------------------------------------------------------- geometry
def placed_box(master, x, y, orient, units):
    width, height = master.size
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x / units, y / units, x / units + width, y / units + height)


def turned_edge(edge, orient):
    flips = {"N": {}, "FN": {"W": "E", "E": "W"}, "S": {"W": "E", "E": "W", "N": "S", "S": "N"},
             "FS": {"N": "S", "S": "N"}}
    if orient not in flips:
        raise Failure(f"macro orientation {orient} not handled")
    return flips[orient].get(edge, edge)


def macro_label(name):
    match = re.search(r"gen_(\w+?)\[(\d+)\]\.u_\w+\.(?:u_\w+\.)*u_macro$", name)
    if match:
        return f"{match.group(1)} {match.group(2)}"
    parts = [part for part in name.split(".") if part != "u_macro"]
    return re.sub(r"^u_", "", parts[-1]).replace("_", " ")


def macros(design, masters):
    found = []
    for name, (master, x, y, orient) in design.components.items():
        if master not in masters:
            raise Failure(f"component {name}: master {master} not in the LEF files")
        cell = masters[master]
        if cell.block:
            edge = cell.pin_edge()
            found.append({"name": name, "master": master, "label": macro_label(name),
                          "box": placed_box(cell, x, y, orient, design.units),
                          "pin_edge": turned_edge(edge, orient) if edge else None})
    return sorted(found, key=lambda macro: (macro["box"][1], macro["box"][0]))


def keepout(design):
    units = design.units
    boxes = [rect for kind, _, rect in design.blockages if kind == "PLACEMENT"]
    if not boxes:
        raise Failure("the DEF holds no placement blockage, so the keep-out cannot be drawn")
    return [tuple(v / units for v in rect) for rect in boxes]


def interface(name):
    for title, _, pattern in INTERFACES:
        if re.match(pattern, name):
            return title
    return None


def pin_groups(design):
    x0, y0, x1, y1 = (v / design.units for v in design.die)
    groups = {}
    for name, place in design.pins:
        if place is None:
            raise Failure(f"pin {name} is not placed")
        title = interface(name)
        if title is None:
            raise Failure(f"pin {name} belongs to no interface of the picture")
        x, y = place[0] / design.units, place[1] / design.units
        gaps = {"S": y - y0, "N": y1 - y, "W": x - x0, "E": x1 - x}
        edge = min(gaps, key=gaps.get)
        groups.setdefault((title, edge), []).append((name, x if edge in "NS" else y))
    return groups


# ---------------------------------------------------------------- drawing
class Picture:
    """Shapes in microns on a KLayout layout, one layer for each style."""

    def __init__(self, view_box):
        import klayout.db as db
        self.db = db
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("PICTURE")
        self.styles = []
        self.view_box = view_box

    def style(self, colour, fill=True, frame=None, width=1, pattern=None):
        index = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append((index, colour, fill, frame or colour, width, pattern))
        return index

    def box(self, style, x1, y1, x2, y2):
        self.top.shapes(style).insert(self.db.DBox(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))

    def line(self, style, x1, y1, x2, y2, width):
        self.top.shapes(style).insert(self.db.DPath([self.db.DPoint(x1, y1), self.db.DPoint(x2, y2)], width))

    def text(self, style, string, x, y, size=3.2, align="left", vertical="bottom", turned=False):
        db = self.db
        trans = db.DTrans(db.DTrans.R90 if turned else db.DTrans.R0, db.DVector(x, y))
        text = db.DText(string, trans)
        text.size = size
        text.font = 2
        text.halign = {"left": db.HAlign.HAlignLeft, "center": db.HAlign.HAlignCenter,
                       "right": db.HAlign.HAlignRight}[align]
        text.valign = {"bottom": db.VAlign.VAlignBottom, "center": db.VAlign.VAlignCenter,
                       "top": db.VAlign.VAlignTop}[vertical]
        self.top.shapes(style).insert(text)

    def save(self, path, width):
        import klayout.lay as lay
        view = lay.LayoutView()
        for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"),
                           ("text-color", "#000000"), ("apply-text-trans", "true"),
                           ("text-lazy-rendering", "false"), ("default-text-size", "3.2"),
                           ("bitmap-oversampling", "1")):
            view.set_config(key, value)
        view.show_layout(self.layout, False)
        view.clear_layers()
        # Each layer of the list is painted over the ones before it, so the style made
        # first, which must end up on top, goes in last.
        for index, colour, fill, frame, line_width, pattern in reversed(self.styles):
            properties = lay.LayerProperties()
            info = self.layout.get_info(index)
            properties.source = f"{info.layer}/{info.datatype}@1"
            properties.fill_color = int(colour[1:], 16)
            properties.frame_color = int(frame[1:], 16)
            properties.width = line_width
            properties.dither_pattern = pattern if pattern is not None else (0 if fill else 1)
            view.insert_layer(view.end_layers(), properties)
        view.max_hier()
        x1, y1, x2, y2 = self.view_box
        height = round(width * (y2 - y1) / (x2 - x1))
        view.save_image_with_options(path, width, height, 0, 1, 0, self.db.DBox(x1, y1, x2, y2), False)
        return height


def draw_floorplan(picture, design, macro_list, keepout_boxes, styles, pin_labels=True):
    """Die outline, macros with labels and pin edges, keep-out and pin edges."""
    units = design.units
    x0, y0, x1, y1 = (v / units for v in design.die)
    picture.box(styles["die"], x0, y0, x1, y1)

    for macro in macro_list:
        mx1, my1, mx2, my2 = macro["box"]
        picture.box(styles["macro"], mx1, my1, mx2, my2)
        edge = macro["pin_edge"]
        strip = 0.8
        if edge == "W":
            picture.box(styles["macro_pins"], mx1, my1, mx1 + strip, my2)
        elif edge == "E":
            picture.box(styles["macro_pins"], mx2 - strip, my1, mx2, my2)
        elif edge == "S":
            picture.box(styles["macro_pins"], mx1, my1, mx2, my1 + strip)
        elif edge == "N":
            picture.box(styles["macro_pins"], mx1, my2 - strip, mx2, my2)
        size = re.sub(r"^fake(ram7?|regfile)_", "", macro["master"])
        cx, cy = (mx1 + mx2) / 2, (my1 + my2) / 2
        if mx2 - mx1 < 12:
            label = f"{macro['label']}  {size}"
            if text_width(label, 2.4) > my2 - my1 - 2:
                label = macro["label"]
            picture.text(styles["text"], label, cx, cy, 2.4, "center", "center", True)
        else:
            picture.text(styles["text"], macro["label"], cx, cy + 0.6, 2.6, "center", "bottom")
            picture.text(styles["text"], size, cx, cy - 0.6, 2.2, "center", "top")

    for kx1, ky1, kx2, ky2 in keepout_boxes:
        picture.box(styles["keepout"], kx1, ky1, kx2, ky2)
        picture.text(styles["text"], "thermal", (kx1 + kx2) / 2, (ky1 + ky2) / 2 + 0.5, 3.0, "center", "bottom")
        picture.text(styles["text"], "keep-out", (kx1 + kx2) / 2, (ky1 + ky2) / 2 - 0.5, 3.0, "center", "top")

    if not pin_labels:
        return
    tick = 2.5
    groups = pin_groups(design)
    for (title, edge), members in groups.items():
        style = styles["pins"][title]
        for _, position in members:
            if edge == "S":
                picture.box(style, position - 0.15, y0 - tick, position + 0.15, y0)
            elif edge == "N":
                picture.box(style, position - 0.15, y1, position + 0.15, y1 + tick)
            elif edge == "E":
                picture.box(style, x1, position - 0.15, x1 + tick, position + 0.15)
            else:
                picture.box(style, x0 - tick, position - 0.15, x0, position + 0.15)
    for edge in "SNEW":
        label_edge(picture, styles, edge, groups, (x0, y0, x1, y1), tick)
    for edge in "SNEW":
        if not any(side == edge for _, side in groups):
            x, y = {"S": ((x0 + x1) / 2, y0 - 4), "N": ((x0 + x1) / 2, y1 + 4),
                    "W": (x0 - 4, (y0 + y1) / 2), "E": (x1 + 4, (y0 + y1) / 2)}[edge]
            picture.text(styles["text"], "no signal pins", x, y, 3.0, "center", "center", edge in "WE")


def text_width(string, size):
    return 0.8 * size * len(string)


def label_edge(picture, styles, edge, groups, die, tick):
    x0, y0, x1, y1 = die
    members = sorted(((position, name, title) for (title, side), pins in groups.items() if side == edge
                      for name, position in pins))
    if not members:
        return

    # MAC ports by port number
    macs = [(position, name) for position, name, title in members if title == "MAC ports"]
    spans = {}
    for position, name in macs:
        port = mac_port(name)
        low, high = spans.get(port, (position, position))
        spans[port] = (min(low, position), max(high, position))
    for port, (low, high) in sorted(spans.items()):
        picture.line(styles["bracket"], low, y0 - tick - 1.2, high, y0 - tick - 1.2, 0.5)
        picture.text(styles["text"], f"MAC port {port}", (low + high) / 2, y0 - tick - 2.2, 3.0, "center", "top")

    # Other pins in bunches, one label each; lone scan pins go unlabelled
    others = [member for member in members if member[2] != "MAC ports"]
    bunches = []
    for member in others:
        if bunches and member[0] - bunches[-1][-1][0] < 8:
            bunches[-1].append(member)
        else:
            bunches.append([member])
    placed = []
    levels = []
    for bunch in bunches:
        titles = {}
        for _, name, title in bunch:
            titles.setdefault(title, set()).add(re.sub(r"\[\d+\]", "", name))
        if set(titles) == {"scan"} and len(bunch) < 4:
            continue
        words = [title if len(names) > 2 else " ".join(sorted(names)) for title, names in titles.items()]
        label = ", ".join(words)
        low, high = bunch[0][0], bunch[-1][0]
        centre = (low + high) / 2
        if edge in "NS":
            # Raise a label that would run into the one before it
            left = centre - text_width(label, 3.0) / 2
            level = 1 if placed and left < placed[-1] and levels[-1] == 0 else 0
            placed.append(centre + text_width(label, 3.0) / 2)
            levels.append(level)
            offset = tick + 1 + 4 * level
            y = y1 + offset if edge == "N" else y0 - offset
            picture.text(styles["text"], label, centre, y, 3.0, "center", "bottom" if edge == "N" else "top")
        else:
            x = x1 + tick + 1.2 if edge == "E" else x0 - tick - 1.2
            if high - low > 6:
                picture.line(styles["bracket"], x1 + tick + 0.6, low, x1 + tick + 0.6, high, 0.5)
            for line, word in enumerate(words):
                y = centre + 2 * (len(words) - 1) - 4 * line
                picture.text(styles["text"], word, x, y, 3.0, "left" if edge == "E" else "right", "center")


def mac_port(name):
    match = re.match(r"mac_(?:rx|tx)_(\w+?)\[(\d+)\]$", name)
    widths = {"data": 32, "frag": 2, "bytes": 2}
    return int(match.group(2)) // widths.get(match.group(1), 1) if match else None


def base_styles(picture, styles=None):
    styles = dict(styles or {})
    styles.setdefault("text", picture.style("#000000"))
    styles["die"] = picture.style("#000000", fill=False, width=2)
    styles["bracket"] = picture.style("#404040")
    styles["keepout"] = picture.style("#ff0000", frame="#c00000", width=3, pattern=5)
    styles["macro_pins"] = picture.style("#202020")
    styles["macro"] = picture.style("#f4f0e0", frame="#202020", width=2)
    styles["pins"] = {title: picture.style(colour) for title, colour, _ in INTERFACES}
    return styles


def legend(picture, styles, entries, x, y, columns, column_width, size=3.2):
    """Swatches with labels in rows from (x, y) downwards."""
    for index, (style, label) in enumerate(entries):
        column, row = index % columns, index // columns
        left = x + column * column_width
        top = y - row * (size + 2.2)
        picture.box(style, left, top - size, left + size * 1.6, top)
        picture.text(styles["text"], label, left + size * 1.6 + 1.5, top - size / 2, size, "left", "center")


# ---------------------------------------------------------------- highlight
HIGHLIGHT = ("other cells", "#1a33ff", "#c8c8c8")


def plain(name):
    return name.replace("\\", "")


def read_highlight(path, design):
    """Names of the cells to highlight; each must be a placed component."""
    if not os.path.isfile(path):
        raise Failure(f"cannot read {path}")
    components = {plain(name) for name in design.components}
    names = set()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            name = line.strip()
            if not name:
                continue
            if plain(name) not in components:
                raise Failure(f"{path} line {number}: {name} is not a component of the DEF")
            names.add(plain(name))
    if not names:
        raise Failure(f"{path} names no cell")
    return names


# ---------------------------------------------------------------- main
def unit_title(unit):
    last = unit.split(".")[-1]
    for title, _, names in UNITS:
        if last in names:
            return title
    return OTHER[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--netlist", required=True, help="synthesized netlist, which names the units' cells")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True, help="folder for the picture")
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--highlight", help="file naming cells, one a line, to draw alone in colour "
                        "over the others in grey (an ECO's own cells)")
    parser.add_argument("--highlight-title", default="ECO cells")
    args = parser.parse_args()
    try:
        masters = read_library(args.lef)
        design = read_def(args.def_file, want_nets=True)
        if not os.path.isfile(args.netlist):
            raise Failure(f"cannot read {args.netlist}")
        synthesized = unit_cells.verilog_cells(args.netlist)
        if not synthesized:
            raise Failure(f"no cells read from {args.netlist}")

        cells = {name: (master, {}) for name, (master, *_rest) in design.components.items()}
        for net_name, connections in design.nets.items():
            for instance, pin_name in connections:
                if instance == "PIN":
                    continue
                if instance not in cells:
                    raise Failure(f"net {net_name} reaches {instance}, which is not a component")
                cells[instance][1][pin_name] = net_name
        units = unit_cells.assign_units(cells, synthesized)

        macro_list = macros(design, masters)
        keepout_boxes = keepout(design)
        x0, y0, x1, y1 = (v / design.units for v in design.die)
        picture = Picture((x0 - 14, y0 - 52, x1 + 56, y1 + 14))
        styles = base_styles(picture)
        unit_styles = {title: picture.style(colour) for title, colour, _ in UNITS}
        unit_styles[OTHER[0]] = picture.style(OTHER[1])

        highlighted = read_highlight(args.highlight, design) if args.highlight else None
        if highlighted is not None:
            unit_styles[args.highlight_title] = picture.style(HIGHLIGHT[1])
            unit_styles[HIGHLIGHT[0]] = picture.style(HIGHLIGHT[2])

        counts = Counter()
        for name, (master, x, y, orient) in design.components.items():
            cell = masters[master]
            if cell.block or master.startswith(UNDRAWN):
                continue
            if highlighted is not None:
                title = args.highlight_title if plain(name) in highlighted else HIGHLIGHT[0]
            else:
                title = unit_title(units[name]) if name in synthesized else OTHER[0]
            counts[title] += 1
            bx1, by1, bx2, by2 = placed_box(cell, x, y, orient, design.units)
            if title == "clock and reset":
                cx, cy = (bx1 + bx2) / 2, (by1 + by2) / 2
                bx1, by1, bx2, by2 = cx - MARKER / 2, cy - MARKER / 2, cx + MARKER / 2, cy + MARKER / 2
            picture.box(unit_styles[title], bx1, by1, bx2, by2)

        draw_floorplan(picture, design, macro_list, keepout_boxes, styles)
        if highlighted is not None:
            entries = [(unit_styles[title], f"{title} ({counts[title]:,})")
                       for title in (args.highlight_title, HIGHLIGHT[0])]
        else:
            entries = [(unit_styles[title], f"{title} ({counts[title]:,})") for title, _, _ in UNITS]
            entries.append((unit_styles[OTHER[0]], f"{OTHER[0]} ({counts[OTHER[0]]:,})"))
        entries.append((styles["macro"], f"SRAM macro ({len(macro_list)})"))
        entries.append((styles["macro_pins"], "SRAM pin edge"))
        entries.append((styles["keepout"], "thermal keep-out"))
        entries += [(styles["pins"][title], f"pins: {title}") for title, _, _ in INTERFACES]
        legend(picture, styles, entries, x0, y0 - 15, 4, (x1 - x0 + 50) / 4)

        os.makedirs(args.out, exist_ok=True)
        path = os.path.join(args.out, "highlight_picture.png" if highlighted is not None else "unit_picture.png")
        height = picture.save(path, args.width)
    except Failure as error:
        print(f"UNIT PICTURE ERROR: {error}")
        return 2
    except Exception as error:
        print(f"UNIT PICTURE ERROR: stopped on {type(error).__name__}: {error}")
        return 2

    print(f"{'unit':<28}{'cells':>10}")
    titles = [args.highlight_title, HIGHLIGHT[0]] if args.highlight else [t for t, _, _ in UNITS] + [OTHER[0]]
    for title in titles:
        print(f"{title:<28}{counts[title]:>10,}")
    print(f"macros {len(macro_list)}, keep-out {len(keepout_boxes)} box(es), "
          f"taps, fillers and decaps not drawn")
    print(f"wrote {path} ({args.width} x {height} px, {os.path.getsize(path):,} bytes)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
