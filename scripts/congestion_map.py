#!/usr/bin/env python3
# ============================================================================
# congestion_map.py : overflowed gcell edges of the global route
# ============================================================================

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import unit_cells    # noqa: E402
import unit_picture  # noqa: E402
from unit_picture import Failure  # noqa: E402

EDGE_NAMES   = {"W": "west", "E": "east", "S": "south", "N": "north"}
BANK_PATTERN = r"\.gen_bank\[\d+\]\."
PIN_REACH    = 2.0
MOUTH        = 6.0
TILE         = 10.0
HOT_TILES    = 8

# Routing directions of the kit's signal layers
DIRECTIONS = {"M1": "V", "M2": "H", "M3": "V", "M4": "H", "M5": "V", "M6": "H", "M7": "V"}
LAYER_COLOURS = {"M2": "#4c9be8", "M3": "#f2a93b", "M4": "#1f3fbf", "M5": "#d95f02",
                 "M6": "#7b1fa2", "M7": "#8c2d04", "H": "#1f3fbf", "V": "#d95f02"}

REGIONS = ["SRAM pin edges", "SRAM other edges", "keep-out corridor", "bank channels", "north band",
           "elsewhere"]
REGION_COLOURS = {"SRAM pin edges": "#ffd966", "SRAM other edges": "#fff2c4", "keep-out corridor": "#ffd0d0",
                  "bank channels": "#d6e6ff", "north band": "#ececec"}

VIOLATION = re.compile(r"^violation type: (Horizontal|Vertical) congestion$")
SOURCES   = re.compile(r"^\s+srcs:((?: net:\S+)*)\s*$")
COMMENT   = re.compile(r"^\s+comment: capacity:(\d+) usage:(\d+) congestion:(\d+)$")
BOX       = re.compile(r"^\s+bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)$")


# ---------------------------------------------------------------- report
def read_report(path):
    try:
        handle = open(path)
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    edges = []
    expected = VIOLATION
    current = None
    with handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip():
                continue
            match = expected.match(line)
            if not match:
                raise Failure(f"{path} line {number}: line not understood: {line[:80]!r}")
            if expected is VIOLATION:
                current = {"direction": match.group(1)[0], "line": number}
                expected = SOURCES
            elif expected is SOURCES:
                current["nets"] = [word[4:] for word in match.group(1).split()]
                expected = COMMENT
            elif expected is COMMENT:
                capacity, usage, overflow = (int(v) for v in match.groups())
                # The congestion figure counts against the router's adjusted capacity, so it
                # can exceed usage less capacity, never fall short of it.
                if usage - capacity > overflow or overflow <= 0:
                    raise Failure(f"{path} line {number}: capacity {capacity}, usage {usage} "
                                  f"and congestion {overflow} do not agree")
                current.update(capacity=capacity, usage=usage, overflow=overflow)
                expected = BOX
            else:
                x1, y1, x2, y2 = (float(v) for v in match.groups()[:4])
                layer = match.group(5)
                if layer != "-" and layer not in DIRECTIONS:
                    raise Failure(f"{path} line {number}: layer {layer} not known")
                current.update(box=(x1, y1, x2, y2), layer=layer)
                edges.append(current)
                expected = VIOLATION
    if expected is not VIOLATION:
        raise Failure(f"{path}: last violation is cut short")
    return edges


def layer_key(edge):
    return edge["layer"] if edge["layer"] != "-" else edge["direction"]


def layer_title(key):
    if key == "H":
        return "horizontal (M2 M4 M6)"
    if key == "V":
        return "vertical (M3 M5 M7)"
    return key


# The final per-layer table of the router's log, the only place that splits
# the overflow by layer when the report gives none.
def read_layer_table(path):
    try:
        handle = open(path)
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    rows = None
    with handle:
        for line in handle:
            if re.match(r"^Layer\s+Resource\s+Demand\s+Usage", line):
                rows = {}
                continue
            if rows is None:
                continue
            match = re.match(r"^(M\d+)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+) /\s+(\d+) /\s+(\d+)\s*$", line)
            if match:
                rows[match.group(1)] = int(match.group(7))
            elif line.startswith("Total") or not line.strip() or line.startswith("---"):
                if line.startswith("Total"):
                    break
            else:
                raise Failure(f"{path}: line of the layer table not understood: {line.strip()[:80]!r}")
    if not rows:
        raise Failure(f"{path}: no per-layer congestion table")
    return rows


