#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : hold a placed DEF to the floorplan targets
# ============================================================================

import argparse
import re
import sys

# ---------------------------------------------------------------- targets
ASPECT          = 1.6
ASPECT_TOL      = 0.01
UTIL_START      = 0.52
UTIL_TOL        = 0.01
KEEPOUT_SIZE    = 18.0
KEEPOUT_TOL     = 0.5
KEEPOUT_LAYERS  = {"M1", "M2", "M3", "M4"}
TOP_LAYER       = 7
SUPPLY_PIN_LAYER = "M7"
MACRO_ORIENTS   = {"N", "FN"}
NORTH_PORTS     = ("fwd_", "time_", "phase_sync", "clk_core", "rst_core_n")
EAST_PORTS      = ("apb_", "scan_", "clk_apb", "rst_apb_n", "clk_scan")
SOUTH_PORTS     = ("mac_",)
PIN_LAYERS      = {"N": {"M5"}, "S": {"M5"}, "E": {"M4", "M6"}}
MACROS          = {"fakeram_256x128": 12, "fakeram_256x64": 4,
                   "fakeram7_256x32": 3, "fakeregfile_64x64": 1}
SCAN_EXCLUDED   = (r"u_clock_reset.*sync", r"u_cold_sync", r"phase_count")

ROW_HEIGHT      = 0.27

MAC_WIDTHS = {"data": 32, "frag": 2, "bytes": 2}


class Failure(Exception):
    pass


# ---------------------------------------------------------------- readers
def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                    name = None
    if not sizes:
        raise Failure("no cell sizes read from the LEF files")
    return sizes


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise Failure(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    design = {"die": tuple(int(v) / scale for v in die.groups()),
              "components": [], "pins": [], "supply_pins": [], "blockages": [], "rows": [],
              "special_layers": set()}

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise Failure(f"{path}: no COMPONENTS section")
    for entry in section.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        if place:
            design["components"].append((name.replace("\\", ""), master,
                                         int(place.group(2)) / scale,
                                         int(place.group(3)) / scale, place.group(4)))
        elif "UNPLACED" in rest or "+" not in rest:
            design["components"].append((name.replace("\\", ""), master, None, None, None))
        else:
            raise Failure(f"{path}: component {name} has no readable placement")

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        raise Failure(f"{path}: no PINS section")
    for entry in section.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)", entry)
        if not match:
            continue
        name = match.group(1).replace("\\", "")
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        supply = "+ USE POWER" in entry or "+ USE GROUND" in entry
        if supply:
            design["supply_pins"].extend((name, found) for found in re.findall(r"\+ LAYER (\S+)", entry))
            continue
        if not layer or not place:
            raise Failure(f"{path}: pin {name} has no placed shape")
        design["pins"].append((name, layer.group(1),
                               int(place.group(1)) / scale, int(place.group(2)) / scale))

    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    if section:
        for entry in section.group(1).split(";"):
            kind = re.search(r"-\s+(LAYER (\S+)|PLACEMENT)", entry)
            rect = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
            if kind and rect:
                layer = kind.group(2) if kind.group(2) else "PLACEMENT"
                design["blockages"].append((layer, tuple(int(v) / scale for v in rect.groups())))

    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)",
                             text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(v) for v in match.groups())
        design["rows"].append((x / scale, y / scale, count_x * step_x / scale))

    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if section:
        for layer in re.findall(r"(?:ROUTED|NEW|FIXED)\s+(M\d+)", section.group(1)):
            design["special_layers"].add(layer)
    return design


# ---------------------------------------------------------------- checks
def expected_side(name):
    if name.startswith(SOUTH_PORTS):
        return "S"
    if name.startswith(NORTH_PORTS):
        return "N"
    if name.startswith(EAST_PORTS):
        return "E"
    return None


def mac_port(name):
    match = re.match(r"mac_(?:rx|tx)_(\w+?)\[(\d+)\]$", name)
    if not match:
        return None
    field, bit = match.group(1), int(match.group(2))
    return bit // MAC_WIDTHS.get(field, 1)


