#!/usr/bin/env python3
# ============================================================================
# feed_points.py : IR-drop feed points where chip M8 crosses M7
# ============================================================================

import argparse
import math
import os
import shlex
import sys
import tempfile

STRAP_LAYER  = "M7"
NETS         = ("VDD", "VSS")
# Assumed chip M8 pitch of each net, twice the block's M7 pitch, until the
# chip's own grid is known.
M8_PITCH     = 21.6

ONE_VALUE    = {"USE", "SOURCE", "WEIGHT", "PATTERN", "ORIGINAL", "ESTCAP", "VOLTAGE", "FREQUENCY"}
WIRING       = {"ROUTED", "FIXED", "COVER", "SHIELD"}
PATH_OPTIONS = {"SHAPE", "STYLE", "MASK"}


class Failure(Exception):
    pass


# ---------------------------------------------------------------- DEF reading
def read_def(path):
    units = None
    die = None
    section = None
    in_section = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if in_section:
                if words[:2] == ["END", "SPECIALNETS"]:
                    in_section = False
                    continue
                section.append(line.split("#")[0])
            elif words[0] == "SPECIALNETS":
                if section is not None:
                    raise Failure(f"{path} has two SPECIALNETS sections")
                section = [line]
                in_section = True
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                if len(numbers) != 4:
                    raise Failure(f"cannot parse the DIEAREA of {path}: {line.strip()}")
                die = numbers
    if units is None:
        raise Failure(f"no UNITS DISTANCE MICRONS in {path}")
    if section is None:
        raise Failure(f"no SPECIALNETS section in {path}")
    if in_section:
        raise Failure(f"the SPECIALNETS section of {path} has no END")
    return units, die, " ".join(section).replace(";", " ; ").split()


def statements(tokens):
    current = []
    for token in tokens:
        if token == ";":
            yield current
            current = []
        else:
            current.append(token)
    if current:
        raise Failure(f"SPECIALNETS ends inside a statement: {' '.join(current[:12])}")


# ---------------------------------------------------------------- special wiring
def parse_point(tokens, i, previous):
    if tokens[i] != "(":
        raise Failure(f"expected a point at {' '.join(tokens[i:i + 6])}")
    close = tokens.index(")", i)
    values = tokens[i + 1:close]
    if len(values) not in (2, 3):
        raise Failure(f"cannot parse the point ( {' '.join(values)} )")
    point = []
    for axis, value in enumerate(values[:2]):
        if value == "*":
            if previous is None:
                raise Failure("a point repeats a coordinate with no point before it")
            point.append(previous[axis])
        else:
            point.append(int(value))
    return tuple(point), close + 1


# A path is a layer, a width, options, then points and vias. Only points
# ahead of the first via are taken, because the layer after a via is the
# via's own and the DEF does not say which one.
def parse_wiring(tokens, i, segments):
    while True:
        layer = tokens[i]
        width = int(tokens[i + 1])
        i += 2
        while tokens[i:i + 1] == ["+"] and tokens[i + 1] in PATH_OPTIONS:
            i += 3
        points = []
        via_seen = False
        while i < len(tokens) and tokens[i] not in ("+", "NEW"):
            if tokens[i] == "(":
                if via_seen:
                    raise Failure(f"a {layer} path goes on after a via, which is not read")
                point, i = parse_point(tokens, i, points[-1] if points else None)
                points.append(point)
            elif tokens[i] == "MASK":
                i += 2
            else:
                via_seen = True
                i += 1
                if tokens[i:i + 1] == ["DO"]:
                    i += 7
        if not points:
            raise Failure(f"a {layer} path has no points")
        for start, end in zip(points, points[1:]):
            segments.append((layer, width, start, end))
        if i < len(tokens) and tokens[i] == "NEW":
            i += 1
            continue
        return i


def parse_net(tokens):
    if len(tokens) < 2 or tokens[0] != "-":
        raise Failure(f"cannot parse the statement {' '.join(tokens[:12])}")
    net = tokens[1]
    i = 2
    while i < len(tokens) and tokens[i] == "(":
        i = tokens.index(")", i) + 1
    segments = []
    rects = []
    while i < len(tokens):
        if tokens[i] != "+" or i + 1 >= len(tokens):
            raise Failure(f"unexpected {' '.join(tokens[i:i + 8])}")
        key = tokens[i + 1]
        i += 2
        if key in WIRING:
            if key == "SHIELD":
                i += 1
            i = parse_wiring(tokens, i, segments)
        elif key in ONE_VALUE:
            i += 1
        elif key == "FIXEDBUMP":
            pass
        elif key == "RECT":
            layer = tokens[i]
            i += 1
            if tokens[i] == "+":
                i += 3
            first, i = parse_point(tokens, i, None)
            second, i = parse_point(tokens, i, first)
            rects.append((layer, first, second))
        else:
            raise Failure(f"'+ {key}' is not read by this script")
    return net, segments, rects


def read_special_nets(tokens):
    parsed = list(statements(tokens))
    if not parsed or parsed[0][0] != "SPECIALNETS" or len(parsed[0]) != 2:
        raise Failure("cannot parse the SPECIALNETS header")
    declared = int(parsed[0][1])
    nets = {}
    for statement in parsed[1:]:
        try:
            net, segments, rects = parse_net(statement)
        except (Failure, ValueError, IndexError) as error:
            name = statement[1] if len(statement) > 1 else " ".join(statement[:8])
            raise Failure(f"cannot parse SPECIALNETS, net {name}: {error}")
        nets[net] = (segments, rects)
    if len(parsed) - 1 != declared:
        raise Failure(f"SPECIALNETS declares {declared} nets and holds {len(parsed) - 1}")
    return nets