# ---------------------------------------------------------------- regions
def build_regions(macro_list, keepout_boxes, die):
    banks = [macro for macro in macro_list if re.search(BANK_PATTERN, macro["name"])]
    if not banks:
        raise Failure("no bank macros found, so the bank band is not known")
    band_low = min(macro["box"][1] for macro in banks)
    band_high = max(macro["box"][3] for macro in banks)
    areas = {name: [] for name in REGIONS}

    # Strips reach both ways from each macro edge, since the router's gcells straddle it
    for macro in macro_list:
        x1, y1, x2, y2 = macro["box"]
        for edge in "WESN":
            if edge == "W":
                strip = (x1 - PIN_REACH, y1 - PIN_REACH, x1 + PIN_REACH, y2 + PIN_REACH)
            elif edge == "E":
                strip = (x2 - PIN_REACH, y1 - PIN_REACH, x2 + PIN_REACH, y2 + PIN_REACH)
            elif edge == "S":
                strip = (x1 - PIN_REACH, y1 - PIN_REACH, x2 + PIN_REACH, y1 + PIN_REACH)
            else:
                strip = (x1 - PIN_REACH, y2 - PIN_REACH, x2 + PIN_REACH, y2 + PIN_REACH)
            name = "SRAM pin edges" if edge == macro["pin_edge"] else "SRAM other edges"
            areas[name].append(strip + (f"{macro['label']} {EDGE_NAMES[edge]}",))

    ordered = sorted(banks, key=lambda macro: macro["box"][0])
    for left, right in zip(ordered, ordered[1:]):
        gap = (left["box"][2], band_low - MOUTH, right["box"][0], band_high + MOUTH)
        if gap[2] - gap[0] < 1.0:
            continue
        holds_keepout = any(box[0] < gap[2] and box[2] > gap[0] for box in keepout_boxes)
        name = "keep-out corridor" if holds_keepout else "bank channels"
        areas[name].append(gap + (f"{left['label']} to {right['label']}",))

    areas["north band"].append((die[0], band_high, die[2], die[3], "north band"))
    return areas, (band_low, band_high)


def overlaps(box, area):
    return box[0] < area[2] and box[2] > area[0] and box[1] < area[3] and box[3] > area[1]


def region_of(box, areas):
    for name in REGIONS[:-1]:
        for area in areas[name]:
            if overlaps(box, area):
                return name, area[4]
    return REGIONS[-1], REGIONS[-1]


def nearest_macro(x, y, macro_list):
    def distance(macro):
        x1, y1, x2, y2 = macro["box"]
        return max(x1 - x, 0, x - x2) + max(y1 - y, 0, y - y2)
    best = min(macro_list, key=distance)
    return best["label"], distance(best)


# ---------------------------------------------------------------- net owners
def net_units(design, netlist):
    if not os.path.isfile(netlist):
        raise Failure(f"cannot read {netlist}")
    synthesized = unit_cells.verilog_cells(netlist)
    cells = {name: (master, {}) for name, (master, *_rest) in design.components.items()}
    for net_name, connections in design.nets.items():
        for instance, pin_name in connections:
            if instance != "PIN":
                if instance not in cells:
                    raise Failure(f"net {net_name} reaches {instance}, which is not a component")
                cells[instance][1][pin_name] = net_name
    units = unit_cells.assign_units(cells, synthesized)
    owners = {}
    macro_pins = {}
    for net_name, connections in design.nets.items():
        macro_ends = [(instance, pin_name) for instance, pin_name in connections if instance.endswith("u_macro")]
        if not macro_ends:
            continue
        others = [design.components[instance] for instance, _ in connections
                  if instance != "PIN" and not instance.endswith("u_macro")]
        points = [(x / design.units, y / design.units) for _, x, y, _ in others]
        instance, pin_name = macro_ends[0]
        macro_pins[net_name] = (unit_picture.macro_label(instance), re.sub(r"\[\d+\]", "", pin_name), points)
    for net_name, connections in design.nets.items():
        drivers = [instance for instance, pin_name in connections
                   if instance != "PIN" and unit_cells.is_output(pin_name)]
        if drivers:
            owners[net_name] = unit_picture.unit_title(units[drivers[0]])
        elif any(instance == "PIN" for instance, _ in connections):
            owners[net_name] = "input port"
    return owners, macro_pins


