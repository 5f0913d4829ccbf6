#!/usr/bin/env python3
# ============================================================================
# unit_cells.py : cell counts by unit from netlist and DEF
# ============================================================================

import re
import sys
from collections import Counter

VERILOG_INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
DEF_COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
TAP_MASTERS = ("TAPCELL_",)


def verilog_cells(path):
    text = open(path).read()
    cells = {}
    for master, name in VERILOG_INSTANCE.findall(text):
        if master in KEYWORDS:
            continue
        cells[name.lstrip("\\")] = master
    return cells


def def_cells(path):
    text = open(path).read()
    start = text.index("COMPONENTS")
    end = text.index("END COMPONENTS")
    cells = {}
    for name, master in DEF_COMPONENT.findall(text[start:end]):
        cells[name.replace("\\", "")] = master
    return cells


def unit_of(name, master, synthesized):
    if master.startswith(TAP_MASTERS):
        return "(taps and end caps)"
    if synthesized is not None and name not in synthesized:
        return "(added by layout)"
    parts = name.split(".")
    if len(parts) == 1:
        return "(top level)"
    unit = []
    for part in parts[:-1]:
        unit.append(re.sub(r"\[\d+\]", "[*]", part))
        if part.startswith("u_"):
            break
    return ".".join(unit)


def count(cells, synthesized=None):
    units = Counter()
    slvt = 0
    flops = 0
    for name, master in cells.items():
        units[unit_of(name, master, synthesized)] += 1
        if master.endswith("_ASAP7_75t_SL"):
            slvt += 1
        if master.startswith(("DFF", "SDF")):
            flops += 1
    return units, slvt, flops


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit("usage: unit_cells.py NETLIST.v [PLACED.def]")
    synthesized = verilog_cells(sys.argv[1])
    columns = [("synthesis", count(synthesized))]
    if len(sys.argv) == 3:
        columns.append(("placement", count(def_cells(sys.argv[2]), synthesized)))

    names = sorted(set().union(*(column[1][0] for column in columns)))
    width = max(len(name) for name in names + ["unit"])
    header = f"{'unit':<{width}}" + "".join(f"{title:>12}" for title, _ in columns)
    print(header)
    print("-" * len(header))
    for name in names:
        print(f"{name:<{width}}" + "".join(f"{column[1][0][name]:>12}" for column in columns))
    print("-" * len(header))
    totals = [sum(column[1][0].values()) for column in columns]
    print(f"{'total':<{width}}" + "".join(f"{total:>12}" for total in totals))
    print(f"{'flops':<{width}}" + "".join(f"{column[1][2]:>12}" for column in columns))
    shares = [100.0 * column[1][1] / total for column, total in zip(columns, totals)]
    print(f"{'SLVT share %':<{width}}" + "".join(f"{share:>12.1f}" for share in shares))


if __name__ == "__main__":
    main()