# ---------------------------------------------------------------- straps
def merge(spans):
    merged = []
    for low, high in sorted(spans):
        if merged and low <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], high)
        else:
            merged.append([low, high])
    return merged


def vertical_straps(net, segments, rects):
    straps = {}
    left_out = sum(1 for layer, _, _ in rects if layer == STRAP_LAYER)
    for layer, width, (x1, y1), (x2, y2) in segments:
        if layer != STRAP_LAYER or width == 0:
            continue
        if x1 == x2 and y1 != y2:
            straps.setdefault(x1, []).append((min(y1, y2), max(y1, y2)))
        else:
            left_out += 1
    if left_out:
        print(f"note: {net} has {left_out} {STRAP_LAYER} shapes that are no vertical strap, left out",
              file=sys.stderr)
    return {x: merge(spans) for x, spans in straps.items()}


# ---------------------------------------------------------------- M8 grid
# The nets' M8 straps alternate at half the pitch. Unless an origin is
# given, the grid is centred on the span of the M7 straps.
def m8_lines(straps, step, origin):
    spans = [span for net in straps.values() for x in net.values() for span in x]
    low = min(span[0] for span in spans)
    high = max(span[1] for span in spans)
    if origin is None:
        count = (high - low) // step + 1
        origin = low + ((high - low) - (count - 1) * step) // 2
    first = math.ceil((low - origin) / step)
    last = math.floor((high - origin) / step)
    return [(index % 2, origin + index * step) for index in range(first, last + 1)]


def feed_points(straps, lines, die, units):
    points = {}
    for order, net in enumerate(NETS):
        found = []
        for x in sorted(straps[net]):
            for _, y in (line for line in lines if line[0] == order):
                if not any(low <= y <= high for low, high in straps[net][x]):
                    covered = ", ".join(f"{low / units:.3f} to {high / units:.3f}" for low, high in straps[net][x])
                    raise Failure(f"{net}: the point ({x / units:.3f}, {y / units:.3f}) um falls off the "
                                  f"{STRAP_LAYER} strap at x = {x / units:.3f} um, which covers y {covered} um")
                if die and not (die[0] <= x <= die[2] and die[1] <= y <= die[3]):
                    raise Failure(f"{net}: the point ({x / units:.3f}, {y / units:.3f}) um lies outside the die")
                found.append((x, y))
        if not found:
            raise Failure(f"{net}: no assumed M8 strap crosses its {STRAP_LAYER} straps")
        points[net] = found
    return points


# ---------------------------------------------------------------- output
def write_toml(path, command, points, straps, lines, die, units, pitch):
    first_y = {order: min(y for line_order, y in lines if line_order == order) for order in (0, 1)}
    text = [f"# Generated by `{command}`. Do not edit.",
            "# " + "=" * 76,
            "# feed_points.toml : IR-drop feed points of VDD and VSS",
            "# " + "=" * 76,
            "",
            f"# Crossings of the block's {STRAP_LAYER} straps with an assumed chip M8 grid of horizontal",
            f"# straps, {pitch / units:.3f} um apart for each net, the first {NETS[0]} strap at "
            f"y = {first_y[0] / units:.3f} um",
            f"# and the first {NETS[1]} strap at y = {first_y[1] / units:.3f} um.",
            "# " + (f"Die {(die[2] - die[0]) / units:.3f} x {(die[3] - die[1]) / units:.3f} um, " if die else "")
            + " and ".join(f"{len(straps[net])} {net}" for net in NETS) + f" {STRAP_LAYER} straps.",
            "",
            "[power]"]
    for net in NETS:
        text.append(f"sources.{net} = [")
        text += [f'  ["{STRAP_LAYER}", {x / units:.3f}, {y / units:.3f}],' for x, y in points[net]]
        text.append("]")
    directory = os.path.dirname(os.path.abspath(path))
    with tempfile.NamedTemporaryFile("w", dir=directory, delete=False) as handle:
        handle.write("\n".join(text) + "\n")
    os.replace(handle.name, path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--out", required=True)
    parser.add_argument("--pitch", type=float, default=M8_PITCH, help="M8 pitch of each net, um")
    parser.add_argument("--origin", type=float, help=f"y of the first {NETS[0]} M8 strap, um")
    args = parser.parse_args()
    command = " ".join(["python3 scripts/feed_points.py"] + [shlex.quote(word) for word in sys.argv[1:]])

    try:
        units, die, tokens = read_def(args.def_file)
        nets = read_special_nets(tokens)
        straps = {}
        for net in NETS:
            if net not in nets:
                raise Failure(f"no {STRAP_LAYER} straps for {net}: the net is not in SPECIALNETS")
            straps[net] = vertical_straps(net, *nets[net])
            if not straps[net]:
                raise Failure(f"no {STRAP_LAYER} straps for {net} in {args.def_file}")
        half_pitch = round(args.pitch * units / 2)
        origin = None if args.origin is None else round(args.origin * units)
        lines = m8_lines(straps, half_pitch, origin)
        if len({order for order, _ in lines}) < 2:
            raise Failure(f"the assumed M8 grid puts no strap of each net across the {STRAP_LAYER} straps")
        points = feed_points(straps, lines, die, units)
        write_toml(args.out, command, points, straps, lines, die, units, 2 * half_pitch)
    except (Failure, OSError) as error:
        print(f"feed_points: FAIL: {error}", file=sys.stderr)
        return 1

    for net in NETS:
        rows = sum(1 for order, _ in lines if order == NETS.index(net))
        print(f"{net}: {len(straps[net])} {STRAP_LAYER} straps x {rows} M8 straps = {len(points[net])} points")
    print(f"wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