# ---------------------------------------------------------------- output
def tables(name, edges, macro_list, layer_rows, owners):
    lines = []
    total_edges = len(edges)
    total_overflow = sum(edge["overflow"] for edge in edges)
    lines.append(f"{name}: {total_edges} overflowed gcell edges, {total_overflow} tracks over capacity")
    adjusted = sum(1 for edge in edges if edge["usage"] - edge["capacity"] < edge["overflow"])
    lines.append(f"{adjusted} of them are over only the router's adjusted capacity "
                 f"(usage less capacity below the congestion figure)")
    lines.append("")

    by_layer = defaultdict(lambda: [0, 0, 0])
    for edge in edges:
        row = by_layer[layer_key(edge)]
        row[0] += 1
        row[1] += edge["overflow"]
        row[2] = max(row[2], edge["overflow"])
    lines.append(f"{'layer':<24}{'edges':>8}{'overflow':>10}{'worst':>8}")
    lines.append("-" * 50)
    for key in sorted(by_layer, key=lambda k: (k not in ("H", "V"), k)):
        edges_on, overflow, worst = by_layer[key]
        lines.append(f"{layer_title(key):<24}{edges_on:>8}{overflow:>10}{worst:>8}")
    lines.append("-" * 50)
    lines.append(f"{'total':<24}{total_edges:>8}{total_overflow:>10}")
    if layer_rows is not None:
        lines.append("")
        lines.append("overflow by layer from the router's log, whole die")
        lines.append(f"{'layer':<24}{'overflow':>10}")
        lines.append("-" * 34)
        for layer, overflow in sorted(layer_rows.items(), key=lambda item: int(item[0][1:])):
            lines.append(f"{layer + ' (' + DIRECTIONS.get(layer, '?') + ')':<24}{overflow:>10}")
        lines.append("-" * 34)
        lines.append(f"{'total':<24}{sum(layer_rows.values()):>10}")
    lines.append("")

    by_region = {region: Counter() for region in REGIONS}
    for edge in edges:
        row = by_region[edge["region"]]
        row["edges"] += 1
        row["overflow"] += edge["overflow"]
        row[layer_key(edge)] += edge["overflow"]
    keys = sorted({layer_key(edge) for edge in edges}, key=lambda k: (k not in ("H", "V"), k))
    lines.append(f"{'region':<22}{'edges':>8}{'overflow':>10}" + "".join(f"{key:>8}" for key in keys)
                 + f"{'share':>8}")
    lines.append("-" * (48 + 8 * len(keys)))
    for region in REGIONS:
        row = by_region[region]
        share = 100.0 * row["overflow"] / total_overflow if total_overflow else 0.0
        lines.append(f"{region:<22}{row['edges']:>8}{row['overflow']:>10}"
                     + "".join(f"{row[key]:>8}" for key in keys) + f"{share:>7.0f}%")
    lines.append("")

    places = Counter()
    for edge in edges:
        places[(edge["region"], edge["place"])] += edge["overflow"]
    lines.append("overflow by place, six or more tracks")
    lines.append(f"{'place':<24}{'overflow':>10}  region")
    lines.append("-" * 54)
    for (region, place), overflow in places.most_common():
        if overflow >= 6:
            lines.append(f"{place:<24}{overflow:>10}  {region}")
    lines.append("")

    tiles = defaultdict(list)
    for edge in edges:
        x1, y1, x2, y2 = edge["box"]
        tiles[(int((x1 + x2) / 2 // TILE), int((y1 + y2) / 2 // TILE))].append(edge)
    hottest = sorted(tiles.items(), key=lambda item: -sum(edge["overflow"] for edge in item[1]))
    lines.append(f"hottest {TILE:.0f} um tiles")
    lines.append(f"{'tile (um)':<22}{'edges':>7}{'overflow':>10}{'H/V':>8}  {'nearest macro':<20}region")
    lines.append("-" * 84)
    for (tx, ty), members in hottest[:HOT_TILES]:
        overflow = sum(edge["overflow"] for edge in members)
        horizontal = sum(edge["overflow"] for edge in members if edge["direction"] == "H")
        label, distance = nearest_macro((tx + 0.5) * TILE, (ty + 0.5) * TILE, macro_list)
        regions = Counter(edge["region"] for edge in members).most_common(1)[0][0]
        tile = f"{tx * TILE:.0f}-{(tx + 1) * TILE:.0f}, {ty * TILE:.0f}-{(ty + 1) * TILE:.0f}"
        lines.append(f"{tile:<22}{len(members):>7}{overflow:>10}{f'{horizontal}/{overflow - horizontal}':>8}  "
                     f"{label + f' ({distance:.1f} um)':<20}{regions}")

    if owners is not None:
        owners, macro_pins = owners
        lines.append("")
        crossings = defaultdict(list)
        for edge in edges:
            for net_name in edge["nets"]:
                if net_name in macro_pins:
                    label, bus, points = macro_pins[net_name]
                    crossings[(label, bus)].append(points)
        through = sum(len(edge["nets"]) for edge in edges)
        on_macros = sum(len(found) for found in crossings.values())
        lines.append(f"macro pins on the nets through overflowed edges ({on_macros} of {through} crossings), "
                     f"with the median place of the nets' cell pins")
        lines.append(f"{'macro pins':<22}{'crossings':>10}{'x (um)':>10}{'y (um)':>10}")
        lines.append("-" * 52)
        for (label, bus), found in sorted(crossings.items(), key=lambda item: -len(item[1])):
            if len(found) < 5:
                continue
            points = [point for net_points in found for point in net_points]
            xs = sorted(point[0] for point in points)
            ys = sorted(point[1] for point in points)
            middle_x = f"{xs[len(xs) // 2]:.0f}" if xs else "-"
            middle_y = f"{ys[len(ys) // 2]:.0f}" if ys else "-"
            lines.append(f"{label + ' ' + bus:<22}{len(found):>10}{middle_x:>10}{middle_y:>10}")
        lines.append("")
        counts = Counter()
        for edge in edges:
            for net_name in edge["nets"]:
                counts[owners.get(net_name, "other")] += 1
        total = sum(counts.values())
        lines.append("units that drive the nets through overflowed edges")
        lines.append(f"{'unit':<28}{'crossings':>10}{'share':>8}")
        lines.append("-" * 46)
        for unit, count in counts.most_common():
            lines.append(f"{unit:<28}{count:>10}{100.0 * count / total:>7.0f}%")
    return lines


def draw(path, design, macro_list, keepout_boxes, areas, edges, width, title, view=None):
    x0, y0, x1, y1 = (v / design.units for v in design.die)
    zoomed = view is not None
    picture = unit_picture.Picture(view or (x0 - 8, y0 - 40, x1 + 8, y1 + 12))
    text = picture.style("#000000")
    layer_styles = {}
    for key in sorted({layer_key(edge) for edge in edges}):
        layer_styles[key] = picture.style(LAYER_COLOURS.get(key, "#000000"), frame="#000000")
    styles = unit_picture.base_styles(picture, {"text": text})
    region_styles = {name: picture.style(colour) for name, colour in REGION_COLOURS.items()}

    for name, style in region_styles.items():
        for area in areas[name]:
            picture.box(style, *area[:4])
    for edge in edges:
        ex1, ey1, ex2, ey2 = edge["box"]
        cx, cy = (ex1 + ex2) / 2, (ey1 + ey2) / 2
        if zoomed:
            picture.box(layer_styles[layer_key(edge)], ex1, ey1, ex2, ey2)
            continue
        # Enlarge each gcell to a bar along its direction, so single edges show at this scale
        long, short = 1.8 + 0.9 * edge["overflow"], 1.1
        half_x, half_y = (long, short) if edge["direction"] == "H" else (short, long)
        picture.box(layer_styles[layer_key(edge)], cx - half_x / 2, cy - half_y / 2, cx + half_x / 2, cy + half_y / 2)

    unit_picture.draw_floorplan(picture, design, macro_list, keepout_boxes, styles, pin_labels=False)
    if zoomed:
        picture.text(styles["text"], title, view[0] + 0.5, view[3] - 0.5, (view[2] - view[0]) / 110, "left", "top")
    else:
        picture.text(styles["text"], title, x0, y1 + 3, 3.2, "left", "bottom")
    if not zoomed:
        entries = [(layer_styles[key], f"overflow, {layer_title(key)}") for key in layer_styles]
        entries += [(region_styles[name], name) for name in region_styles]
        entries += [(styles["macro"], "SRAM macro"), (styles["macro_pins"], "side holding the SRAM pins"),
                    (styles["keepout"], "thermal keep-out")]
        unit_picture.legend(picture, styles, entries, x0, y0 - 6, 3, (x1 - x0) / 3)
    return picture.save(path, width)


def hot_view(edges, design):
    x0, y0, x1, y1 = (v / design.units for v in design.die)
    tiles = Counter()
    for edge in edges:
        bx1, by1, bx2, by2 = edge["box"]
        tiles[(int((bx1 + bx2) / 2 // TILE), int((by1 + by2) / 2 // TILE))] += edge["overflow"]
    (tx, ty), _ = tiles.most_common(1)[0]
    cx, cy = (tx + 0.5) * TILE, (ty + 0.5) * TILE
    half_w, half_h = 40.0, 25.0
    cx = min(max(cx, x0 + half_w), x1 - half_w)
    cy = min(max(cy, y0 + half_h), y1 - half_h)
    return (cx - half_w, cy - half_h, cx + half_w, cy + half_h)


# ---------------------------------------------------------------- main
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+", help="congestion reports of the global route")
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF for macros and keep-out")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True, help="folder for pictures and tables")
    parser.add_argument("--layers", help="router log whose final table splits the first report by layer")
    parser.add_argument("--netlist", help="synthesized netlist, to name the units that drive crossing nets")
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()
    written = []
    try:
        reports = [(path, read_report(path)) for path in args.reports]
        layer_rows = read_layer_table(args.layers) if args.layers else None
        masters = unit_picture.read_library(args.lef)
        design = unit_picture.read_def(args.def_file, want_nets=args.netlist is not None)
        macro_list = unit_picture.macros(design, masters)
        keepout_boxes = unit_picture.keepout(design)
        die = tuple(v / design.units for v in design.die)
        areas, band = build_regions(macro_list, keepout_boxes, die)
        owners = net_units(design, args.netlist) if args.netlist else None

        os.makedirs(args.out, exist_ok=True)
        for index, (path, edges) in enumerate(reports):
            for edge in edges:
                edge["region"], edge["place"] = region_of(edge["box"], areas)
            stem = os.path.splitext(os.path.basename(path))[0]
            lines = tables(stem, edges, macro_list, layer_rows if index == 0 else None, owners)
            table = os.path.join(args.out, f"{stem}_table.txt")
            with open(table, "w") as handle:
                handle.write("\n".join(lines) + "\n")
            print("\n".join(lines))
            print()
            if not edges:
                print(f"{path}: no overflowed edges, no picture drawn")
                continue
            total = sum(edge["overflow"] for edge in edges)
            title = f"{stem}: {len(edges)} overflowed gcell edges, {total} tracks over"
            picture = os.path.join(args.out, f"{stem}_map.png")
            draw(picture, design, macro_list, keepout_boxes, areas, edges, args.width, title)
            zoom = os.path.join(args.out, f"{stem}_zoom.png")
            view = hot_view(edges, design)
            draw(zoom, design, macro_list, keepout_boxes, areas, edges, 1200,
                 f"{stem}, x {view[0]:.0f}-{view[2]:.0f} um, y {view[1]:.0f}-{view[3]:.0f} um, gcells to scale",
                 view)
            written += [table, picture, zoom]
    except Failure as error:
        print(f"CONGESTION MAP ERROR: {error}")
        return 2
    except Exception as error:
        print(f"CONGESTION MAP ERROR: stopped on {type(error).__name__}: {error}")
        return 2
    print(f"bank band y {band[0]:.1f} to {band[1]:.1f} um, pin edge strips {PIN_REACH} um wide")
    for path in written:
        print(f"wrote {path} ({os.path.getsize(path):,} bytes)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
