#!/usr/bin/env python3
# ============================================================================
# scan_flush.py : scan chain trace and flush simulation of a netlist
# ============================================================================

import argparse
import json
import re
import shutil
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

CHAINS = 8
RISING_SCAN_FLOP = re.compile(r"^SDFH")
ANY_SCAN_FLOP = re.compile(r"^SDF")
PASS_CELL = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTING = re.compile(r"^(INV|CKINV)")
VARIANTS = ("L", "SL")
MODEL_FILES = ("asap7sc7p5t_*.v", "empty.v")


class NetlistError(Exception):
    pass


# ---------------------------------------------------------------- netlist reading
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<directive>`[A-Za-z_]+[^\n]*)
  | (?P<punct>[()\[\]{},;.:=#~])
""", re.VERBOSE | re.DOTALL)


def tokens(text):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"line {line}: unreadable text {text[position:position + 30]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment", "directive"):
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
        yield kind, value
    if position != len(text):
        raise NetlistError(f"unreadable text at the end: {text[position:position + 30]!r}")


class Netlist:
    def __init__(self, path):
        self.path = Path(path)
        self.module = None
        self.ports = {}                      # port bit -> direction
        self.instances = {}                  # name -> (master, {pin: net})
        self.aliases = []                    # (target, source) of assign statements
        self.read()
        self.sinks = defaultdict(list)       # net -> [(instance, pin)]
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if isinstance(net, tuple):
                    for position, part in enumerate(net):
                        self.sinks[part].append((name, f"{pin}[{len(net) - 1 - position}]"))
                elif net is not None:
                    self.sinks[net].append((name, pin))
        self.alias_sinks = defaultdict(list)
        self.alias_driver = {}
        for target, source in self.aliases:
            self.alias_sinks[source].append(target)
            self.alias_driver[target] = source

    def read(self):
        stream = list(tokens(self.path.read_text()))
        index = 0
        modules = 0

        def expect(value):
            nonlocal index
            if stream[index][1] != value:
                raise NetlistError(f"expected {value!r}, found {stream[index][1]!r} in {self.path}")
            index += 1

        def net_expression():
            # a name, a bit of a bus, a constant, a concatenation or nothing
            nonlocal index
            kind, value = stream[index]
            if value == ")":
                return None
            if value == "{":
                index += 1
                parts = [net_expression()]
                while stream[index][1] == ",":
                    index += 1
                    parts.append(net_expression())
                expect("}")
                return tuple(parts)
            if kind == "constant":
                index += 1
                return "'" + value
            if kind not in ("name", "escaped"):
                raise NetlistError(f"connection {value!r} in {self.path} is not a net name")
            index += 1
            if stream[index][1] == "[":
                bit = stream[index + 1][1]
                if stream[index + 2][1] != "]":
                    raise NetlistError(f"part select of {value} in {self.path}")
                index += 3
                return f"{value}[{bit}]"
            return value

        while index < len(stream):
            kind, value = stream[index]
            if value == "module":
                modules += 1
                if modules > 1:
                    raise NetlistError(f"{self.path} holds more than one module; a flat netlist is expected")
                self.module = stream[index + 1][1]
                while stream[index][1] != ";":
                    index += 1
                index += 1
            elif value in ("input", "output", "inout", "wire"):
                direction = value
                index += 1
                width = None
                if stream[index][1] == "[":
                    high, low = int(stream[index + 1][1]), int(stream[index + 3][1])
                    width = (high, low)
                    index += 5
                while True:
                    name = stream[index][1]
                    index += 1
                    if direction != "wire":
                        if width is None:
                            self.ports[name] = direction
                        else:
                            for bit in range(min(width), max(width) + 1):
                                self.ports[f"{name}[{bit}]"] = direction
                    if stream[index][1] == ",":
                        index += 1
                        continue
                    expect(";")
                    break
            elif value == "assign":
                index += 1
                target = net_expression()
                expect("=")
                source = net_expression()
                expect(";")
                self.aliases.append((target, source))
            elif value == "endmodule":
                index += 1
            elif kind in ("name", "escaped"):
                master = value
                index += 1
                if stream[index][1] == "#":
                    raise NetlistError(f"parameterised instance of {master} in {self.path}")
                name = stream[index][1]
                index += 1
                expect("(")
                pins = {}
                while stream[index][1] != ")":
                    if stream[index][1] != ".":
                        raise NetlistError(f"instance {name} in {self.path} connects pins by order")
                    pin = stream[index + 1][1]
                    index += 2
                    expect("(")
                    pins[pin] = net_expression()
                    expect(")")
                    if stream[index][1] == ",":
                        index += 1
                expect(")")
                expect(";")
                if name in self.instances:
                    raise NetlistError(f"instance {name} appears twice in {self.path}")
                self.instances[name] = (master, pins)
            else:
                raise NetlistError(f"unexpected {value!r} in {self.path}")
        if self.module is None:
            raise NetlistError(f"no module in {self.path}")


# ---------------------------------------------------------------- chain trace
class Trace:
    def __init__(self, netlist):
        self.netlist = netlist
        self.chains = []
        self.errors = []
        self.scan_flops = sorted(name for name, (master, _) in netlist.instances.items()
                                 if ANY_SCAN_FLOP.match(master))
        self.drivers = {pins["Y"]: name for name, (master, pins) in netlist.instances.items()
                        if PASS_CELL.match(master) and pins.get("Y") is not None}
        for k in range(CHAINS):
            self.chains.append(self.follow(k))
        self.check_cover()
        self.check_enables()

    def forward(self, net):
        # SI pins and ports reached from net through buffers, inverters and
        # assigns, each with the number of inverters on the way
        reached = []
        seen = {net}
        pending = [(net, 0, [])]
        while pending:
            current, inversions, cells = pending.pop()
            if current in self.netlist.ports and self.netlist.ports[current] == "output":
                reached.append(("port", current, inversions, cells))
            for name, pin in self.netlist.sinks.get(current, ()):
                master, pins = self.netlist.instances[name]
                if ANY_SCAN_FLOP.match(master) and pin == "SI":
                    reached.append(("flop", name, inversions, cells))
                elif PASS_CELL.match(master) and pin == "A":
                    output = pins.get("Y")
                    if output is not None and output not in seen:
                        seen.add(output)
                        step = 1 if INVERTING.match(master) else 0
                        pending.append((output, inversions + step, cells + [name]))
            for target in self.netlist.alias_sinks.get(current, ()):
                if target not in seen:
                    seen.add(target)
                    pending.append((target, inversions, cells))
        return reached

    def follow(self, k):
        start = f"scan_in[{k}]"
        end = f"scan_out[{k}]"
        chain = {"chain": k, "flops": [], "inverters": 0, "cells": 0, "complete": False}
        if self.netlist.ports.get(start) != "input" or self.netlist.ports.get(end) != "output":
            self.errors.append(f"chain {k}: port {start} or {end} is missing")
            return chain
        net = start
        on_chain = set()
        while True:
            reached = list({hop[1]: hop for hop in reversed(self.forward(net))
                            if hop[0] == "flop" or hop[1].startswith("scan_out[")}.values())
            where = f"after {len(chain['flops'])} flops at net {net}"
            if not reached:
                self.errors.append(f"chain {k}: broken {where}, no scan flop SI or scan_out follows")
                return chain
            if len(reached) > 1:
                names = ", ".join(hop[1] for hop in reached[:4])
                self.errors.append(f"chain {k}: forks {where} into {names}")
                return chain
            kind, name, inversions, cells = reached[0]
            chain["inverters"] += inversions
            chain["cells"] += len(cells)
            if kind == "port":
                if name != end:
                    self.errors.append(f"chain {k}: reaches {name} {where}")
                    return chain
                break
            master = self.netlist.instances[name][0]
            if not RISING_SCAN_FLOP.match(master):
                self.errors.append(f"chain {k}: flop {name} is a {master}, not a rising-edge SDFH flop")
                return chain
            if name in on_chain:
                self.errors.append(f"chain {k}: loops back to {name} {where}")
                return chain
            on_chain.add(name)
            chain["flops"].append(name)
            net = self.netlist.instances[name][1].get("QN")
            if net is None:
                self.errors.append(f"chain {k}: flop {name} has no QN net")
                return chain
        if not chain["flops"]:
            self.errors.append(f"chain {k}: no flop between {start} and {end}")
            return chain
        chain["complete"] = True
        return chain

    def check_cover(self):
        owner = {}
        for chain in self.chains:
            for name in chain["flops"]:
                if name in owner:
                    self.errors.append(f"flop {name} is on chains {owner[name]} and {chain['chain']}")
                owner[name] = chain["chain"]
        if all(chain["complete"] for chain in self.chains):
            missing = [name for name in self.scan_flops if name not in owner]
            if missing:
                self.errors.append(f"{len(missing)} scan flops are on no chain, first {missing[0]}")

    def check_enables(self):
        # SE of every chained flop comes from scan_en through buffers or an
        # even number of inverters
        wrong = []
        for chain in self.chains:
            for name in chain["flops"]:
                net = self.netlist.instances[name][1].get("SE")
                inversions = 0
                for _ in range(64):
                    if net == "scan_en" or net is None:
                        break
                    if net in self.netlist.alias_driver:
                        net = self.netlist.alias_driver[net]
                        continue
                    driver = self.drivers.get(net)
                    if driver is None:
                        net = None
                        break
                    master, pins = self.netlist.instances[driver]
                    inversions += 1 if INVERTING.match(master) else 0
                    net = pins.get("A")
                if net != "scan_en" or inversions % 2:
                    wrong.append(name)
        if wrong:
            self.errors.append(f"{len(wrong)} chained flops have SE off scan_en, first {wrong[0]}")

    def summary(self):
        rows = []
        for chain in self.chains:
            flops = chain["flops"]
            rows.append({
                "chain": chain["chain"],
                "length": len(flops),
                "inverters": chain["inverters"],
                "cells": chain["cells"],
                "invert": (len(flops) + chain["inverters"]) % 2,
                "first": flops[0] if flops else "",
                "last": flops[-1] if flops else "",
                "complete": chain["complete"],
            })
        return rows


def write_report(path, netlist, trace):
    lines = [f"scan flops   {len(trace.scan_flops)}",
             "",
             f"{'chain':>5} {'flops':>7} {'inverters':>9} {'buffers':>7} {'invert':>6}  first flop",
             ]
    for row in trace.summary():
        buffers = row["cells"] - row["inverters"]
        state = row["first"] if row["complete"] else "(incomplete)"
        lines.append(f"{row['chain']:>5} {row['length']:>7} {row['inverters']:>9} {buffers:>7} {row['invert']:>6}  {state}")
    lines.append("")
    lines += [f"ERROR trace: {error}" for error in trace.errors] or ["trace clean"]
    Path(path).write_text("\n".join(lines) + "\n")
    return lines


# ---------------------------------------------------------------- damaged copies
def damage(netlist_path, mode, spec, output):
    netlist = Netlist(netlist_path)
    trace = Trace(netlist)
    chain, position = (int(value) for value in spec.split(":"))
    flops = trace.chains[chain]["flops"]
    if not trace.chains[chain]["complete"] or not 2 <= position <= len(flops):
        raise NetlistError(f"chain {chain} has no flop {position} after a first one to damage")
    victim = flops[position - 1]
    text = Path(netlist_path).read_text()
    if mode == "cut":
        text = rewire(text, victim, "SI", "scan_flush_cut", declare=True)
        change = f"SI of {victim} on the undriven net scan_flush_cut"
    elif mode == "skip":
        # The flop before leaves the chain, its SI on its own QN as before stitching
        before = flops[position - 2]
        fed_before = netlist.instances[before][1]["SI"]
        text = rewire(text, victim, "SI", fed_before)
        text = rewire(text, before, "SI", netlist.instances[before][1]["QN"])
        change = f"SI of {victim} on {fed_before}, {before} off the chain"
    else:
        text = rewire(text, victim, "SE", "scan_flush_enable", declare=True)
        change = f"SE of {victim} on the undriven net scan_flush_enable"
    Path(output).write_text(text)
    return f"chain {chain}, flop {position} of {len(flops)}: {change}"


def rewire(text, instance, pin, net, declare=False):
    name = ("\\" + instance + " ") if needs_escape(instance) else instance
    pattern = re.compile(r"\s" + re.escape(name) + r"\s*\([^;]*?\." + pin + r"\(\s*([^)]*?)\s*\)", re.DOTALL)
    matches = list(pattern.finditer(text))
    if len(matches) != 1:
        raise NetlistError(f"instance {instance} found {len(matches)} times in the text")
    match = matches[0]
    line = text.rfind("\n", 0, match.start()) + 1
    extra = f" wire {net};\n" if declare else ""
    return text[:line] + extra + text[line:match.start(1)] + net_text(net) + text[match.end(1):]


def needs_escape(name):
    return not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name)


def net_text(net):
    match = re.fullmatch(r"(.*)\[(\d+)\]", net)
    if match and not needs_escape(match.group(1)):
        return net
    return ("\\" + net + " ") if needs_escape(net) else net


# ---------------------------------------------------------------- simulation
def write_package(path, rows):
    lengths = ", ".join(str(row["length"]) for row in rows)
    inverts = ", ".join(f"1'b{row['invert']}" for row in rows)
    Path(path).write_text(
        "// Written by scripts/scan_flush.py from the chain trace\n"
        "package oxb_scan_chains_pkg;\n"
        f"  localparam int CHAIN_LENGTH [{CHAINS}] = '{{{lengths}}};\n"
        f"  localparam bit CHAIN_INVERT [{CHAINS}] = '{{{inverts}}};\n"
        "endpackage\n")


def cell_models(cells_dir, out_dir):
    # The kit has RVT models only. The other flavours share their function,
    # so copies renamed to _L and _SL are made at run time.
    files = sorted(path for pattern in MODEL_FILES for path in Path(cells_dir).glob(pattern))
    if not files:
        raise NetlistError(f"no cell models in {cells_dir}")
    out_dir.mkdir(parents=True, exist_ok=True)
    models = [str(path) for path in files]
    for flavour in VARIANTS:
        for path in files:
            text = re.sub(r"\b(\w+)_ASAP7_75t_R\b", rf"\1_ASAP7_75t_{flavour}", path.read_text())
            copy = out_dir / f"{path.stem}_{flavour}.v"
            copy.write_text(text)
            models.append(str(copy))
    return models


def simulate(args, netlist_path, rows, out_dir):
    package = out_dir / "oxb_scan_chains_pkg.sv"
    write_package(package, rows)
    models = cell_models(args.cells, out_dir / "cells")
    command = args.sim.split() + models + args.macros + [str(netlist_path), str(package), args.bench]
    (out_dir / "sim.cmd").write_text(" ".join(command) + "\n")
    log_path = out_dir / "sim.log"
    started = time.time()
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
        code = result.returncode
    except subprocess.TimeoutExpired:
        return [f"simulation: no end within {args.timeout} s"], time.time() - started
    except OSError as error:
        return [f"simulation: {error}"], time.time() - started
    log = log_path.read_text(errors="replace").splitlines()
    errors = [f"simulation: {line.strip()[6:].strip()}" for line in log if line.startswith("ERROR")][:20]
    seen = {int(line.split()[1]) for line in log if re.match(r"CHAIN \d+ ", line)}
    for line in log:
        if re.match(r"CHAIN \d+ ", line):
            print(line)
    if code != 0:
        errors.append(f"simulation: exit code {code}")
    if "SCAN FLUSH PASS" not in log:
        errors.append("simulation: no SCAN FLUSH PASS line")
    if seen != set(range(CHAINS)):
        errors.append(f"simulation: reports for chains {sorted(seen)} only")
    return errors, time.time() - started


# ---------------------------------------------------------------- commands
def check(args):
    out_dir = Path(args.out)
    out_dir.mkdir(parents=True, exist_ok=True)
    started = time.time()

    # The trace and the simulation read one copy, which a new layout run
    # cannot change under them.
    copy = out_dir / "netlist.v"
    shutil.copyfile(args.netlist, copy)
    print(f"netlist      {args.netlist}")
    netlist = Netlist(copy)
    trace = Trace(netlist)
    rows = trace.summary()
    for line in write_report(out_dir / "chains.rpt", netlist, trace):
        if not line.startswith("ERROR"):
            print(line)
    print(f"trace took {time.time() - started:.1f} s")
    (out_dir / "chains.json").write_text(json.dumps(rows, indent=1) + "\n")
    errors = [f"trace: {error}" for error in trace.errors]

    if args.trace_only:
        pass
    elif args.expect:
        rows = json.loads(Path(args.expect).read_text())
        print(f"simulating the lengths of {args.expect}")
        sim_errors, seconds = simulate(args, copy, rows, out_dir)
        errors += sim_errors
        print(f"simulation took {seconds:.0f} s")
    elif trace.errors:
        errors.append("simulation: not run, the trace failed")
    else:
        sim_errors, seconds = simulate(args, copy, rows, out_dir)
        errors += sim_errors
        print(f"simulation took {seconds:.0f} s")

    for error in errors:
        print(f"ERROR {error}")
    if errors:
        print(f"SCAN FLUSH FAIL: {len(errors)} errors, see {out_dir}")
        return 1
    print("SCAN FLUSH PASS" + (" (trace only)" if args.trace_only else ""))
    return 0


def main():
    parser = argparse.ArgumentParser(description="Scan chain trace and flush simulation of a flat netlist")
    commands = parser.add_subparsers(dest="command", required=True)

    checker = commands.add_parser("check", help="trace the chains, then flush a pattern through them")
    checker.add_argument("netlist")
    checker.add_argument("--out", required=True, help="folder for the copy, reports and simulation")
    checker.add_argument("--sim", help="simulator command, ending with the option that names the top")
    checker.add_argument("--cells", help="folder of the kit's cell models")
    checker.add_argument("--macros", nargs="*", default=[], help="macro models")
    checker.add_argument("--bench", help="flush testbench")
    checker.add_argument("--expect", metavar="CHAINS.json",
                         help="simulate the lengths of an earlier trace, to judge a damaged copy against its source")
    checker.add_argument("--timeout", type=int, default=3600, help="seconds for the simulation")
    checker.add_argument("--trace-only", action="store_true")

    damager = commands.add_parser("damage", help="copy the netlist with one SI connection cut or moved")
    damager.add_argument("netlist")
    kind = damager.add_mutually_exclusive_group(required=True)
    kind.add_argument("--cut", metavar="K:N", help="leave SI of flop N of chain K on an undriven net")
    kind.add_argument("--skip", metavar="K:N", help="give SI of flop N of chain K the net that feeds flop N-1")
    kind.add_argument("--enable", metavar="K:N", help="leave SE of flop N of chain K on an undriven net")
    damager.add_argument("-o", "--output", required=True)

    args = parser.parse_args()
    try:
        if args.command == "damage":
            mode = next(mode for mode in ("cut", "skip", "enable") if getattr(args, mode))
            print(damage(args.netlist, mode, getattr(args, mode), args.output))
            return 0
        if not args.trace_only and not (args.sim and args.cells and args.bench):
            parser.error("check needs --sim, --cells and --bench unless --trace-only")
        return check(args)
    except (NetlistError, OSError, ValueError, IndexError) as error:
        print(f"ERROR {error}")
        print("SCAN FLUSH FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
