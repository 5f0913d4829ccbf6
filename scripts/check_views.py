#!/usr/bin/env python3
# ============================================================================
# check_views.py : hand-off views against the layout and flat timing
# ============================================================================
"""Check the LEF abstract against the DEF and the Liberty models against flat arcs.

    check_views.py check --lef L --def D --lib ss=M.lib --flat ss=F.arcs [--lib ff=... --flat ff=...]
    check_views.py faults CASES.tsv --lef L --def D --lib ... --flat ... --work DIR
"""

import argparse
import math
import os
import re
import shutil
import subprocess
import sys

# Arcs agree within the larger of these. Table values carry 0.01 ps, the flat
# capture latencies 0.1 ps, and output delays are interpolated linearly
# between load points 5.76 fF apart (0.4 ps seen at 10 fF).
TOLERANCE_PS = 5.0
TOLERANCE_SHARE = 0.02
OUTPUT_LOAD_FF = 10.0
ROUTING_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
KEEPOUT_LAYERS = {"M1", "M2", "M3", "M4"}
KEEPOUT_SIZE = 18.0
COMPARED = {"setup_rising", "hold_rising", "rising_edge", "max_clock_tree_path", "min_clock_tree_path"}
NOT_COMPARED = {"min_pulse_width", "minimum_period"}


class Failure(Exception):
    pass


# ---------------------------------------------------------------- Liberty
TOKEN = re.compile(r'\s*(?:("(?:[^"\\]|\\.)*")|([A-Za-z0-9_.+\-\[\]!\'$*]+)|([(){};,:]))')


