#!/usr/bin/env python3
# ============================================================================
# breakdown.py : power and cell area of a layout by class
# ============================================================================

import argparse
import json
import math
import os
import re
import sys
import textwrap
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from unit_cells import is_output

REGISTER         = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC_DFF)")
ENABLE_FLOP      = re.compile(r"\$_\w*DFF\w*E_")
HOLD             = re.compile(r"^hold\d+$")
REPAIR           = re.compile(r"^(rebuffer|load_slew|split|wire|max_cap|max_length|clone|gate_clone)\d+$")
REMAP            = re.compile(r"^remap\d+$")
CLOCK_TREE       = re.compile(r"^(clkbuf|clkbranch)|_trim_")
PORT_BUFFER      = re.compile(r"^(input\d+|output\d+|scan_out_buffer_\d+)$")
FLAVOUR          = re.compile(r"_ASAP7_75t_(R|L|SL)$")
CLOCK_PINS       = {"CLK", "clk"}

VERILOG_INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
VERILOG_PIN      = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)")
VERILOG_OUTPUT   = re.compile(r"^\s*output\s+(?:\[(\d+):(\d+)\]\s*)?(\\\S+|\w+)\s*;", re.M)
KEYWORDS         = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}

# The enable registers of the three root gates are clocked from the core
# mux itself, ahead of the gates, so the mux is a clk_core root as well.
CLOCK_ROOTS = [
    ("clk_core", "u_clock_reset.u_core_gate.u_icg", 1250.0),
    ("clk_buf",  "u_clock_reset.u_buf_gate.u_icg",   625.0),
    ("clk_port", "u_clock_reset.u_port_gate.u_icg",  312.5),
    ("clk_apb",  "u_clock_reset.u_apb_mux.u_mux",    100.0),
    ("clk_core", "u_clock_reset.u_core_mux.u_mux",  1250.0),
]
FREQUENCY_TOLERANCE = 0.01
UPDATE_BINS = [("0", 0.0), ("<=1%", 0.01), ("1-10%", 0.1), ("10-50%", 0.5), (">50%", 1.0)]


def fail(message):
    print(f"breakdown: {message}", file=sys.stderr)
    sys.exit(2)


def plain(name):
    return name.strip().replace("\\", "")


def open_input(path):
    try:
        return open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# ============================================================================
# Inputs
# ============================================================================

