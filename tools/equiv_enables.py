#!/usr/bin/env python3
# ============================================================================
# equiv_enables.py : inferred clock gates as register enables
# ============================================================================

import re
import sys

GATE = re.compile(r"(?:^|\.)clockgate\$_\d+$")
INSTANCE = re.compile(r"^[ \t]*([A-Za-z_][\w$]*)[ \t]+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);[ \t]*\n", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,|$)", re.S)


def fail(message):
    sys.exit("enables: " + message)


def net_key(net):
    return net.strip()


# ---------------------------------------------------------------- one module
# A register behind an inferred gate takes the gate's clock, and its data
# pin a multiplexer that holds its own value while the gate's enable and
# test enable are both low. The gate goes.
def rewrite(name, body, counter):
    instances = []
    for match in INSTANCE.finditer(body):
        cell, instance, pins = match.groups()
        if cell in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        instances.append((match, cell, instance, dict((pin, net_key(net)) for pin, net in PIN.findall(pins))))

    gates = {}
    for match, cell, instance, pins in instances:
        if cell.startswith("ICG") and GATE.search(instance.lstrip("\\").rstrip()):
            if not {"CLK", "ENA", "SE", "GCLK"} <= set(pins):
                fail("gate %s in %s lacks a pin" % (instance, name))
            if pins["GCLK"] in gates:
                fail("two gates drive %s in %s" % (pins["GCLK"], name))
            gates[pins["GCLK"]] = (match, pins)
    if not gates:
        return body, 0, 0
    ports = set(re.findall(r"^\s*(?:input|output|inout)\s*(?:\[[^\]]*\])?\s*(\\\S+|[\w$]+)", body, re.M))
    for gclk in gates:
        if gclk in ports:
            fail("gated clock %s leaves module %s" % (gclk, name))

    # Netlists of synthesis hold no assign, so pins are all the loads. A
    # concatenation at a pin is split up to find a gated clock inside.
    if re.search(r"^\s*assign\b", body, re.M):
        fail("%s holds assign statements" % name)
    loads = {}
    for match, cell, instance, pins in instances:
        for pin, net in pins.items():
            if net in gates and not (pin == "GCLK" and cell.startswith("ICG")):
                loads.setdefault(net, []).append((match, cell, instance, pin, pins))
            elif net.startswith("{") and set(re.split(r"[{},\s]+", net)) & set(gates):
                fail("a gated clock of %s meets a concatenation at %s" % (name, instance))

    edits = []
    wires = []
    extra = []
    registers = 0
    for gclk, (gate_match, gate_pins) in gates.items():
        for match, cell, instance, pin, pins in loads.get(gclk, []):
            if pin != "CLK" or not cell.startswith("DFFHQN") or "D" not in pins:
                fail("%s (%s) in %s takes gated clock %s at %s" % (instance, cell, name, gclk, pin))
            counter[0] += 1
            mux = "enable_mux_%d" % counter[0]
            held = pins.get("QN")
            if not held:
                held = "enable_held_%d" % counter[0]
                wires.append("  wire %s;\n" % held)
            wires.append("  wire %s;\n" % mux)
            extra.append("  assign %s = (%s | %s) ? %s : ~%s ;\n"
                         % (mux, gate_pins["ENA"], gate_pins["SE"], pins["D"], held))
            text = "  %s %s (\n    .CLK(%s ),\n    .D(%s ),\n    .QN(%s )\n  );\n" % (
                cell, instance, gate_pins["CLK"], mux, held)
            edits.append((match.start(), match.end(), text))
            registers += 1
        edits.append((gate_match.start(), gate_match.end(), ""))

    edits.sort()
    parts = []
    position = 0
    for start, end, text in edits:
        if start < position:
            fail("overlapping edits in %s" % name)
        parts.append(body[position:start])
        parts.append(text)
        position = end
    parts.append(body[position:])
    return "".join(wires) + "".join(parts) + "".join(extra), len(gates), registers


# ---------------------------------------------------------------- netlist
source, target = sys.argv[1:3]
text = open(source).read()
output = []
position = 0
counter = [0]
total_gates = 0
total_registers = 0
for match in re.finditer(r"^module\s+(\S+?)\s*\(.*?\);\n(.*?)^endmodule", text, re.S | re.M):
    body_start, body_end = match.span(2)
    body, gates, registers = rewrite(match.group(1), match.group(2), counter)
    output.append(text[position:body_start])
    output.append(body)
    position = body_end
    total_gates += gates
    total_registers += registers
output.append(text[position:])
open(target, "w").write("".join(output))
print("enables: %d inferred gates of %s become enables of %d registers" % (total_gates, source, total_registers))
