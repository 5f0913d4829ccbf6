#!/usr/bin/env python3
# ============================================================================
# handoff_sdc.py : hand-off SDC with each corner's port delays filled in
# ============================================================================

import argparse
import re
import sys

DELAY = re.compile(r"^  set_(input|output)_delay +-clock +\S+ +-(max|min) +-?[0-9]+\.[0-9] +\$[a-z]+_(inputs|outputs)$")


def fail(message):
    print("HANDOFF SDC ERROR: " + message)
    sys.exit(2)


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        fail("cannot read %s: %s" % (path, error.strerror))


def budgets(path):
    lines = read_lines(path)
    if not lines:
        fail("%s holds no delay" % path)
    for number, line in enumerate(lines, 1):
        if not DELAY.match(line):
            fail("%s line %d: not a plain port delay: %s" % (path, number, line))
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("template")
    parser.add_argument("ss")
    parser.add_argument("ff")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    template = read_lines(args.template)
    blocks = {"SS": budgets(args.ss), "FF": budgets(args.ff)}

    # Each corner's block lies between its marker line and the next line
    # that closes or switches the if, and is replaced whole.
    result = []
    filled = set()
    current = None
    for line in template:
        corner = re.match(r'^(?:\} else)?if \{\$::handoff_corner eq "(SS|FF)"\} \{$', line) \
            or re.match(r'^\} elseif \{\$::handoff_corner eq "(SS|FF)"\} \{$', line)
        if corner:
            current = corner.group(1)
            if current in filled:
                fail("%s: a second block for %s" % (args.template, current))
            result.append(line)
            result.extend(blocks[current])
            filled.add(current)
            continue
        if current is not None:
            if line.startswith("}"):
                current = None
                result.append(line)
            continue
        result.append(line)
    if current is not None:
        fail("%s: the %s block is not closed" % (args.template, current))
    missing = sorted(set(blocks) - filled)
    if missing:
        fail("%s: no block for %s" % (args.template, ", ".join(missing)))

    # The banner stays on top, with the generator under it.
    if len(result) < 3 or not result[2].startswith("# ===="):
        fail("%s: no banner of three lines" % args.template)
    result[3:3] = ["", "# Written by scripts/handoff_sdc.py from %s and the port delays that" % args.template,
                   "# flow/views_budgets.tcl read on the routed layout at each corner."]

    with open(args.out, "w") as handle:
        handle.write("\n".join(result) + "\n")
    print("handoff SDC: %s with %d SS and %d FF delays" % (args.out, len(blocks["SS"]), len(blocks["FF"])))


if __name__ == "__main__":
    main()
