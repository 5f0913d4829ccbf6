#!/usr/bin/env python3
# ============================================================================
# eco_keepout.py : free tracks beside the clock trunks, held during an ECO
# ============================================================================
"""Writes routing obstructions on the free tracks next to the trunk of one
clock, from a routed DEF, so that an ECO's new wires cannot run alongside
it and slow it by their coupling. The trunk is every net from the clock's
port through buffers, muxes and gates down to the leaf nets, leaving out
the branches behind the gates that --skip names.

On each layer of LAYERS, every trunk wire in the layer's direction gets an
obstruction on the first two tracks on either side that its non-default
spacing leaves usable. Signal nets that run on those tracks in the DEF
are cleared (their wires go, and they are routed again), so the trunk
loses their coupling too; wires of other clock nets stay, and so do the
tracks under them.
"""

import argparse
import fnmatch
import re
import sys
from collections import defaultdict

LAYERS = {"M4": "H", "M5": "V", "M6": "H", "M7": "V"}
WIDTH = {"M4": 24, "M5": 24, "M6": 32, "M7": 32}
MINIMUM = 1000
TRACKS = re.compile(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+) ;")
NET = re.compile(r"^\s*- (\S+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
OUTPUT_PINS = {"Y", "GCLK"}
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def read_def(path):
    """Per net: use and the wire segments of each layer in its direction."""
    tracks = {}
    nets = {}
    lines = open(path)
    for line in lines:
        match = TRACKS.match(line)
        if match:
            axis, start, count, step, layer = match.groups()
            # X tracks are upright lines, which carry vertical wires
            direction = "V" if axis == "X" else "H"
            if LAYERS.get(layer) == direction:
                tracks[layer] = (int(start), int(step))
        if line.startswith("NETS "):
            break
    else:
        raise SystemExit(f"{path}: no NETS section")
    current = None
    text = []
    for line in lines:
        if line.startswith("END NETS"):
            break
        match = NET.match(line)
        if match:
            current = match.group(1)
            text = [line]
        elif current is not None:
            text.append(line)
        if current is not None and line.rstrip().endswith(";"):
            nets[current] = parse_net("".join(text))
            current = None
    else:
        raise SystemExit(f"{path}: NETS section does not end")
    missing = sorted(set(LAYERS) - set(tracks))
    if missing:
        raise SystemExit(f"{path}: no tracks in the preferred direction of {missing}")
    return tracks, nets


def parse_net(text):
    clock = "+ USE CLOCK" in text
    head = text.split("+", 1)[0]
    pins = [(inst, pin) for inst, pin in CONNECTION.findall(head)]
    segments = []
    for clause in re.split(r"\+ ROUTED|\bNEW\b", text)[1:]:
        words = clause.split()
        if not words:
            continue
        layer = words[0]
        if layer not in LAYERS:
            continue
        body = re.sub(r"RECT\s*\([^)]*\)", "", clause)
        points = []
        x = y = None
        for px, py in POINT.findall(body):
            x = x if px == "*" else int(px)
            y = y if py == "*" else int(py)
            points.append((x, y))
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            if LAYERS[layer] == "H" and y1 == y2 and x1 != x2:
                segments.append((layer, y1, min(x1, x2), max(x1, x2)))
            elif LAYERS[layer] == "V" and x1 == x2 and y1 != y2:
                segments.append((layer, x1, min(y1, y2), max(y1, y2)))
    return clock, segments, pins


def trunk_nets(nets, port, skip):
    """Nets of the clock tree from the port down to, not into, the leaf nets."""
    driven = {}
    loads = defaultdict(list)
    for name, (_, _, pins) in nets.items():
        for inst, pin in pins:
            if inst == "PIN":
                continue
            if pin in OUTPUT_PINS:
                driven[inst] = name
            else:
                loads[name].append(inst)
    start = [name for name, (_, _, pins) in nets.items() if ("PIN", port) in pins]
    if len(start) != 1:
        raise SystemExit(f"port {port} is on {len(start)} nets")
    found = set()
    queue = list(start)
    while queue:
        name = queue.pop()
        if name in found or "leaf" in name:
            continue
        found.add(name)
        for inst in loads[name]:
            if any(fnmatch.fnmatchcase(inst, pattern) for pattern in skip):
                continue
            if inst in driven and nets[driven[inst]][0]:
                queue.append(driven[inst])
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file", help="routed DEF of the start layout")
    parser.add_argument("--port", required=True, help="clock port whose trunk is kept clear")
    parser.add_argument("--skip", action="append", default=[], help="gate whose branch is left out (glob)")
    parser.add_argument("--out", required=True, help="Tcl file of eco_keepout commands")
    args = parser.parse_args()

    tracks, nets = read_def(args.def_file)
    trunks = trunk_nets(nets, args.port, args.skip)
    if len(trunks) < 2:
        raise SystemExit(f"{args.def_file}: no clock tree found behind {args.port}")

    # Tracks two and three pitches off each trunk wire: the first two that
    # its non-default spacing leaves to other wires.
    wanted = defaultdict(list)
    for name in sorted(trunks):
        for layer, coordinate, low, high in nets[name][1]:
            start, step = tracks[layer]
            if (coordinate - start) % step:
                continue
            for offset in (-3, -2, 2, 3):
                wanted[(layer, coordinate + offset * step)].append((low, high))
    held = defaultdict(list)
    cleared = set()
    for name, (clock, segments, _) in nets.items():
        if name in trunks:
            continue
        for layer, coordinate, low, high in segments:
            if (layer, coordinate) not in wanted:
                continue
            beside = any(min(high, trunk_high) > max(low, trunk_low)
                         for trunk_low, trunk_high in wanted[(layer, coordinate)])
            if clock or not beside:
                held[(layer, coordinate)].append((low, high))
            else:
                cleared.add(name)
    held = defaultdict(list)
    for name, (clock, segments, _) in nets.items():
        if name in trunks or name in cleared:
            continue
        for layer, coordinate, low, high in segments:
            if (layer, coordinate) in wanted:
                held[(layer, coordinate)].append((low, high))

    rectangles = []
    for (layer, coordinate), spans in sorted(wanted.items()):
        taken = sorted(held.get((layer, coordinate), []))
        half = WIDTH[layer] // 2
        for low, high in sorted(spans):
            pieces = [(low, high)]
            for taken_low, taken_high in taken:
                margin = 2 * tracks[layer][1]
                cut_low, cut_high = taken_low - margin, taken_high + margin
                pieces = [piece for piece_low, piece_high in pieces
                          for piece in ((piece_low, min(piece_high, cut_low)), (max(piece_low, cut_high), piece_high))
                          if piece[1] > piece[0]]
            for piece_low, piece_high in pieces:
                if piece_high - piece_low < MINIMUM:
                    continue
                if LAYERS[layer] == "H":
                    rectangles.append((layer, piece_low, coordinate - half, piece_high, coordinate + half))
                else:
                    rectangles.append((layer, coordinate - half, piece_low, coordinate + half, piece_high))

    with open(args.out, "w") as handle:
        handle.write(f"# Written by scripts/eco_keepout.py from {args.def_file}\n")
        for name in sorted(cleared):
            handle.write(f"eco_clear {{{name}}}\n")
        for rectangle in rectangles:
            handle.write("eco_keepout %s %d %d %d %d\n" % rectangle)
    total = sum((r[3] - r[1]) if LAYERS[r[0]] == "H" else (r[4] - r[2]) for r in rectangles) / 1000.0
    print(f"keep-out: {len(trunks)} trunk nets of {args.port}, {len(cleared)} signal nets cleared, "
          f"{len(rectangles)} obstructions over {total:.0f} um of track")


if __name__ == "__main__":
    main()
