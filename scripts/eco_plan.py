#!/usr/bin/env python3
# ============================================================================
# eco_plan.py : functional ECO patch from two synthesized netlists
# ============================================================================
"""Writes the netlist edits that bring a routed layout to a new RTL.

The released and the patched RTL are both synthesized flat, and their
registers keep the RTL's names. An endpoint (register data pin, clock gate
enable, macro input or output port) is changed when its fan-in cone in the
patched netlist differs in structure from the released one. Each changed
endpoint gets the patched cone, built from nets of the layout wherever the
same structure already exists there, and from copied gates elsewhere.
Registers of the released RTL that the patched one lacks are removed, with
their scan links bridged, and gates left without loads are removed too.

The edits go to a Tcl file of eco_* commands that flow/eco1.tcl defines.
Before writing it, the edited layout netlist is simulated on random values
and every endpoint must match the patched netlist.
"""

import argparse
import gzip
import hashlib
import re
import sys
from collections import defaultdict

sys.setrecursionlimit(100000)

WIDTH = 2048
MASK_BLOCK = (1 << 256) - 1
MASK = (1 << WIDTH) - 1
PREFIX = "eco1"

# ---------------------------------------------------------------- Liberty
CELL_START = re.compile(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)")
PIN_START = re.compile(r"^\s*(?:pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)")
DIRECTION = re.compile(r"^\s*direction\s*:\s*(\w+)")
FUNCTION = re.compile(r"^\s*function\s*:\s*\"([^\"]*)\"")


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        depth = 0
        cell_depth = pin_depth = -1
        with opener(path, "rt") as handle:
            for line in handle:
                match = CELL_START.match(line)
                if match:
                    cell = cells.setdefault(match.group(1), {})
                    cell_depth = depth
                elif cell is not None:
                    match = PIN_START.match(line)
                    if match and pin is None:
                        pin = cell.setdefault(match.group(1), {"direction": None, "function": None})
                        pin_depth = depth
                    elif pin is not None:
                        match = DIRECTION.match(line)
                        if match:
                            pin["direction"] = match.group(1)
                        match = FUNCTION.match(line)
                        if match:
                            pin["function"] = match.group(1)
                depth += line.count("{") - line.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cell = None
    return cells


def compile_function(text, inputs):
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b1\b", "MASK", re.sub(r"\b0\b", "0", expression))
    for name in re.findall(r"[A-Za-z_]\w*", expression):
        if name not in inputs and name != "MASK":
            raise ValueError(f"function '{text}' names {name}")
    arguments = ", ".join(inputs)
    return eval(f"lambda {arguments}: ({expression}) & MASK", {"MASK": MASK})