def liberty_tokens(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", lambda m: "\n" * m.group(0).count("\n"), text, flags=re.S)
    text = text.replace("\\\n", " \n")
    tokens = []
    for number, line in enumerate(text.split("\n"), 1):
        position = 0
        while position < len(line):
            if line[position:].strip() == "":
                break
            match = TOKEN.match(line, position)
            if not match or match.end() == position:
                raise Failure(f"{path}:{number}: unparsed line: {line.strip()}")
            quoted, word, punct = match.groups()
            if quoted is not None:
                tokens.append(("str", quoted[1:-1], number))
            elif punct is not None:
                tokens.append((punct, punct, number))
            else:
                tokens.append(("word", word, number))
            position = match.end()
    return tokens


def liberty_parse(path):
    """Groups as (name, args, attributes, children); attributes keep lists of values."""
    tokens = liberty_tokens(path)
    position = 0

    def expect(kind):
        nonlocal position
        if position >= len(tokens) or tokens[position][0] != kind:
            line = tokens[position][2] if position < len(tokens) else "end"
            raise Failure(f"{path}:{line}: unparsed statement, '{kind}' expected")
        position += 1
        return tokens[position - 1]

    def statement():
        nonlocal position
        name = expect("word")[1]
        if tokens[position][0] == ":":
            position += 1
            kind, value, line = tokens[position]
            if kind not in ("word", "str"):
                raise Failure(f"{path}:{line}: unparsed value of {name}")
            position += 1
            expect(";")
            return ("attr", name, value)
        expect("(")
        args = []
        while tokens[position][0] != ")":
            kind, value, line = tokens[position]
            if kind in ("word", "str"):
                args.append(value)
            elif kind != ",":
                raise Failure(f"{path}:{line}: unparsed arguments of {name}")
            position += 1
        expect(")")
        if tokens[position][0] == "{":
            position += 1
            group = {"name": name, "args": args, "attrs": {}, "children": []}
            while tokens[position][0] != "}":
                item = statement()
                if item[0] == "group":
                    group["children"].append(item[1])
                else:
                    group["attrs"].setdefault(item[1], []).append(item[2])
            position += 1
            return ("group", group)
        expect(";")
        return ("complex", name, args)

    kind, top = statement()
    if kind != "group" or top["name"] != "library" or position != len(tokens):
        raise Failure(f"{path}: not one library group")
    return top


def numbers(text):
    return [float(value) for value in text.replace("\\", " ").split(",") if value.strip()]


def table_value(group, table, templates, point):
    """Value of a table at point {variable: value}, linear between index points."""
    template = templates.get(table["args"][0]) if table["args"] else None
    if table["args"] and table["args"][0] == "scalar":
        return numbers(table["attrs"]["values"][0][0])[0]
    if template is None:
        raise Failure(f"table {table['name']} of {group} uses an unknown template {table['args']}")
    variables = [template["attrs"][key][0] for key in ("variable_1", "variable_2") if key in template["attrs"]]
    indexes = []
    for number, variable in enumerate(variables, 1):
        source = table if f"index_{number}" in table["attrs"] else template
        indexes.append(numbers(source["attrs"][f"index_{number}"][0][0]))
    rows = [numbers(row) for row in table["attrs"]["values"][0]]
    if len(variables) == 1 and len(rows) > 1:
        rows = [[row[0] for row in rows]]
    for variable in variables:
        if variable not in point:
            raise Failure(f"table {table['name']} of {group} has variable {variable}, not set for the check")

    def along(index, values, x):
        if len(index) == 1:
            return values[0]
        for low in range(len(index) - 1):
            if x <= index[low + 1] or low == len(index) - 2:
                break
        x0, x1 = index[low], index[low + 1]
        return values[low] + (values[low + 1] - values[low]) * (x - x0) / (x1 - x0)

    if len(variables) == 1:
        return along(indexes[0], rows[0], point[variables[0]])
    column = [along(indexes[1], row, point[variables[1]]) for row in rows]
    return along(indexes[0], column, point[variables[0]])


def model_arcs(path):
    library = liberty_parse(path)
    templates = {group["args"][0]: group for group in library["children"] if group["name"] == "lu_table_template"}
    cells = [group for group in library["children"] if group["name"] == "cell"]
    if len(cells) != 1:
        raise Failure(f"{path}: {len(cells)} cells, one expected")
    pins = []
    for child in cells[0]["children"]:
        if child["name"] == "pin":
            pins.append(child)
        elif child["name"] == "bus":
            pins.extend(group for group in child["children"] if group["name"] == "pin")
    if not pins:
        raise Failure(f"{path}: no pin section")
    arcs, skipped = {}, 0
    for pin in pins:
        name = pin["args"][0]
        capacitance = float(pin["attrs"].get("capacitance", ["0"])[0])
        for timing in (group for group in pin["children"] if group["name"] == "timing"):
            kind = timing["attrs"].get("timing_type", ["combinational"])[0]
            if kind in NOT_COMPARED:
                skipped += 1
                continue
            if kind not in COMPARED:
                raise Failure(f"{path}: {name} has a {kind} arc, which the check cannot compare")
            related = timing["attrs"].get("related_pin", [name])[0]
            if kind == "rising_edge":
                kind = "rising_edge_early" if "sdf_cond" in timing["attrs"] else "rising_edge_late"
            point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0,
                     "input_net_transition": 0.0,
                     "total_output_net_capacitance": OUTPUT_LOAD_FF + capacitance}
            tables = {table["name"]: table for table in timing["children"]}
            for edge, names in (("rise", ("rise_constraint", "cell_rise")), ("fall", ("fall_constraint", "cell_fall"))):
                found = [tables[table] for table in names if table in tables]
                if not found:
                    raise Failure(f"{path}: {name} {kind} has no {edge} table")
                key = (name, related, kind, edge)
                if key in arcs:
                    raise Failure(f"{path}: {name} has two {kind} {edge} arcs from {related}")
                arcs[key] = table_value(f"{name} {kind}", found[0], templates, point)
    return library, arcs, skipped


def flat_arcs(path):
    arcs = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                raise Failure(f"{path}:{number}: unparsed line: {line.strip()}")
            try:
                value = float(fields[4])
            except ValueError:
                raise Failure(f"{path}:{number}: unparsed value: {line.strip()}")
            arcs[tuple(fields[:4])] = value
    if not arcs:
        raise Failure(f"{path}: no arcs")
    return arcs


