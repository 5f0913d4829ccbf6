#!/usr/bin/env python3
# ============================================================================
# check_pins.py : abstract pins and outline against a reference
# ============================================================================
"""check_pins.py REFERENCE.lef LAYOUT.lef
check_pins.py damage REFERENCE.lef (--move PIN | --size) -o OUT.lef

The first form fails unless the macro's SIZE and every pin (name,
direction, use, layers and shapes) of LAYOUT.lef equal those of
REFERENCE.lef. The second writes a copy of REFERENCE.lef with one pin
moved by one track or the outline grown, as a bad input for the first."""

import re
import sys


class LefError(Exception):
    pass


def read_macro(path):
    lines = open(path).read().splitlines()
    size = None
    pins = {}
    pin = None
    body = []
    in_macro = False
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0] == "#":
            continue
        if words[0] == "MACRO":
            if in_macro:
                raise LefError(f"{path} line {number}: a second MACRO")
            in_macro = True
        elif not in_macro:
            continue
        elif pin is not None:
            if words[:2] == ["END", pin]:
                pins[pin] = body
                pin = None
            else:
                body.append(" ".join(words))
        elif words[0] == "SIZE":
            size = " ".join(words)
        elif words[0] == "PIN":
            if len(words) != 2 or words[1] in pins:
                raise LefError(f"{path} line {number}: bad or repeated PIN line")
            pin = words[1]
            body = []
    if not in_macro or size is None:
        raise LefError(f"{path}: no MACRO with a SIZE")
    if pin is not None:
        raise LefError(f"{path}: PIN {pin} has no END")
    if not pins:
        raise LefError(f"{path}: no PIN")
    return size, pins


def check(reference, layout):
    size_ref, pins_ref = read_macro(reference)
    size, pins = read_macro(layout)
    faults = []
    if size != size_ref:
        faults.append(f"SIZE differs: {size} against {size_ref}")
    for name in sorted(set(pins_ref) - set(pins)):
        faults.append(f"pin {name}: missing")
    for name in sorted(set(pins) - set(pins_ref)):
        faults.append(f"pin {name}: not in the reference")
    for name in sorted(set(pins) & set(pins_ref)):
        if pins[name] != pins_ref[name]:
            faults.append(f"pin {name}: shape differs")
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        print(f"PINS FAIL: {len(faults)} differences from {reference}")
        return 1
    print(f"PINS PASS: {len(pins)} pins and the outline equal those of {reference}")
    return 0


def damage(reference, arguments):
    text = open(reference).read()
    if arguments[:1] == ["--size"]:
        text, count = re.subn(r"SIZE (\S+) BY", lambda m: f"SIZE {float(m.group(1)) + 0.054:.3f} BY", text, 1)
        rest = arguments[1:]
    elif arguments[:1] == ["--move"] and len(arguments) >= 2:
        name = re.escape(arguments[1])
        block = re.search(rf"  PIN {name}\n.*?  END {name}\n", text, re.S)
        if block is None:
            raise LefError(f"{reference}: no pin {arguments[1]}")
        moved = re.sub(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)",
                       lambda m: f"RECT  {m.group(1)} {float(m.group(2)) + 0.048:.3f} "
                                 f"{m.group(3)} {float(m.group(4)) + 0.048:.3f}", block.group(0), 1)
        text = text[:block.start()] + moved + text[block.end():]
        count = 1
        rest = arguments[2:]
    else:
        raise LefError("damage needs --size or --move PIN")
    if count != 1 or rest[:1] != ["-o"] or len(rest) != 2:
        raise LefError("damage: nothing changed, or no -o OUT")
    open(rest[1], "w").write(text)
    return 0


def main():
    arguments = sys.argv[1:]
    try:
        if arguments[:1] == ["damage"] and len(arguments) >= 3:
            return damage(arguments[1], arguments[2:])
        if len(arguments) == 2:
            return check(*arguments)
    except (LefError, OSError) as error:
        print(f"ERROR {error}")
        return 2
    print(__doc__)
    return 2


if __name__ == "__main__":
    sys.exit(main())
