#!/usr/bin/env python3
# ============================================================================
# unit_cells.py : cell counts by unit from netlist and DEF
# ============================================================================

import re
import sys
from collections import Counter, deque

VERILOG_INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
VERILOG_PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
DEF_COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)", re.M)
DEF_NET = re.compile(r"^\s*-\s+(\S+)(.*?);", re.M | re.S)
DEF_PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
OUTPUT_BUSES = ("rd_out", "rdata_out")
MADE_UP = re.compile(r"^_\d+_$")


def is_output(pin):
    return pin in OUTPUT_PINS or pin.startswith(OUTPUT_BUSES)


def verilog_cells(path):
    text = open(path).read()
    cells = {}
    for master, name, body in VERILOG_INSTANCE.findall(text):
        if master in KEYWORDS:
            continue
        pins = {pin: net.strip() for pin, net in VERILOG_PIN.findall(body)}
        cells[name.lstrip("\\")] = (master, pins)
    return cells


def def_cells(path):
    text = open(path).read()
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells = {}
    for name, master in DEF_COMPONENT.findall(components):
        cells[name.replace("\\", "")] = (master, {})
    start = text.index("\nNETS")
    nets = text[start:text.index("END NETS", start)]
    for net, body in DEF_NET.findall(nets):
        for inst, pin in DEF_PIN.findall(body):
            if inst != "PIN":
                cells[inst.replace("\\", "")][1][pin] = net
    return cells


def named_unit(name):
    parts = name.split(".")
    if len(parts) == 1:
        return "(top level)"
    unit = []
    for part in parts[:-1]:
        unit.append(re.sub(r"\[\d+\]", "[*]", part))
        if part.startswith("u_"):
            break
    return ".".join(unit)


# Cells that synthesis or layout made up take the unit of the nearest named
# cell that they feed, or else of the nearest named cell that feeds them.
def assign_units(cells, synthesized):
    units = {}
    for name, (master, _) in cells.items():
        if master.startswith("TAPCELL_"):
            units[name] = "(taps and end caps)"
        elif not MADE_UP.match(name) and (synthesized is None or name in synthesized):
            units[name] = named_unit(name)

    driver = {}
    loads = {}
    for name, (_, pins) in cells.items():
        for pin, net in pins.items():
            if is_output(pin):
                driver[net] = name
            else:
                loads.setdefault(net, []).append(name)

    queue = deque(name for name in units if not units[name].startswith("("))
    while queue:
        name = queue.popleft()
        for pin, net in cells[name][1].items():
            source = driver.get(net)
            if not is_output(pin) and source is not None and source not in units:
                units[source] = units[name]
                queue.append(source)

    queue = deque(units)
    while queue:
        name = queue.popleft()
        for pin, net in cells[name][1].items():
            if is_output(pin):
                for sink in loads.get(net, []):
                    if sink not in units:
                        units[sink] = units[name]
                        queue.append(sink)

    for name in cells:
        units.setdefault(name, "(top level)")
    return units


def count(cells, synthesized=None):
    units = assign_units(cells, synthesized)
    counts = Counter(units.values())
    added = sum(1 for name in cells if synthesized is not None and name not in synthesized
                and units[name] != "(taps and end caps)")
    slvt = sum(1 for master, _ in cells.values() if master.endswith("_ASAP7_75t_SL"))
    flops = sum(1 for master, _ in cells.values() if master.startswith(("DFF", "SDF")))
    return counts, {"added by layout": added, "flops": flops, "SLVT share %": slvt}


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit("usage: unit_cells.py NETLIST.v [PLACED.def]")
    synthesized = verilog_cells(sys.argv[1])
    columns = [("synthesis", count(synthesized))]
    if len(sys.argv) == 3:
        columns.append(("placement", count(def_cells(sys.argv[2]), synthesized)))

    names = sorted(set().union(*(column[1][0] for column in columns)))
    width = max(len(name) for name in names + ["SLVT share %"])
    header = f"{'unit':<{width}}" + "".join(f"{title:>12}" for title, _ in columns)
    rule = "-" * len(header)
    print(header)
    print(rule)
    for name in names:
        print(f"{name:<{width}}" + "".join(f"{column[1][0][name]:>12}" for column in columns))
    print(rule)
    totals = [sum(column[1][0].values()) for column in columns]
    print(f"{'total':<{width}}" + "".join(f"{total:>12}" for total in totals))
    for figure in ("added by layout", "flops"):
        print(f"{figure:<{width}}" + "".join(f"{column[1][1][figure]:>12}" for column in columns))
    shares = [100.0 * column[1][1]["SLVT share %"] / total for column, total in zip(columns, totals)]
    print(f"{'SLVT share %':<{width}}" + "".join(f"{share:>12.1f}" for share in shares))


if __name__ == "__main__":
    main()