def compare_timing(corner, model_path, flat_path, problems, summary):
    library, model, skipped = model_arcs(model_path)
    flat = flat_arcs(flat_path)
    if "insertion" not in library["attrs"].get("comment", [""])[0]:
        problems.append(f"{corner}: the model's comment holds no insertion figures")
    for key in sorted(set(model) - set(flat)):
        problems.append(f"{corner}: {' '.join(key)} is in the model but not in flat timing")
    for key in sorted(set(flat) - set(model)):
        problems.append(f"{corner}: {' '.join(key)} is in flat timing but missing in the model")
    worst = (0.0, None)
    for key in sorted(set(model) & set(flat)):
        difference = model[key] - flat[key]
        limit = max(TOLERANCE_PS, TOLERANCE_SHARE * abs(flat[key]))
        if abs(difference) > limit:
            problems.append(f"{corner}: {' '.join(key)} model {model[key]:.2f} ps, flat {flat[key]:.2f} ps "
                            f"({difference:+.2f}, limit {limit:.2f})")
        if abs(difference) > abs(worst[0]):
            worst = (difference, key)
    label = " ".join(worst[1]) if worst[1] else "-"
    summary.append(f"{corner}: {len(set(model) & set(flat))} arcs compared, worst difference "
                   f"{worst[0]:+.2f} ps ({label}); {skipped} pulse width and period arcs not compared")