# ---------------------------------------------------------------- netlists
INSTANCE = re.compile(r"^\s*([\w$]+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\\\S+|[\w$]+)\s*;", re.M)
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", re.M)
PHYSICAL = re.compile(r"(DECAP|FILLER|TAPCELL)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def register_key(name):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


class Netlist:
    def __init__(self, path, library):
        text = open(path).read()
        self.path = path
        self.cells = {}
        self.inputs = []
        self.outputs = []
        for direction, high, low, name in PORT.findall(text):
            name = plain(name)
            bits = [name] if high == "" else [f"{name}[{i}]" for i in range(int(low), int(high) + 1)]
            (self.inputs if direction == "input" else self.outputs).extend(bits)
        if ASSIGN.search(text):
            raise SystemExit(f"{path}: assign statements are not handled")
        for master, name, body in INSTANCE.findall(text):
            if master in KEYWORDS or PHYSICAL.match(master):
                continue
            if master not in library:
                raise SystemExit(f"{path}: cell {master} of {plain(name)} is in no Liberty file")
            pins = {}
            for pin, net in PIN.findall(body):
                if net.startswith("{"):
                    bits = [plain(bit) for bit in net.strip("{} \n").split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
                elif net.strip():
                    pins[pin] = plain(net)
            self.cells[plain(name)] = (master, pins)
        self.library = library
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if self.direction(master, pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port in self.outputs:
            self.loads[port].append(("PORT", port))

    def direction(self, master, pin):
        entry = self.library[master].get(pin.split("[")[0])
        if entry is None:
            raise SystemExit(f"{self.path}: {master} has no pin {pin}")
        return entry["direction"]


def pin_direction(library, master, pin):
    entry = library[master].get(pin.split("[")[0])
    return entry["direction"] if entry else None


def kind(master):
    if master.startswith(("DFF", "SDF")):
        return "flop"
    if master.startswith("ICG"):
        return "gate"
    if master.startswith(("fakeram", "fakeregfile")):
        return "macro"
    if master.startswith(("DHL", "DLL")):
        return "latch"
    return "logic"


# ---------------------------------------------------------------- random values
# Each leaf gets blocks of random bits at several densities, so that
# conditions on many bits at once (a full pool, an all-ones count) occur.
DENSITIES = [(1, 0), (1, 0), (2, 0), (2, 1), (3, 0), (3, 1), (5, 0), (5, 1)]


def leaf_value(key):
    value = 0
    block = 0
    for index, (words, inverted) in enumerate(DENSITIES):
        bits = MASK_BLOCK
        for word in range(words):
            digest = hashlib.sha256(f"{key}/{index}/{word}".encode()).digest()
            bits &= int.from_bytes(digest, "little")
        if inverted:
            bits ^= MASK_BLOCK
        value |= bits << (256 * index)
    return value


class Simulator:
    def __init__(self, netlist, held=None):
        self.netlist = netlist
        self.held = held or {}
        self.values = {"1'b0": 0, "1'b1": MASK}
        self.functions = {}

    def leaf(self, key):
        return leaf_value(key)

    def constant(self, value):
        return value

    def register(self, key, pin):
        state = leaf_value("reg:" + key)
        return (~state & MASK) if pin == "QN" else state

    def combine(self, function, values):
        return function(*values)

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.functions:
            cell = self.netlist.library[master]
            inputs = sorted(name for name, entry in cell.items() if entry["direction"] == "input")
            text = cell[pin]["function"]
            if text is None:
                raise SystemExit(f"{master}/{pin} has no function")
            self.functions[key] = (compile_function(text, inputs), inputs)
        return self.functions[key]

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [(net, False)]
        open_nets = set()
        while stack:
            current, expanded = stack.pop()
            if current in self.values:
                continue
            driver = self.netlist.driver.get(current)
            if driver is None:
                if current in self.held:
                    self.values[current] = self.constant(self.held[current])
                elif current in self.netlist.inputs:
                    self.values[current] = self.leaf("port:" + current)
                else:
                    self.values[current] = 0
                continue
            name, pin = driver
            master, pins = self.netlist.cells[name]
            role = kind(master)
            if role == "flop":
                self.values[current] = self.register(register_key(name), pin)
                continue
            if role != "logic":
                self.values[current] = self.leaf(f"{role}:{name}/{pin}")
                continue
            function, inputs = self.function(master, pin)
            nets = [pins.get(i, "1'b0") for i in inputs]
            if expanded:
                self.values[current] = self.combine(function, [self.values[n] for n in nets])
                open_nets.discard(current)
                continue
            open_nets.add(current)
            stack.append((current, True))
            for other in nets:
                if other not in self.values:
                    if other in open_nets:
                        raise SystemExit(f"{self.netlist.path}: loop through {other}")
                    stack.append((other, False))
        return self.values[net]


class Support(Simulator):
    """Bloom filter of the leaves (or the registers of a set) that a net depends on."""

    def __init__(self, netlist, held, registers):
        super().__init__(netlist, held)
        self.values = {"1'b0": 0, "1'b1": 0}
        self.registers = registers

    def leaf(self, key):
        if self.registers is not None and (not key.startswith("reg:") or key[4:] not in self.registers):
            return 0
        digest = hashlib.sha256(key.encode()).digest()
        return sum(1 << (int.from_bytes(digest[2 * i:2 * i + 2], "little") % 8192) for i in range(3))

    def constant(self, value):
        return 0

    def register(self, key, pin):
        return self.leaf("reg:" + key)

    def combine(self, function, values):
        result = 0
        for value in values:
            result |= value
        return result


# ---------------------------------------------------------------- structure
class Structure:
    """Hash of a net's fan-in cone, blind to gate and net names."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.hashes = {"1'b0": "const0", "1'b1": "const1"}

    def leaf(self, net):
        driver = self.netlist.driver.get(net)
        if driver is None:
            return "port:" + net if net in self.netlist.inputs else "open"
        name, pin = driver
        master, _ = self.netlist.cells[name]
        role = kind(master)
        if role == "flop":
            return f"reg:{register_key(name)}/{pin}"
        if role != "logic":
            return f"{role}:{name}/{pin}"
        return None

    def of(self, net):
        if net in self.hashes:
            return self.hashes[net]
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in self.hashes:
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.hashes[current] = leaf
                continue
            name, pin = self.netlist.driver[current]
            master, pins = self.netlist.cells[name]
            inputs = sorted((p, n) for p, n in pins.items() if self.netlist.direction(master, p) == "input")
            if expanded:
                text = master + "/" + pin + "(" + ",".join(p + "=" + self.hashes[n] for p, n in inputs) + ")"
                self.hashes[current] = hashlib.sha1(text.encode()).hexdigest()
                continue
            stack.append((current, True))
            stack.extend((n, False) for _, n in inputs if n not in self.hashes)
        return self.hashes[net]


# ---------------------------------------------------------------- endpoints
def endpoints(netlist):
    """Endpoint -> net, keyed the same way in every netlist."""
    points = {}
    for name, (master, pins) in netlist.cells.items():
        role = kind(master)
        if role == "flop":
            points["reg:" + register_key(name) + "/D"] = pins.get("D", "1'b0")
        elif role == "macro":
            for pin, net in pins.items():
                if netlist.direction(master, pin) == "input" and pin not in ("clk", "wclk", "rclk"):
                    points[f"macro:{name}/{pin}"] = net
        elif role == "latch":
            raise SystemExit(f"{netlist.path}: latch {name} is not handled")
    for port in netlist.outputs:
        driver = port
        points["port:" + port] = driver
    return points


def clock_gates(netlist):
    """Clock gate name -> sorted tuple of the register keys it clocks."""
    gated = defaultdict(list)
    for name, (master, pins) in netlist.cells.items():
        if kind(master) == "flop":
            driver = netlist.driver.get(pins.get("CLK"))
            if driver and kind(netlist.cells[driver[0]][0]) == "gate":
                gated[driver[0]].append(register_key(name))
    return {gate: tuple(sorted(regs)) for gate, regs in gated.items()}


def clock_source(netlist, net):
    """First clock gate or non-buffer driver above a net, through buffers and inverters."""
    seen = 0
    while True:
        driver = netlist.driver.get(net)
        if driver is None:
            return "port:" + net
        name, _ = driver
        master, pins = netlist.cells[name]
        if kind(master) == "logic" and re.match(r"(BUF|INV|CKINV|HB)", master) and seen < 64:
            net = pins["A"]
            seen += 1
            continue
        return name


# ---------------------------------------------------------------- plan
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("released", help="synthesized netlist of the released RTL")
    parser.add_argument("patched", help="synthesized netlist of the patched RTL")
    parser.add_argument("layout", help="netlist written from the released layout")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--hold", action="append", default=[], help="PORT=0|1 held in the layout netlist")
    parser.add_argument("--reuse", action="store_true", help="take layout nets of equal values")
    parser.add_argument("--flop", default="SDFHx1_ASAP7_75t_R", help="scan flop for new registers")
    parser.add_argument("--out", required=True, help="Tcl file of eco_* commands")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    old = Netlist(args.released, library)
    new = Netlist(args.patched, library)
    lay = Netlist(args.layout, library)
    held = {}
    for item in args.hold:
        port, value = item.split("=")
        held[port] = MASK if value == "1" else 0
    report = []

    # registers by key
    def registers(netlist):
        return {register_key(n): n for n, (m, _) in netlist.cells.items() if kind(m) == "flop"}
    old_regs, new_regs, lay_regs = registers(old), registers(new), registers(lay)
    missing = sorted(set(old_regs) - set(lay_regs))
    if missing:
        raise SystemExit(f"registers of the released netlist missing in the layout: {missing[:5]}")
    added_regs = sorted(set(new_regs) - set(old_regs))
    removed_regs = sorted(set(old_regs) - set(new_regs))

    # clock gates paired through the registers that both netlists clock from them
    old_gates, new_gates = clock_gates(old), clock_gates(new)
    old_gate_of = {reg: gate for gate, regs in old_gates.items() for reg in regs}
    gate_pair = {}
    for gate, regs in sorted(new_gates.items()):
        pairs = {old_gate_of[reg] for reg in regs if reg in old_gate_of}
        if len(pairs) != 1:
            raise SystemExit(f"clock gate {gate} of the patched netlist pairs with {sorted(pairs)[:4]}")
        gate_pair[gate] = pairs.pop()
    if len(set(gate_pair.values())) != len(gate_pair):
        raise SystemExit("two clock gates of the patched netlist pair with one released gate")
    report.append(f"clock gates: {len(old_gates)} released, {len(new_gates)} patched, all paired")

    # structure and values
    new_values = Simulator(new, held)
    new_support = Support(new, held, set(added_regs))
    lay_support = Support(lay, held, set(removed_regs))
    lay_values = Simulator(lay, held)

    def keyed(netlist, points):
        for name, (master, pins) in netlist.cells.items():
            if kind(master) == "gate":
                pair = gate_pair.get(name, name) if netlist is new else name
                points[f"gate:{pair}/ENA"] = pins.get("ENA", "1'b0")
        return points
    new_points = keyed(new, endpoints(new))
    lay_points = keyed(lay, endpoints(lay))

    # changed endpoints: other values in the patched netlist than in the layout
    changed = []
    for point, net in sorted(new_points.items()):
        if point.startswith("port:scan_out"):
            continue
        if point.startswith("reg:") and point[4:-2] in added_regs:
            changed.append(point)
            continue
        if point not in lay_points:
            raise SystemExit(f"endpoint {point} of the patched netlist is not in the layout")
        if new_values.value(net) != lay_values.value(lay_points[point]) or \
                new_support.value(net) or lay_support.value(lay_points[point]):
            changed.append(point)
    report.append(f"endpoints: {len(new_points)}, changed: {len(changed)}")
    report.append(f"registers added: {len(added_regs)}, removed: {len(removed_regs)}")

    # layout nets whose values pair them with patched nets, for --reuse
    reusable = {}
    lay_leaves, new_leaves = Support(lay, held, None), Support(new, held, None)
    if args.reuse:
        clock_nets = {pins.get("CLK") for _, (master, pins) in lay.cells.items()}
        for net, (name, pin) in sorted(lay.driver.items()):
            master = lay.cells[name][0]
            if kind(master) not in ("logic", "flop") or net in clock_nets or net in lay.outputs:
                continue
            if re.match(r"(BUF|HB|INV)", master) and kind(master) == "logic":
                continue
            value = lay_values.value(net)
            low = value & MASK_BLOCK
            high = (value >> 256) & MASK_BLOCK
            if not all(16 <= bin(v).count("1") <= 240 for v in (low, high)):
                continue
            reusable.setdefault((value, lay_leaves.value(net)), net)
        report.append(f"layout nets open to reuse: {len(reusable)}")

    # ---------------------------------------------------------------- edits
    commands = []
    counter = {"cell": 0, "net": 0}
    resolved = {}
    new_cells = []
    lay_edit_cells = {n: (m, dict(p)) for n, (m, p) in lay.cells.items()}

    def fresh(kind_name):
        counter[kind_name] += 1
        return f"{PREFIX}_{'g' if kind_name == 'cell' else 'n'}{counter[kind_name]}"

    flop_names = {}
    for key in added_regs:
        name = new_regs[key]
        flop_names[key] = name
        qn = fresh("net")
        commands.append(f"eco_net {qn}")
        source = clock_source(new, new.cells[name][1]["CLK"])
        source = gate_pair.get(source, source)
        commands.append(f"eco_flop {{{name}}} {args.flop} {{{source}}} {qn}")
        lay_edit_cells[name] = (args.flop, {"QN": qn})
        new_cells.append(name)
        resolved[new.cells[name][1].get("QN")] = qn

    def resolve(net):
        """Layout net that carries the patched netlist's net."""
        if net in ("1'b0", "1'b1"):
            return tie(net)
        if net in resolved:
            return resolved[net]
        driver = new.driver.get(net)
        if driver is None:
            if net in new.inputs:
                result = port_buffer_net(net)
            else:
                raise SystemExit(f"patched net {net} has no driver")
        else:
            name, pin = driver
            master, pins = new.cells[name]
            role = kind(master)
            if role == "flop":
                key = register_key(name)
                if key in lay_regs and key not in removed_regs:
                    result = lay.cells[lay_regs[key]][1].get(pin)
                    if result is None:
                        raise SystemExit(f"layout register {lay_regs[key]} has no {pin}")
                else:
                    raise SystemExit(f"register {name} is not in the layout")
            elif role == "macro":
                result = lay.cells[name][1][pin]
            elif role == "gate":
                result = lay.cells[gate_pair.get(name, name)][1][pin]
            else:
                value = (new_values.value(net), new_leaves.value(net)) if args.reuse else None
                if value in reusable:
                    result = reusable[value]
                else:
                    cell = fresh("cell")
                    result = fresh("net")
                    resolved[net] = result
                    commands.append(f"eco_net {result}")
                    commands.append(f"eco_cell {cell} {master}")
                    connections = {pin: result}
                    for input_pin, input_net in sorted(pins.items()):
                        if new.direction(master, input_pin) == "input":
                            connections[input_pin] = resolve(input_net)
                    for p, n in sorted(connections.items()):
                        commands.append(f"eco_connect {cell} {p} {{{n}}}")
                    lay_edit_cells[cell] = (master, connections)
                    new_cells.append(cell)
        resolved[net] = result
        return result

    ties = {}

    def tie(constant):
        if constant not in ties:
            cell = fresh("cell")
            net = fresh("net")
            master = "TIEHIx1_ASAP7_75t_R" if constant == "1'b1" else "TIELOx1_ASAP7_75t_R"
            pin = "H" if constant == "1'b1" else "L"
            commands.append(f"eco_net {net}")
            commands.append(f"eco_cell {cell} {master}")
            commands.append(f"eco_connect {cell} {pin} {{{net}}}")
            lay_edit_cells[cell] = (master, {pin: net})
            new_cells.append(cell)
            ties[constant] = net
        return ties[constant]

    def port_buffer_net(port):
        # the first buffer behind the port, as every port meets one
        for name, pin in lay.loads.get(port, []):
            master = lay.cells[name][0]
            if master.startswith("BUF"):
                return lay.cells[name][1]["Y"]
        raise SystemExit(f"input {port} meets no buffer in the layout")

    rewired = []
    for point in changed:
        target = resolve(new_points[point])
        if point.startswith("reg:"):
            key = point[4:-2]
            name = flop_names.get(key) or lay_regs[key]
            rewired.append((name, "D", target))
        elif point.startswith("gate:"):
            rewired.append((point[5:-4], "ENA", target))
        elif point.startswith("macro:"):
            name, pin = point[6:].rsplit("/", 1)
            rewired.append((name, pin, target))
        else:
            port = point[5:]
            drivers = [(n, p) for n, p in lay.cells.items() if False]
            found = None
            net = None
            for name, (master, pins) in lay.cells.items():
                if master.startswith("BUF") and pins.get("Y") == port:
                    found = name
            if found is None:
                raise SystemExit(f"output {port} is driven by no buffer in the layout")
            rewired.append((found, "A", target))
    for name, pin, target in rewired:
        commands.append(f"eco_connect {{{name}}} {pin} {{{target}}}")
        lay_edit_cells[name][1][pin] = target

    # removed registers, with the scan link bridged over each
    removed_flops = [lay_regs[key] for key in removed_regs]

    # dead gates: repeat until every remaining logic gate drives a load
    def live_loads(cells, kept=()):
        loads = defaultdict(int)
        for net in kept:
            loads[net] += 1
        for name, (master, pins) in cells.items():
            for pin, net in pins.items():
                if pin_direction(library, master, pin) == "input":
                    loads[net] += 1
        for port in lay.outputs:
            loads[port] += 1
        return loads

    removed_cells = []

    def sweep(kept=()):
        while True:
            loads = live_loads(lay_edit_cells, kept)
            dead = []
            for name, (master, pins) in lay_edit_cells.items():
                if kind(master) != "logic" or name.startswith(PREFIX):
                    continue
                if any(net in lay.inputs for net in pins.values()):
                    continue
                outputs = [net for pin, net in pins.items() if pin_direction(library, master, pin) == "output"]
                if outputs and all(loads[net] == 0 for net in outputs) and any(
                        lay.loads.get(net) for net in outputs):
                    dead.append(name)
            if not dead:
                return
            for name in dead:
                del lay_edit_cells[name]
                removed_cells.append(name)

    # Removed registers go first, so that the gates of their data cones
    # fall dead. Whatever still reads a removed register's output is then
    # on its scan link, and takes that register's scan input instead.
    bridge = {}
    for name in removed_flops:
        master, pins = lay_edit_cells.pop(name)
        if pins.get("QN") in lay.outputs:
            raise SystemExit(f"removed register {name} drives a port")
        bridge[pins.get("QN")] = pins.get("SI")
        removed_cells.append(name)
    # The scan inputs of removed registers keep their drivers (buffers on
    # the scan path among them) until the links are bridged.
    sweep(kept=set(bridge.values()))
    links = []

    def bridged(net):
        while net in bridge:
            net = bridge[net]
        return net

    for other, (other_master, other_pins) in sorted(lay_edit_cells.items()):
        for pin, net in sorted(other_pins.items()):
            if net in bridge and pin_direction(library, other_master, pin) == "input":
                other_pins[pin] = bridged(net)
                commands.append(f"eco_connect {{{other}}} {pin} {{{other_pins[pin]}}}")
                links.append(f"  {other}/{pin} now on {other_pins[pin]}")
    sweep()
    for name in removed_cells:
        commands.append(f"eco_remove {{{name}}}")
    report.append(f"cells added: {len(new_cells)} ({len(added_regs)} registers), removed: {len(removed_cells)} "
                  f"({len(removed_flops)} registers)")

    # ---------------------------------------------------------------- self-check
    edited = Netlist.__new__(Netlist)
    edited.path = "edited layout"
    edited.cells = lay_edit_cells
    edited.inputs = lay.inputs
    edited.outputs = lay.outputs
    edited.library = library
    edited.driver = {}
    edited.loads = defaultdict(list)
    for name, (master, pins) in edited.cells.items():
        for pin, net in pins.items():
            if pin_direction(library, master, pin) == "output":
                edited.driver[net] = (name, pin)
    edited_values = Simulator(edited, held)
    errors = []
    for point, net in sorted(new_points.items()):
        if point.startswith("port:scan_out"):
            continue
        if point.startswith("reg:"):
            key = point[4:-2]
            name = flop_names.get(key) or lay_regs[key]
            target = edited.cells[name][1].get("D")
        elif point.startswith("gate:"):
            target = edited.cells[point[5:-4]][1].get("ENA")
        elif point.startswith("macro:"):
            name, pin = point[6:].rsplit("/", 1)
            target = edited.cells[name][1].get(pin)
        else:
            target = point[5:]
        if target is None or edited_values.value(target) != new_values.value(net):
            errors.append(point)
    report.append(f"self-check: {len(new_points)} endpoints simulated on {WIDTH} random states, "
                  f"{len(errors)} differ")
    if errors:
        for point in errors[:20]:
            report.append(f"  differs: {point}")

    with open(args.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
        handle.write("changed endpoints:\n")
        for point in changed:
            handle.write(f"  {point}\n")
        handle.write("scan links over removed registers:\n")
        handle.write("\n".join(links) + "\n")
        handle.write("removed cells:\n")
        for name in removed_cells:
            handle.write(f"  {name}\n")
    print("\n".join(report))
    if errors:
        raise SystemExit("the edited layout netlist does not match the patched netlist")
    with open(args.out, "w") as handle:
        handle.write(f"# Written by scripts/eco_plan.py from {args.released}, {args.patched} and {args.layout}\n")
        handle.write("\n".join(commands) + "\n")


if __name__ == "__main__":
    main()