def read_lef_sizes(paths):
    sizes = {}
    blocks = set()
    for path in paths:
        macro = None
        found = 0
        with open_input(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[:1] == ["CLASS"] and words[1:2] == ["BLOCK"]:
                    blocks.add(macro)
                elif macro and words[:1] == ["SIZE"]:
                    if len(words) < 4 or words[2] != "BY":
                        fail(f"{path} line {number}: cannot read SIZE of {macro}")
                    sizes[macro] = (float(words[1]), float(words[3]))
                    found += 1
        if found == 0:
            fail(f"{path}: no MACRO with a SIZE")
    return sizes, blocks


# The section is read line by line, so that a line of any other form
# stops the run instead of dropping a component.
def read_def_components(path):
    components = {}
    lines = {}
    declared = None
    pending = None
    with open_input(path) as handle:
        for number, line in enumerate(handle, 1):
            if declared is None:
                match = re.match(r"^COMPONENTS\s+(\d+)\s*;", line)
                if match:
                    declared = int(match.group(1))
                continue
            text = line.strip()
            if text.startswith("END COMPONENTS"):
                break
            if pending is None:
                match = re.match(r"^-\s+(\S+)\s+(\S+)(.*)$", text)
                if not match:
                    fail(f"{path} line {number}: unparsed line in COMPONENTS: {text[:80]}")
                name = plain(match.group(1))
                if name in components:
                    fail(f"{path} line {number}: component {name} appears twice")
                components[name] = match.group(2)
                lines[name] = number
                pending = name
                rest = match.group(3)
            elif text.startswith("+") or text == ";":
                rest = text
            else:
                fail(f"{path} line {number}: unparsed line in COMPONENTS: {text[:80]}")
            if rest.rstrip().endswith(";"):
                pending = None
        else:
            fail(f"{path}: no complete COMPONENTS section")
    if declared is None:
        fail(f"{path}: no COMPONENTS section")
    if len(components) != declared:
        fail(f"{path}: COMPONENTS declares {declared}, {len(components)} read")
    return components, lines


def read_netlist(path):
    with open_input(path) as handle:
        text = handle.read()
    cells = {}
    for master, name, body in VERILOG_INSTANCE.findall(text):
        if master in KEYWORDS:
            continue
        pins = {}
        for pin, net in VERILOG_PIN.findall(body):
            if net.startswith("{"):
                pins[pin] = [plain(bit) for bit in net[1:-1].split(",") if bit.strip()]
            elif net:
                pins[pin] = [plain(net)]
        cells[plain(name)] = (master, pins)
    if not cells:
        fail(f"{path}: no cell instances found")

    outputs = set()
    for high, low, name in VERILOG_OUTPUT.findall(text):
        name = plain(name)
        if high == "":
            outputs.add(name)
        else:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                outputs.add(f"{name}[{bit}]")
    return cells, outputs


POWER_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def read_power(path):
    rows = {}
    with open_input(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if number == 1:
                if fields != POWER_HEADER:
                    fail(f"{path} line 1: header is not {' '.join(POWER_HEADER)}")
                continue
            if len(fields) != 6:
                fail(f"{path} line {number}: {len(fields)} fields, 6 expected")
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                fail(f"{path} line {number}: a power column is not a number")
            if not all(math.isfinite(value) for value in values):
                fail(f"{path} line {number}: a power column is not finite")
            internal, switching, leakage, total = values
            if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-18:
                fail(f"{path} line {number}: total_w is not the sum of its parts")
            name = plain(fields[0])
            if name in rows:
                fail(f"{path} line {number}: instance {name} appears twice")
            rows[name] = (fields[1], internal, switching, leakage, number)
    if not rows:
        fail(f"{path}: no power rows")
    return rows


ACTIVITY_LINE = re.compile(r'^set\s+"::so::activity\((.+)\)"\s+\{\s*(\S+)\s+(\S+)\s*\}\s*$')


# Sign-off writes the values and then a foreach block that applies them
# in the timer. Reading stops at that block, so its lines are not checked.
def read_activity(path):
    rates = {}
    lines = {}
    with open_input(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            if text.startswith("foreach "):
                break
            match = ACTIVITY_LINE.match(text)
            if not match:
                fail(f"{path} line {number}: unparsed activity line: {text[:80]}")
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            try:
                transitions, high = float(match.group(2)), float(match.group(3))
            except ValueError:
                fail(f"{path} line {number}: activity of {name} is not two numbers")
            if not (math.isfinite(transitions) and transitions >= 0.0 and 0.0 <= high <= 1.0):
                fail(f"{path} line {number}: activity of {name} is out of range")
            if name in rates:
                fail(f"{path} line {number}: {name} appears twice (first on line {lines[name]})")
            rates[name] = transitions
            lines[name] = number
    if not rates:
        fail(f"{path}: no activity lines")
    return rates


def clock_root_options(values):
    roots = []
    for value in values:
        domain, separator, rest = value.partition("=")
        root, at, frequency = rest.rpartition("@")
        try:
            megahertz = float(frequency)
        except ValueError:
            megahertz = 0.0
        if not separator or not domain or not at or not root or not megahertz > 0.0:
            fail(f"--clock-root takes DOMAIN=ROOT@MHZ, not '{value}'")
        roots.append((domain, root, megahertz))
    return roots


def read_stage_dump(label, path):
    names = set()
    with open_input(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2 or not fields[0] or not fields[1]:
                fail(f"{path} line {number}: expected instance and master")
            names.add(plain(fields[0]))
    if not names:
        fail(f"{path}: stage {label} lists no instances")
    return names


# A cause report gives its class table, and one row per endpoint whose
# pin (or port) the buffers were traced to.
def read_cause_report(path):
    classes = {}
    endpoints = {}
    settled = None
    section = None
    with open_input(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            match = re.match(r"^buffers\s+\d+, \d+ endpoints, (\d+) settled by the timer", line)
            if match:
                settled = int(match.group(1))
            if line.startswith("class ") and "share" in words:
                section = "classes"
                continue
            if line.startswith("Branch pairs"):
                section = None
                continue
            if line.startswith("Endpoints, worst first"):
                section = "wait"
                continue
            if section == "wait" and words[:1] == ["class"]:
                section = "endpoints"
                continue
            if not words:
                continue
            if section == "classes":
                if words[0] == "total":
                    section = None
                    continue
                if len(words) < 4 or not words[1].isdigit():
                    fail(f"{path} line {number}: unparsed class row")
                classes[words[0]] = int(words[1])
            elif section == "endpoints":
                if len(words) < 11 or not words[1].isdigit():
                    fail(f"{path} line {number}: unparsed endpoint row")
                endpoints[words[10]] = words[0]
    if not classes or not endpoints or settled is None:
        fail(f"{path}: no buffers line, class table or endpoint rows")
    return classes, endpoints, settled


def labelled(values, option):
    pairs = []
    for value in values or []:
        label, separator, path = value.partition("=")
        if not separator or not label or not path:
            fail(f"{option} takes LABEL=PATH, not '{value}'")
        pairs.append((label, path))
    return pairs


# ============================================================================
# Connectivity
# ============================================================================

class Netlist:
    def __init__(self, cells, outputs):
        self.cells = cells
        self.outputs = outputs
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in cells.items():
            for pin, nets in pins.items():
                for net in nets:
                    if is_output(pin):
                        self.driver[net] = (name, pin)
                    else:
                        self.loads[net].append((name, pin))

    def master(self, name):
        return self.cells[name][0]

    def net(self, name, pin):
        nets = self.cells[name][1].get(pin, [])
        return nets[0] if len(nets) == 1 else None

    def is_buffer(self, name):
        return self.master(name).startswith("BUF")

    def source(self, net):
        # first driver that is no buffer
        while net is not None and net in self.driver:
            name, _ = self.driver[net]
            if not self.is_buffer(name):
                return name, net
            net = self.net(name, "A")
        return None, net

    def copies(self, net):
        # the net and every net that buffers copy it to
        found = {net}
        pending = [net]
        while pending:
            for name, pin in self.loads.get(pending.pop(), []):
                if self.is_buffer(name) and pin == "A":
                    copy = self.net(name, "Y")
                    if copy and copy not in found:
                        found.add(copy)
                        pending.append(copy)
        return found


def register_names(netlist):
    return {name for name, (master, _) in netlist.cells.items() if REGISTER.match(master)}


def output_inverters(netlist, registers):
    inverters = set()
    for register in registers:
        for pin in ("QN", "Q"):
            net = netlist.net(register, pin)
            for name, load_pin in netlist.loads.get(net, []):
                if netlist.master(name).startswith("INV") and load_pin == "A":
                    inverters.add(name)
    return inverters


# A hold mux feeds the register's own output back into the cell that drives
# D. Buffers on either path are looked through, and at most one inverter
# is allowed on the way back. Only registers that synthesis named as enable
# flops are taken, because counters and state bits feed back the same way.
def enable_muxes(netlist, registers):
    muxes = {}
    for register in registers:
        if not ENABLE_FLOP.search(register):
            continue
        data = netlist.net(register, "D")
        mux, _ = netlist.source(data)
        if mux is None or mux in registers or netlist.master(mux).startswith(("INV", "ICG", "TIE")):
            continue
        feedback = set()
        for pin in ("QN", "Q"):
            net = netlist.net(register, pin)
            if net is None:
                continue
            for copy in netlist.copies(net):
                feedback.add(copy)
                for name, load_pin in netlist.loads.get(copy, []):
                    if netlist.master(name).startswith("INV") and load_pin == "A":
                        feedback |= netlist.copies(netlist.net(name, "Y"))
        inputs = {net for pin, nets in netlist.cells[mux][1].items()
                  if not is_output(pin) for net in nets}
        if inputs & feedback:
            muxes[mux] = register
    return muxes


def gated_registers(netlist, registers):
    gated = set()
    for register in registers:
        net = netlist.net(register, "CLK")
        while net in netlist.driver:
            name, _ = netlist.driver[net]
            master = netlist.master(name)
            if master.startswith("ICG"):
                if not name.startswith("u_clock_reset."):
                    gated.add(register)
                break
            if not master.startswith(("BUF", "INV")):
                break
            net = netlist.net(name, "A")
    return gated


# The trace passes buffers, inverters and inferred gates, and stops at the
# first other cell or at a port.
def clock_roots(netlist, registers, roots):
    found = {}
    for register in registers:
        net = netlist.net(register, "CLK")
        root = None
        while net is not None:
            if net not in netlist.driver:
                root = net
                break
            name, _ = netlist.driver[net]
            master = netlist.master(name)
            if name in roots:
                root = name
                break
            if master.startswith(("BUF", "INV")):
                net = netlist.net(name, "A")
            elif master.startswith("ICG") and not name.startswith("u_clock_reset."):
                net = netlist.net(name, "CLK")
            else:
                root = name
                break
        if root not in roots:
            fail(f"register {register} is clocked from {root or 'an unconnected pin'}, which is no clock root")
        found[register] = root
    return found


# Clock pins are followed back to the ports. A buffer or inverter on the
# way that the tree did not name is a clock-net cell. Any other cell there
# is a clock mux, and of its inputs only those that come from a clk port or
# a tree cell are followed, so that the select lines (scan_mode) stay out.
def clock_network(netlist, registers, blocks):
    def chain(net):
        cells = []
        while net in netlist.driver:
            name, _ = netlist.driver[net]
            master = netlist.master(name)
            if CLOCK_TREE.search(name) or master.startswith("ICG"):
                return cells
            if not master.startswith(("BUF", "INV")):
                return None
            cells.append(name)
            net = netlist.net(name, "A")
        return cells if net is not None and net.startswith("clk") else None

    found = {}
    pending = []
    for name, (master, pins) in netlist.cells.items():
        if name in registers or master.startswith("ICG") or master in blocks:
            for pin in CLOCK_PINS & pins.keys():
                pending.extend(pins[pin])
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen or net not in netlist.driver:
            continue
        seen.add(net)
        name, _ = netlist.driver[net]
        master = netlist.master(name)
        if name in registers or master in blocks:
            continue
        if master.startswith("ICG"):
            pending.append(netlist.net(name, "CLK"))
        elif master.startswith(("BUF", "INV")):
            found[name] = "buffer"
            pending.append(netlist.net(name, "A"))
        else:
            found[name] = "mux"
            for pin, nets in netlist.cells[name][1].items():
                if is_output(pin):
                    continue
                for input_net in nets:
                    cells = chain(input_net)
                    if cells is not None:
                        found.update((cell, "buffer") for cell in cells)
                        pending.append(input_net)
    return found


# ============================================================================
# Classes
# ============================================================================

CLASSES = [
    ("registers",                "registers"),
    ("output inverters",         "register output inverters"),
    ("enable muxes",             "enable multiplexers"),
    ("root clock gates",         "clock"),
    ("inferred clock gates",     "clock"),
    ("clock tree buffers",       "clock"),
    ("clock muxes",              "clock"),
    ("clock-net buffers",        "clock"),
    ("logic",                    "logic"),
    ("repair remap logic",       "logic"),
    ("hold buffers",             "hold buffers"),
    ("repair buffers",           "repair buffers"),
    ("port buffers",             "port buffers"),
    ("tie cells",                "tie cells"),
]
GROUPS = ["registers", "clock", "logic", "register output inverters", "enable multiplexers",
          "hold buffers", "repair buffers", "port buffers", "tie cells"]
GROUP_TITLES = {
    "registers":                 "registers (clock pins in internal)",
    "clock":                     "clock tree and clock gates",
    "logic":                     "combinational logic",
}


# The names that the layout stages give come before the structure, so a
# repair or hold cell never falls into logic, output inverters or muxes.
def classify(name, master, blocks, registers, inverters, muxes, clock_cells):
    if master.startswith(("FILLER", "DECAP")):
        return "fill and decap"
    if master.startswith("TAPCELL"):
        return "tap cells"
    if master in blocks:
        return "SRAM macros"
    if HOLD.match(name):
        return "hold buffers"
    if CLOCK_TREE.search(name):
        return "clock tree buffers"
    if name in clock_cells:
        return "clock muxes" if clock_cells[name] == "mux" else "clock-net buffers"
    if REPAIR.match(name):
        return "repair buffers"
    if PORT_BUFFER.match(name):
        return "port buffers"
    if master.startswith("ICG"):
        return "root clock gates" if name.startswith("u_clock_reset.") else "inferred clock gates"
    if master.startswith(("TIEHI", "TIELO")):
        return "tie cells"
    if name in registers:
        return "registers"
    if name in inverters:
        return "output inverters"
    if name in muxes:
        return "enable muxes"
    if REMAP.match(name):
        return "repair remap logic"
    return "logic"


UNCOUNTED = ("fill and decap", "tap cells", "SRAM macros")


# ============================================================================
# Report
# ============================================================================

def table(lines, header, rows, formats):
    filled = [row for row in rows if row is not None]
    widths = [max(len(str(header[index])), *(len(format_value(row[index], formats[index])) for row in filled))
              for index in range(len(header))]
    lines.append("  ".join(f"{title:<{widths[0]}}" if index == 0 else f"{title:>{widths[index]}}"
                           for index, title in enumerate(header)))
    lines.append("-" * (sum(widths) + 2 * (len(widths) - 1)))
    for row in rows:
        if row is None:
            lines.append("-" * (sum(widths) + 2 * (len(widths) - 1)))
            continue
        cells = [format_value(value, formats[index]) for index, value in enumerate(row)]
        lines.append("  ".join(f"{cell:<{widths[0]}}" if index == 0 else f"{cell:>{widths[index]}}"
                               for index, cell in enumerate(cells)))
    lines.append("")


def format_value(value, form):
    if value is None:
        return "-"
    return format(value, form) if form else str(value)


def counts_of(class_of, kind):
    return sum(1 for value in class_of.values() if value == kind)


def update_bin(rate):
    for index, (_, limit) in enumerate(UPDATE_BINS):
        if rate <= limit:
            return index
    return len(UPDATE_BINS) - 1


def activity_of(netlist, rates, register, pin):
    if f"{register}.{pin}" in rates:
        return rates[f"{register}.{pin}"]
    net = netlist.net(register, pin)
    return rates.get(net) if net is not None else None


# The timer gives a root's output pin by its pin name and a port by the
# port name. Half the transitions per second is the clock frequency.
def measured_roots(netlist, rates, roots, path):
    measured = {}
    for domain, root, megahertz in roots:
        if root in netlist.cells:
            pins = [pin for pin in netlist.cells[root][1] if is_output(pin)]
            if len(pins) != 1:
                fail(f"clock root {root} has {len(pins)} output pins, 1 expected")
            key = f"{root}.{pins[0]}"
        elif root in netlist.loads and root not in netlist.driver:
            key = root
        else:
            fail(f"clock root {root} of {domain} is neither a cell nor an input of the netlist")
        if key not in rates:
            fail(f"{path}: no activity for {key}, the clock root of {domain}")
        frequency = rates[key] / 2.0
        if abs(frequency / (megahertz * 1e6) - 1.0) > FREQUENCY_TOLERANCE:
            fail(f"{path}: {key} runs at {frequency / 1e6:.3f} MHz, {domain} is {megahertz:g} MHz")
        measured[root] = frequency
    return measured


def register_gating(lines, section, netlist, registers, gated, power, rates, roots, path):
    domain_of = {root: domain for domain, root, _ in roots}
    measured = measured_roots(netlist, rates, roots, path)
    root_of = clock_roots(netlist, registers, domain_of)

    # per register
    groups = defaultdict(lambda: {"count": 0, "internal": 0.0, "idle": 0.0, "update": 0.0, "edges": 0.0,
                                  "bin_count": [0] * len(UPDATE_BINS), "bin_power": [0.0] * len(UPDATE_BINS)})
    unconnected = []
    enable_idle = 0.0
    for register in sorted(registers):
        root = root_of[register]
        frequency = measured[root]
        if register not in power:
            fail(f"no power row for register {register}")
        internal = power[register][1]

        output = activity_of(netlist, rates, register, "QN")
        if output is None:
            output = activity_of(netlist, rates, register, "Q")
        if output is None:
            if netlist.net(register, "QN") is not None or netlist.net(register, "Q") is not None:
                fail(f"{path}: no activity for the output of register {register}")
            unconnected.append(register)
            output = 0.0
        clock = activity_of(netlist, rates, register, "CLK")
        if clock is None:
            fail(f"{path}: no activity for the clock pin of register {register}")

        # A gated register only sees the edges that its gate passes, so its
        # idle share is taken over its own clock pin, not over the domain.
        update = min(1.0, output / frequency)
        edges = clock / 2.0
        idle = internal * (1.0 - min(1.0, output / edges)) if edges > 0.0 else 0.0
        clocking = "gated" if register in gated else "ungated"
        group = groups[(domain_of[root], clocking)]
        group["count"] += 1
        group["internal"] += internal
        group["idle"] += idle
        group["update"] += update
        group["edges"] += min(1.0, edges / frequency)
        group["bin_count"][update_bin(update)] += 1
        group["bin_power"][update_bin(update)] += internal
        if clocking == "ungated" and ENABLE_FLOP.search(register):
            enable_idle += idle

    domains = list(dict.fromkeys(domain for domain, _, _ in roots))
    keys = [(domain, clocking) for domain in domains for clocking in ("gated", "ungated")
            if groups[(domain, clocking)]["count"]]
    for clocking in ("gated", "ungated", "all"):
        total = groups[("total", clocking)]
        for key in keys:
            if clocking in ("all", key[1]):
                for field in ("count", "internal", "idle", "update", "edges"):
                    total[field] += groups[key][field]
                for index in range(len(UPDATE_BINS)):
                    total["bin_count"][index] += groups[key]["bin_count"][index]
                    total["bin_power"][index] += groups[key]["bin_power"][index]
    totals = [("total", clocking) for clocking in ("gated", "ungated", "all")]

    # clocks
    lines.append(f"{section}. Register update rate and clock gating")
    lines.append("")
    lines.append("Each register takes the domain of the root that its clock pin is traced back to,")
    lines.append("through the tree buffers and any inferred clock gate. The measured frequency is half")
    lines.append("the transitions per second at the root output, and it is used below.")
    lines.append("")
    counts = Counter(root_of.values())
    rows = [[root, domain, counts[root], megahertz, measured[root] / 1e6] for domain, root, megahertz in roots]
    table(lines, ["root", "domain", "registers", "nominal MHz", "measured MHz"], rows, ["", "", "d", ".3f", ".3f"])

    # groups
    lines.append("The update rate of a register is the number of changes of its output per edge of its")
    lines.append("domain clock, capped at 1. Idle-edge power is the internal power of a register times")
    lines.append("the share of the edges at its clock pin on which the output does not change. An ungated")
    lines.append("register sees every edge of its domain, so that share is 1 less the update rate. A gated")
    lines.append("register sees only the edges that its gate passes (column edges), and its idle share is")
    lines.append("taken over those. Power is in mW.")
    lines.append("")

    def label(key):
        if key[0] != "total":
            return [f"{key[0]} {key[1]}"]
        return ["all registers" if key[1] == "all" else f"all {key[1]}"]

    rows = []
    for key in keys + [None] + totals:
        if key is None:
            rows.append(None)
            continue
        group = groups[key]
        count = group["count"]
        rows.append(label(key) + [count, group["internal"] * 1e3, group["idle"] * 1e3,
                                  100.0 * group["idle"] / group["internal"] if group["internal"] else None,
                                  100.0 * group["update"] / count if count else None,
                                  100.0 * group["edges"] / count if count else None])
    table(lines, ["group", "registers", "internal", "idle-edge", "idle %", "update %", "edges %"],
          rows, ["", "d", ".4f", ".4f", ".1f", ".2f", ".1f"])

    # histogram
    titles = [title for title, _ in UPDATE_BINS]
    lines.append("Registers by update rate, counted.")
    lines.append("")
    rows = [label(key) + groups[key]["bin_count"] if key else None for key in keys + [None] + totals]
    table(lines, ["group"] + titles, rows, [""] + ["d"] * len(titles))
    lines.append("Internal power in mW of the registers by update rate.")
    lines.append("")
    rows = [label(key) + [value * 1e3 for value in groups[key]["bin_power"]] if key else None
            for key in keys + [None] + totals]
    table(lines, ["group"] + titles, rows, [""] + [".4f"] * len(titles))

    # headline
    ungated = groups[("total", "ungated")]
    share = 100.0 * ungated["idle"] / groups[("total", "all")]["internal"] if ungated["count"] else 0.0
    paragraph = (f"Clock gating of the ungated registers could save at most {ungated['idle'] * 1e3:.4f} mW of "
                 f"register power on this workload, or {share:.1f} % of the internal power of all registers. "
                 "This is an upper bound, because every gate draws power of its own, and a register without "
                 "an enable in the RTL needs an RTL change before it can be gated. Registers that synthesis "
                 f"named as enable flops hold {enable_idle * 1e3:.4f} mW of the figure. The leaf buffers of "
                 "the clock tree below the ungated registers are left out, although a gate above them would "
                 "stop them as well.")
    lines.extend(textwrap.wrap(paragraph, 90))
    lines.append("")
    if unconnected:
        lines.append(f"{len(unconnected)} registers have no output connected and count with update rate 0: "
                     f"{', '.join(unconnected[:6])}{' and more' if len(unconnected) > 6 else ''}.")
        lines.append("")


def main():
    parser = argparse.ArgumentParser(description="Power and cell area of a routed layout by class.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--netlist", required=True, help="flat Verilog netlist of the same layout")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--power", required=True, help="per-instance power TSV")
    parser.add_argument("--summary", help="sign-off report.json to compare totals with")
    parser.add_argument("--stage", action="append", metavar="LABEL=DUMP",
                        help="instance dump of a stage database, in stage order")
    parser.add_argument("--causes", action="append", metavar="LABEL=REPORT",
                        help="hold cause report of a stage")
    parser.add_argument("--activity", help="per-pin switching activity of the sign-off power run")
    parser.add_argument("--clock-root", action="append", metavar="DOMAIN=ROOT@MHZ",
                        help="clock root instance or port, replacing the built-in roots of the design")
    parser.add_argument("--out", help="report file instead of stdout")
    arguments = parser.parse_args()

    # inputs
    roots = clock_root_options(arguments.clock_root) if arguments.clock_root else CLOCK_ROOTS
    sizes, blocks = read_lef_sizes(arguments.lef)
    components, component_lines = read_def_components(arguments.def_file)
    cells, outputs = read_netlist(arguments.netlist)
    power = read_power(arguments.power)
    rates = read_activity(arguments.activity) if arguments.activity else None
    stages = [(label, read_stage_dump(label, path)) for label, path in labelled(arguments.stage, "--stage")]
    causes = {label: (path, read_cause_report(path)) for label, path in labelled(arguments.causes, "--causes")}
    for label in causes:
        if label not in [stage for stage, _ in stages]:
            fail(f"--causes {label}: no --stage of that label")
    summary = None
    if arguments.summary:
        with open_input(arguments.summary) as handle:
            try:
                summary = json.load(handle)["figures"]
            except (ValueError, KeyError):
                fail(f"{arguments.summary}: no figures object")
        for key in ("power_mw", "macro_power_mw", "cell_area_um2", "placed_cells"):
            if not isinstance(summary.get(key), (int, float)):
                fail(f"{arguments.summary}: figures has no number {key}")

    # cross checks
    for name, master in components.items():
        if master not in sizes:
            fail(f"{arguments.def_file} line {component_lines[name]}: master {master} of {name} has no LEF size")
    for name, row in power.items():
        if name not in components:
            fail(f"{arguments.power} line {row[4]}: instance {name} is not in {arguments.def_file}")
        if row[0] != components[name]:
            fail(f"{arguments.power} line {row[4]}: {name} is {row[0]} here, {components[name]} in the DEF")
    netlist = Netlist(cells, outputs)

    # structure
    registers = register_names(netlist)
    inverters = output_inverters(netlist, registers)
    muxes = enable_muxes(netlist, registers)
    gated = gated_registers(netlist, registers)
    clock_cells = clock_network(netlist, registers, blocks)

    # classes
    class_of = {}
    for name, master in components.items():
        uncounted = master.startswith(("FILLER", "DECAP", "TAPCELL")) or master in blocks
        if not uncounted and name not in cells:
            fail(f"{arguments.def_file} line {component_lines[name]}: {name} is not in {arguments.netlist}")
        if name in cells and cells[name][0] != master:
            fail(f"{arguments.def_file} line {component_lines[name]}: {name} is {master}, "
                 f"{cells[name][0]} in {arguments.netlist}")
        if not uncounted and name not in power:
            fail(f"{arguments.power}: no row for {name} ({arguments.def_file} line {component_lines[name]})")
        class_of[name] = classify(name, master, blocks, registers, inverters, muxes, clock_cells)

    first_stage = {}
    if stages:
        for label, names in stages:
            for name in names:
                first_stage.setdefault(name, label)
        for name, kind in class_of.items():
            if kind not in UNCOUNTED and name not in first_stage:
                fail(f"{name} of {arguments.def_file} is in none of the stage dumps")

    def area(name):
        width, height = sizes[components[name]]
        return width * height

    lines = []
    lines.append(f"Layout   {arguments.def_file}")
    lines.append(f"Netlist  {arguments.netlist}")
    lines.append(f"Power    {arguments.power}")
    if arguments.activity:
        lines.append(f"Activity {arguments.activity}")
    lines.append("")

    # ------------------------------------------------------------------ power
    watts = defaultdict(lambda: [0.0, 0.0, 0.0])
    flavours = defaultdict(float)
    for name, (master, internal, switching, leakage, _) in power.items():
        kind = class_of[name]
        for index, value in enumerate((internal, switching, leakage)):
            watts[kind][index] += value
        if kind != "SRAM macros":
            match = FLAVOUR.search(master)
            flavours[match.group(1) if match else "other"] += leakage

    group_watts = defaultdict(lambda: [0.0, 0.0, 0.0])
    for kind, group in CLASSES:
        for index in range(3):
            group_watts[group][index] += watts[kind][index]
    standard = [sum(watts[kind][index] for kind in watts if kind != "SRAM macros") for index in range(3)]
    standard_total = sum(standard)
    if standard_total <= 0.0:
        fail(f"{arguments.power}: standard cells draw no power")
    grouped = sum(sum(group_watts[group]) for group in GROUPS) + sum(sum(watts[kind]) for kind in UNCOUNTED[:2])
    row_sum = sum(row[1] + row[2] + row[3] for name, row in power.items() if class_of[name] != "SRAM macros")
    if abs(grouped - row_sum) > 1e-9 * row_sum or abs(standard_total - row_sum) > 1e-9 * row_sum:
        fail(f"{arguments.power}: class totals {grouped:.9g} W do not add up to the rows {row_sum:.9g} W")

    section = 1
    lines.append(f"{section}. Power at SS on the workload")
    lines.append("")
    lines.append("Power of each group in mW, with its share of the standard-cell power. The internal")
    lines.append("power of a register is mostly that of its clock pin.")
    lines.append("")
    rows = []
    for group in GROUPS:
        internal, switching, leakage = (value * 1e3 for value in group_watts[group])
        total = internal + switching + leakage
        rows.append([GROUP_TITLES.get(group, group), internal, switching, leakage, total,
                     100.0 * total / (standard_total * 1e3)])
    internal, switching, leakage = (value * 1e3 for value in standard)
    rows.append(None)
    rows.append(["standard cells", internal, switching, leakage, standard_total * 1e3, 100.0])
    if counts_of(class_of, "SRAM macros"):
        sram_internal, sram_switching, sram_leakage = (value * 1e3 for value in watts["SRAM macros"])
        rows.append(["SRAM rows of the power file", sram_internal, sram_switching, sram_leakage,
                     sram_internal + sram_switching + sram_leakage, None])
    if summary is not None:
        macro = summary["macro_power_mw"]
        rows.append(["SRAMs (sign-off macro figure)", None, None, None, macro, None])
        rows.append(["design", None, None, None, standard_total * 1e3 + macro, None])
    table(lines, ["group", "internal", "switching", "leakage", "total", "share %"], rows,
          ["", ".4f", ".4f", ".4f", ".4f", ".1f"])

    lines.append("Power of each class within the groups, in mW.")
    lines.append("")
    rows = []
    for kind, group in CLASSES:
        internal, switching, leakage = (value * 1e3 for value in watts[kind])
        total = internal + switching + leakage
        rows.append([kind, internal, switching, leakage, total, 100.0 * total / (standard_total * 1e3)])
    table(lines, ["class", "internal", "switching", "leakage", "total", "share %"], rows,
          ["", ".4f", ".4f", ".4f", ".4f", ".1f"])

    lines.append("Standard-cell leakage by threshold flavour.")
    lines.append("")
    rows = [[flavour, flavours[flavour] * 1e3, 100.0 * flavours[flavour] / standard[2]]
            for flavour in ("R", "L", "SL", "other") if flavour in flavours]
    table(lines, ["flavour", "leakage mW", "share %"], rows, ["", ".4f", ".1f"])

    if summary is not None:
        expected = summary["power_mw"] - summary["macro_power_mw"]
        lines.append(f"Sign-off gives {summary['power_mw']:.3f} mW less {summary['macro_power_mw']:.3f} mW for the "
                     f"SRAMs, or {expected:.3f} mW of standard cells. The rows above add to "
                     f"{standard_total * 1e3:.3f} mW ({round(standard_total * 1e3 - expected, 4) + 0.0:+.4f} mW).")
        lines.append("")

    # ------------------------------------------------------------------ area
    counts = Counter()
    areas = defaultdict(float)
    for name, kind in class_of.items():
        counts[kind] += 1
        areas[kind] += area(name)
    placed = sum(counts[kind] for kind, _ in CLASSES)
    placed_area = sum(areas[kind] for kind, _ in CLASSES)
    direct = sum(area(name) for name, kind in class_of.items() if kind not in UNCOUNTED)
    if abs(direct - placed_area) > 1e-6 or placed + sum(counts[kind] for kind in UNCOUNTED) != len(components):
        fail("class areas or counts do not add up to the per-instance sums")

    section += 1
    lines.append(f"{section}. Cell area and count")
    lines.append("")
    lines.append("Every placed instance is counted except fill, decap and tap cells and the SRAM macros.")
    lines.append("")
    rows = [[kind, counts[kind], areas[kind], 100.0 * areas[kind] / placed_area] for kind, _ in CLASSES]
    rows.append(None)
    rows.append(["placed cells", placed, placed_area, 100.0])
    rows.append(None)
    for kind in UNCOUNTED:
        rows.append([f"({kind}, not counted)", counts[kind], areas[kind], None])
    table(lines, ["class", "cells", "area um2", "share %"], rows, ["", "d", ".3f", ".1f"])
    if summary is not None:
        lines.append(f"Sign-off gives {summary['placed_cells']} placed cells and {summary['cell_area_um2']:.3f} um2. "
                     f"The difference is {placed - summary['placed_cells']:+d} cells and "
                     f"{round(placed_area - summary['cell_area_um2'], 3) + 0.0:+.3f} um2.")
        lines.append("")

    clock_net = sorted(name for name, kind in class_of.items() if kind == "clock-net buffers")
    if clock_net:
        lines.append(f"Clock-net buffers are the buffers and inverters on clock nets that the tree did not name: "
                     f"{', '.join(clock_net[:12])}{' and more' if len(clock_net) > 12 else ''}.")
        lines.append("")

    # enable mux coverage
    enable_flops = {name for name in registers if ENABLE_FLOP.search(name)}
    ungated = enable_flops - gated
    found = set(muxes.values())
    lines.append("Enable multiplexers are the cells that drive D of an enable flop (as synthesis named it) and")
    lines.append("take that register's own output back, through buffers and at most one inverter. A mux that")
    lines.append("synthesis merged over two cells is not found, and stays in logic.")
    lines.append("")
    rows = [["enable flops", len(enable_flops), len(enable_flops & found)],
            ["  clocked through an inferred gate", len(enable_flops & gated), len(enable_flops & gated & found)],
            ["  clocked without one", len(ungated), len(ungated & found)]]
    table(lines, ["registers", "cells", "mux found"], rows, ["", "d", "d"])

    # ------------------------------------------------------------------ stages
    if stages:
        labels = [label for label, _ in stages]
        section += 1
        lines.append(f"{section}. Layout cells by stage")
        lines.append("")
        lines.append("An instance belongs to the first stage database that holds its name.")
        lines.append("")
        rows = []
        for kind in ("hold buffers", "repair buffers", "repair remap logic", "clock tree buffers", "logic"):
            for label in labels:
                members = [name for name, cell_kind in class_of.items()
                           if cell_kind == kind and first_stage[name] == label]
                if members or kind in ("hold buffers", "repair buffers"):
                    rows.append([kind, label, len(members), sum(area(name) for name in members)])
            rows.append(None)
        rows.pop()
        table(lines, ["class", "stage", "cells", "area um2"], rows, ["", "", "d", ".3f"])

    # ------------------------------------------------------------------ causes
    if causes:
        section += 1
        lines.append(f"{section}. Hold buffers by cause")
        lines.append("")
        lines.append("A buffer is followed through buffers to the endpoints it feeds, and takes the class")
        lines.append("that the stage's cause report gives those endpoints. The report settled buffers that")
        lines.append("feed logic or several endpoints by the timer, and names no buffer, so those stay")
        lines.append("without a cause here. The report column counts every buffer the stage added, also")
        lines.append("those removed later.")
        lines.append("")
        rows = []
        for label, (path, (report_classes, endpoints, settled)) in causes.items():
            macro_class = {pin.rsplit("/", 1)[0]: kind for pin, kind in endpoints.items()}
            found = Counter()
            found_area = defaultdict(float)
            for name, kind in class_of.items():
                if kind != "hold buffers" or first_stage[name] != label:
                    continue
                reached = set()
                logic = False
                for net in netlist.copies(netlist.net(name, "Y")):
                    if net in outputs and net in endpoints:
                        reached.add(endpoints[net])
                    for sink, pin in netlist.loads.get(net, []):
                        master = netlist.master(sink)
                        if master in blocks:
                            reached.add(macro_class.get(sink, "endpoint not in report"))
                        elif sink in registers:
                            reached.add(endpoints.get(f"{sink}/{pin}", "endpoint not in report"))
                        elif not (master.startswith("BUF") and pin == "A"):
                            logic = True
                cause = reached.pop() if len(reached) == 1 and not logic else "settled by the timer"
                found[cause] += 1
                found_area[cause] += area(name)
            report_classes = dict(report_classes, **{"settled by the timer": settled})
            for cause in list(report_classes) + sorted(set(found) - set(report_classes)):
                rows.append([label, cause, report_classes.get(cause), found[cause], found_area[cause]])
            rows.append(None)
        table(lines, ["stage", "cause", "report", "in layout", "area um2"], rows[:-1], ["", "", "", "d", ".3f"])

    # ------------------------------------------------------------------ masters
    section += 1
    lines.append(f"{section}. Largest masters among repair and hold buffers")
    lines.append("")
    lines.append("The fifteen masters of hold and repair buffers with the most area.")
    lines.append("")
    master_count = Counter()
    for name, kind in class_of.items():
        if kind in ("hold buffers", "repair buffers"):
            master_count[components[name]] += 1
    ranked = sorted(master_count, key=lambda master: -master_count[master] * sizes[master][0] * sizes[master][1])
    rows = [[master, master_count[master], sizes[master][0] * sizes[master][1],
             master_count[master] * sizes[master][0] * sizes[master][1]] for master in ranked[:15]]
    table(lines, ["master", "cells", "cell um2", "area um2"], rows, ["", "d", ".4f", ".3f"])

    # ------------------------------------------------------------------ gating
    if rates is not None:
        section += 1
        register_gating(lines, section, netlist, registers, gated, power, rates, roots, arguments.activity)

    text = "\n".join(lines).rstrip() + "\n"
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