# ---------------------------------------------------------------- LEF
def lef_parse(path):
    units = None
    macro = {"pins": {}, "obs": {}}
    stack = []
    pin = layer = None
    with open(path) as handle:
        lines = list(handle)
    for number, raw in enumerate(lines, 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        where = f"{path}:{number}"
        words = line.rstrip(";").split()
        head = words[0]
        context = stack[-1] if stack else None
        if head in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR") and context is None:
            continue
        if head == "UNITS" and context is None:
            stack.append("UNITS")
        elif head == "DATABASE" and context == "UNITS" and words[1] == "MICRONS":
            units = int(words[2])
        elif head == "END" and len(words) == 2 and words[1] == "UNITS" and context == "UNITS":
            stack.pop()
        elif head == "MACRO" and context is None:
            macro["name"] = words[1]
            stack.append("MACRO")
        elif head in ("FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE") and context == "MACRO":
            macro[head] = words[1:]
        elif head == "SIZE" and context == "MACRO" and words[2] == "BY":
            macro["size"] = (float(words[1]), float(words[3]))
        elif head == "PIN" and context == "MACRO":
            pin = {"rects": set(), "layers": set()}
            macro["pins"][words[1]] = pin
            stack.append("PIN")
        elif head in ("DIRECTION", "USE", "SHAPE") and context == "PIN":
            pin[head] = words[1]
        elif head == "PORT" and context == "PIN":
            stack.append("PORT")
        elif head == "OBS" and context == "MACRO":
            stack.append("OBS")
        elif head == "LAYER" and context in ("PORT", "OBS"):
            layer = words[1]
            if context == "OBS":
                macro["obs"].setdefault(layer, [])
        elif head == "RECT" and context in ("PORT", "OBS") and layer and len(words) == 5:
            box = tuple(round(float(value) * units) for value in words[1:])
            if context == "PORT":
                pin["rects"].add((layer,) + box)
            else:
                macro["obs"][layer].append(box)
        elif head == "END" and context in ("PORT", "OBS") and len(words) == 1:
            stack.pop()
            layer = None
        elif head == "END" and context == "PIN" and words[1:] == [list(macro["pins"])[-1]]:
            stack.pop()
        elif head == "END" and context == "MACRO" and words[1:] == [macro.get("name")]:
            stack.pop()
            macro["ended"] = True
        elif head == "END" and context is None and words[1:] == ["LIBRARY"]:
            macro["library_end"] = True
        else:
            raise Failure(f"{where}: unparsed line: {raw.strip()}")
    for section, present in (("UNITS", units), ("MACRO", macro.get("ended")), ("END LIBRARY", macro.get("library_end")),
                             ("PIN", macro["pins"]), ("OBS", macro["obs"])):
        if not present:
            raise Failure(f"{path}: no {section} section")
    return units, macro


# ---------------------------------------------------------------- DEF
def def_parse(path):
    design = {"pins": {}, "blockages": []}
    section = None
    pin = None
    statement = []
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            if section is None:
                if line.startswith("DESIGN "):
                    design["name"] = line.split()[1]
                elif line.startswith("UNITS DISTANCE MICRONS"):
                    design["units"] = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    values = [int(value) for value in re.findall(r"-?\d+", line)]
                    if len(values) != 4:
                        raise Failure(f"{path}:{number}: unparsed DIEAREA: {line}")
                    design["die"] = tuple(values)
                elif line.startswith("PINS "):
                    section = "PINS"
                elif line.startswith("BLOCKAGES "):
                    section = "BLOCKAGES"
                elif line.startswith("COMPONENTS ") or line.startswith("NETS ") or line.startswith("SPECIALNETS "):
                    section = "SKIP " + line.split()[0]
                continue
            if section.startswith("SKIP"):
                if line == "END " + section.split()[1]:
                    section = None
                continue
            if line == "END " + section:
                if statement:
                    raise Failure(f"{path}:{number}: unfinished statement in {section}")
                design["sections"] = design.get("sections", set()) | {section}
                section = None
                continue
            statement.append((number, line))
            if not line.endswith(";"):
                continue
            if section == "PINS":
                def_pin(path, statement, design)
            else:
                text = " ".join(part for _, part in statement)
                match = re.fullmatch(r"- (?:LAYER (\S+)|(PLACEMENT)) RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text)
                if not match:
                    raise Failure(f"{path}:{statement[0][0]}: unparsed blockage: {text}")
                layer = match.group(1) or match.group(2)
                design["blockages"].append((layer,) + tuple(int(value) for value in match.groups()[2:]))
            statement = []
    for section in ("PINS", "BLOCKAGES"):
        if section not in design.get("sections", set()):
            raise Failure(f"{path}: no {section} section")
    for key in ("name", "units", "die"):
        if key not in design:
            raise Failure(f"{path}: no {key.upper()} statement")
    return design


def def_pin(path, statement, design):
    first = statement[0][0]
    head = re.fullmatch(r"- (\S+) \+ NET (\S+)(?: \+ SPECIAL)? \+ DIRECTION (\S+) \+ USE (\S+)", statement[0][1])
    if not head:
        raise Failure(f"{path}:{first}: unparsed pin: {statement[0][1]}")
    name = head.group(1)
    pin = {"DIRECTION": head.group(3), "USE": head.group(4), "rects": set()}
    shapes = []
    for number, line in statement[1:]:
        if line == "+ PORT":
            shapes = []
            continue
        layer = re.fullmatch(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
        place = re.fullmatch(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;", line)
        if layer:
            shapes.append((layer.group(1),) + tuple(int(value) for value in layer.groups()[1:]))
        elif place:
            x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
            if orient != "N":
                raise Failure(f"{path}:{number}: pin {name} has orientation {orient}, which the check does not turn")
            for layer_name, x0, y0, x1, y1 in shapes:
                pin["rects"].add((layer_name, x + x0, y + y0, x + x1, y + y1))
        else:
            raise Failure(f"{path}:{number}: unparsed pin line: {line}")
    if not pin["rects"]:
        raise Failure(f"{path}:{first}: pin {name} has no placed shape")
    design["pins"][name] = pin


def edge_of(rect, die):
    _, x0, y0, x1, y1 = rect
    sides = []
    if y1 == die[3]:
        sides.append("N")
    if y0 == die[1]:
        sides.append("S")
    if x1 == die[2]:
        sides.append("E")
    if x0 == die[0]:
        sides.append("W")
    return "".join(sides) or "-"


def compare_layout(lef_path, def_path, problems, summary):
    units, macro = lef_parse(lef_path)
    design = def_parse(def_path)
    if units != design["units"]:
        problems.append(f"LEF units {units}, DEF units {design['units']}")
    die = design["die"]
    if macro.get("name") != design["name"]:
        problems.append(f"LEF macro {macro.get('name')}, DEF design {design['name']}")
    if die[0] != 0 or die[1] != 0:
        problems.append(f"the DEF die starts at ({die[0]}, {die[1]}), not at the origin")
    size = tuple(round(value * units) for value in macro.get("size", (0, 0)))
    if size != (die[2] - die[0], die[3] - die[1]):
        problems.append(f"LEF SIZE {macro.get('size')}, DEF die {die}")
    if macro.get("CLASS") != ["BLOCK"]:
        problems.append(f"LEF CLASS {macro.get('CLASS')}, BLOCK expected")

    # pins
    edges = {}
    for name in sorted(set(design["pins"]) - set(macro["pins"])):
        problems.append(f"pin {name} is in the DEF but missing in the LEF")
    for name in sorted(set(macro["pins"]) - set(design["pins"])):
        problems.append(f"pin {name} is in the LEF but not in the DEF")
    for name in sorted(set(design["pins"]) & set(macro["pins"])):
        wanted, found = design["pins"][name], macro["pins"][name]
        for key in ("DIRECTION", "USE"):
            if wanted[key] != found.get(key):
                problems.append(f"pin {name}: LEF {key} {found.get(key)}, DEF {wanted[key]}")
        if wanted["rects"] != found["rects"]:
            missing = sorted(wanted["rects"] - found["rects"])
            extra = sorted(found["rects"] - wanted["rects"])
            problems.append(f"pin {name}: LEF shapes differ from the DEF, DEF only {missing[:2]}, LEF only {extra[:2]}")
        if wanted["USE"] in ("POWER", "GROUND"):
            continue
        sides = {edge_of(rect, die) for rect in found["rects"]}
        if len(sides) != 1 or len(next(iter(sides))) != 1:
            problems.append(f"pin {name} is not on one die edge ({sorted(sides)})")
        layers = sorted({rect[0] for rect in found["rects"]})
        key = ("/".join(sorted(sides)), "/".join(layers))
        edges[key] = edges.get(key, 0) + 1
    summary.append("signal pins by edge and layer: "
                   + ", ".join(f"{side} {layers} {count}" for (side, layers), count in sorted(edges.items())))

    # keep-out and obstructions
    width, height = die[2] - die[0], die[3] - die[1]
    centre = (die[0] + width / 3.0, die[1] + height / 2.0)
    half = KEEPOUT_SIZE * units / 2
    keepout = (round(centre[0] - half), round(centre[1] - half), round(centre[0] + half), round(centre[1] + half))
    holes = {}
    for layer, *box in design["blockages"]:
        if layer in KEEPOUT_LAYERS or layer == "PLACEMENT":
            holes.setdefault(layer, []).append(tuple(box))
    for layer in sorted(KEEPOUT_LAYERS | {"PLACEMENT"}):
        if not any(all(abs(a - b) <= units // 2 for a, b in zip(box, keepout)) for box in holes.get(layer, [])):
            problems.append(f"the DEF has no keep-out blockage on {layer} at {keepout}")
    if sorted(macro["obs"]) != sorted(ROUTING_LAYERS):
        problems.append(f"LEF obstructions on {sorted(macro['obs'])}, expected {ROUTING_LAYERS}")
    for layer in ROUTING_LAYERS:
        rects = macro["obs"].get(layer, [])
        open_boxes = holes.get(layer, []) if layer in KEEPOUT_LAYERS else []
        area = 0
        for box in rects:
            x0, y0, x1, y1 = box
            if x0 < die[0] or y0 < die[1] or x1 > die[2] or y1 > die[3] or x0 >= x1 or y0 >= y1:
                problems.append(f"LEF obstruction {box} on {layer} is not a box inside the die")
            for hole in open_boxes:
                if x0 < hole[2] and hole[0] < x1 and y0 < hole[3] and hole[1] < y1:
                    problems.append(f"LEF obstruction {box} on {layer} covers the keep-out {hole}")
            area += (x1 - x0) * (y1 - y0)
        for first in range(len(rects)):
            for second in range(first + 1, len(rects)):
                a, b = rects[first], rects[second]
                if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]:
                    problems.append(f"LEF obstructions {a} and {b} on {layer} overlap")
        wanted = width * height - sum((h[2] - h[0]) * (h[3] - h[1]) for h in open_boxes)
        if area != wanted:
            problems.append(f"LEF obstructions on {layer} cover {area / units ** 2:.3f} um2, "
                            f"the die less the keep-out is {wanted / units ** 2:.3f} um2")
    summary.append(f"obstructions on {', '.join(ROUTING_LAYERS)}, keep-out {tuple(v / units for v in keepout)} open on "
                   f"{', '.join(sorted(KEEPOUT_LAYERS))}")


# ---------------------------------------------------------------- commands
def pairs(values, what):
    result = {}
    for value in values or []:
        if "=" not in value:
            raise Failure(f"--{what} wants CORNER=FILE, not {value}")
        corner, path = value.split("=", 1)
        result[corner] = path
    return result


def run_check(args):
    problems, summary = [], []
    for path in [args.lef, args.def_file] + list(pairs(args.lib, "lib").values()) + list(pairs(args.flat, "flat").values()):
        if not os.path.isfile(path):
            raise Failure(f"cannot read {path}")
    compare_layout(args.lef, args.def_file, problems, summary)
    models, flats = pairs(args.lib, "lib"), pairs(args.flat, "flat")
    if not models or sorted(models) != sorted(flats):
        raise Failure(f"models for {sorted(models)} and flat arcs for {sorted(flats)} must name the same corners")
    for corner in sorted(models):
        compare_timing(corner, models[corner], flats[corner], problems, summary)
    for line in summary:
        print(line)
    for problem in problems[:40]:
        print(f"VIEWS-FAIL: {problem}")
    if len(problems) > 40:
        print(f"VIEWS-FAIL: {len(problems) - 40} more problems")
    print(f"views: {'FAIL' if problems else 'PASS'}, {len(problems)} problems")
    return 1 if problems else 0


def run_faults(args):
    """Each case edits one view in a copy; the check must fail with the case's message."""
    views = {"lef": args.lef}
    views.update({f"lib_{corner}": path for corner, path in pairs(args.lib, "lib").items()})
    os.makedirs(args.work, exist_ok=True)
    command = [sys.executable, os.path.abspath(__file__), "check", "--def", args.def_file]
    flats = [f"--flat={value}" for value in args.flat]
    libs = [f"--lib={corner}={path}" for corner, path in pairs(args.lib, "lib").items()]
    result = subprocess.run(command + ["--lef", args.lef] + libs + flats, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        raise Failure("the undamaged views fail, so no case can show anything")
    caught = missed = 0
    with open(args.cases) as handle:
        rows = [line.rstrip("\n").split("\t") for line in handle if line.strip() and not line.startswith("#")]
    for row in rows:
        if len(row) != 5:
            raise Failure(f"{args.cases}: unparsed case {row}")
        name, view, pattern, replacement, expected = row
        if view not in views:
            raise Failure(f"{args.cases}: case {name} names the view {view}, not one of {sorted(views)}")
        with open(views[view]) as source:
            text = source.read()
        damaged, count = re.subn(pattern, replacement.replace("\\n", "\n"), text, count=1, flags=re.M)
        if count != 1:
            raise Failure(f"case {name}: the pattern matches nothing in {views[view]}")
        copy = os.path.join(args.work, f"{name}_{os.path.basename(views[view])}")
        with open(copy, "w") as target:
            target.write(damaged)
        chosen = dict(views, **{view: copy})
        libs = [f"--lib={key[4:]}={path}" for key, path in chosen.items() if key.startswith("lib_")]
        result = subprocess.run(command + ["--lef", chosen["lef"]] + libs + flats, capture_output=True, text=True)
        log = os.path.join(args.work, f"{name}.log")
        with open(log, "w") as target:
            target.write(result.stdout + result.stderr)
        if result.returncode != 0 and expected in result.stdout + result.stderr:
            caught += 1
            print(f"{name}: caught ({expected})")
        else:
            missed += 1
            print(f"{name}: MISSED, exit {result.returncode} without '{expected}', see {log}")
    print(f"{caught} passed, {missed} failed")
    return 1 if missed or not caught else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("command", choices=["check", "faults"])
    parser.add_argument("cases", nargs="?")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lib", action="append", help="CORNER=FILE")
    parser.add_argument("--flat", action="append", help="CORNER=FILE")
    parser.add_argument("--work", default="build/views_faults")
    args = parser.parse_args()
    try:
        if args.command == "faults":
            if not args.cases:
                raise Failure("faults needs the file of cases")
            return run_faults(args)
        return run_check(args)
    except Failure as failure:
        print(f"VIEWS-FAIL: {failure}")
        return 1
    except (OSError, ValueError, IndexError, KeyError, TypeError, AttributeError, ZeroDivisionError) as error:
        print(f"VIEWS-FAIL: {type(error).__name__}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