def check(design, sizes, floorplan_util, problems):
    x0, y0, x1, y1 = design["die"]
    width, height = x1 - x0, y1 - y0

    aspect = width / height
    if abs(aspect - ASPECT) > ASPECT_TOL * ASPECT:
        problems.append(f"outline aspect {aspect:.3f}, target {ASPECT}")

    # keep-out
    centre = (x0 + width / 3.0, y0 + height / 2.0)
    wanted = (centre[0] - KEEPOUT_SIZE / 2, centre[1] - KEEPOUT_SIZE / 2,
              centre[0] + KEEPOUT_SIZE / 2, centre[1] + KEEPOUT_SIZE / 2)
    found = {layer for layer, rect in design["blockages"]
             if all(abs(a - b) <= KEEPOUT_TOL for a, b in zip(rect, wanted))}
    for layer in sorted(KEEPOUT_LAYERS | {"PLACEMENT"}):
        if layer not in found:
            problems.append(f"keep-out blockage on {layer} missing at "
                            f"({wanted[0]:.1f}, {wanted[1]:.1f}) to ({wanted[2]:.1f}, {wanted[3]:.1f})")

    # cells, macros and utilization
    macro_count = {}
    cell_area = 0.0
    macro_area = 0.0
    flops = 0
    plain_flops = []
    for name, master, x, y, orient in design["components"]:
        if master not in sizes:
            problems.append(f"component {name}: master {master} not in the LEF files")
            continue
        w, h = sizes[master]
        if x is None:
            if not floorplan_util:
                problems.append(f"component {name} is not placed")
            elif master in MACROS:
                problems.append(f"macro {name} is not placed")
        elif x < wanted[2] and x + w > wanted[0] and y < wanted[3] and y + h > wanted[1]:
            problems.append(f"{name} ({master}) overlaps the keep-out")
        if master.startswith("TAPCELL") or master.startswith("FILLER") or master.startswith("DECAP"):
            continue
        if master in MACROS:
            macro_count[master] = macro_count.get(master, 0) + 1
            macro_area += w * h
            if orient not in MACRO_ORIENTS:
                problems.append(f"macro {name} has orientation {orient}")
        else:
            cell_area += w * h
        if re.match(r"(DFF|SDF)", master):
            flops += 1
            if master.startswith("DFF") and not master.startswith("DFFASR"):
                if not any(re.search(pattern, name) for pattern in SCAN_EXCLUDED):
                    plain_flops.append(name)
    for master, count in MACROS.items():
        if macro_count.get(master, 0) != count:
            problems.append(f"{macro_count.get(master, 0)} instances of {master}, plan has {count}")
    if flops == 0:
        problems.append("no flops found")
    if plain_flops:
        problems.append(f"{len(plain_flops)} flops without scan, first {plain_flops[:3]}")

    rows = design["rows"]
    if not rows:
        problems.append("no rows")
    elif floorplan_util:
        core_width = max(x + length for x, _, length in rows) - min(x for x, _, _ in rows)
        core_height = max(y for _, y, _ in rows) + ROW_HEIGHT - min(y for _, y, _ in rows)
        util = (cell_area + macro_area) / (core_width * core_height)
        if abs(util - UTIL_START) > UTIL_TOL:
            problems.append(f"starting utilization {util:.3f}, target {UTIL_START}")

    # pins
    mac_spans = {}
    for name, layer, x, y in design["pins"]:
        side = expected_side(name)
        if side is None:
            problems.append(f"pin {name} belongs to no edge of the plan")
            continue
        gaps = {"S": y - y0, "N": y1 - y, "W": x - x0, "E": x1 - x}
        actual = min(gaps, key=gaps.get)
        if actual != side:
            problems.append(f"pin {name} on edge {actual}, plan has {side}")
        if layer not in PIN_LAYERS[side]:
            problems.append(f"pin {name} on {layer}, plan has {sorted(PIN_LAYERS[side])}")
        port = mac_port(name)
        if port is not None:
            low, high = mac_spans.get(port, (x, x))
            mac_spans[port] = (min(low, x), max(high, x))
    for port in range(7):
        if port in mac_spans and port + 1 in mac_spans:
            if mac_spans[port][1] >= mac_spans[port + 1][0]:
                problems.append(f"MAC port {port} pins reach east of port {port + 1}")
    if len(mac_spans) != 8:
        problems.append(f"MAC pins of {len(mac_spans)} ports found, plan has 8")

    # supply pins
    if not design["supply_pins"]:
        problems.append("no supply pins")
    for name, layer in design["supply_pins"]:
        if layer != SUPPLY_PIN_LAYER:
            problems.append(f"supply pin {name} on {layer}, plan has {SUPPLY_PIN_LAYER}")

    # layers
    for layer in design["special_layers"]:
        if int(layer[1:]) > TOP_LAYER:
            problems.append(f"supply wiring on {layer}, above M{TOP_LAYER}")


def check_settings(path, problems):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^set signal_layers\s+M(\d+)-M(\d+)", text, re.M)
    if not match:
        problems.append(f"{path}: no signal_layers setting")
    elif int(match.group(2)) != TOP_LAYER:
        problems.append(f"{path}: signal layers end at M{match.group(2)}, plan has M{TOP_LAYER}")


# ---------------------------------------------------------------- main
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--floorplan", action="store_true",
                        help="the DEF is the floorplan's, so starting utilization is judged")
    args = parser.parse_args()
    problems = []
    try:
        sizes = read_lef_sizes(args.lef)
        design = read_def(args.def_file)
        check(design, sizes, args.floorplan, problems)
        check_settings(args.settings, problems)
    except (Failure, OSError, ValueError) as error:
        print(f"FLOORPLAN CHECK ERROR: {error}")
        return 2
    for problem in problems:
        print(f"FAIL: {problem}")
    if problems:
        print(f"FLOORPLAN CHECK FAIL: {len(problems)} problems in {args.def_file}")
        return 1
    print(f"FLOORPLAN CHECK PASS: {args.def_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
