#!/usr/bin/env python3
# ============================================================================
# test_eco_plan.py : the ECO plan's self-check passes and fails where it should
# ============================================================================
"""Runs scripts/eco_plan.py on a small released, patched and layout netlist
(tests/cases/eco_plan_*.v). The plain run must pass its self-check and
write the expected edits. Each damage case then changes the edited layout
netlist just before the self-check simulates it, as a faulty edit would,
and the plan must stop without writing its Tcl file and name the endpoint
that differs. Liberty files are given on the command line.
"""

import contextlib
import io
import os
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_plan  # noqa: E402

CASES = "tests/cases"
NETLISTS = [f"{CASES}/eco_plan_{name}.v" for name in ("released", "patched", "layout")]

EXPECTED_EDITS = [
    "eco_flop {r4$_DFF_P_} SDFHx1_ASAP7_75t_R {port:clk} eco1_n1",
    "eco_connect {r1$_DFF_P_} D {eco1_n2}",
    "eco_connect {r4$_DFF_P_} D {c_b}",
    "eco_connect {r3$_DFF_P_} SI {r1_q}",
    "eco_remove {r2$_DFF_P_}",
]


def swap_input(cells):
    """The new XOR gate of r1's cone reads a_b on both inputs."""
    master, pins = cells["eco1_g1"]
    pins["B"] = pins["A"]
    return "reg:r1/D"


def drop_cell(cells):
    """The new NOR gate of r3's cone is left out, as a sweep too eager would."""
    del cells["eco1_g2"]
    return "reg:r3/D"


def old_driver(cells):
    """r1 keeps its released data input."""
    cells["r1$_DFF_P_"][1]["D"] = "n1"
    cells["g1"] = ("NAND2xp5_ASAP7_75t_R", {"A": "a_b", "B": "b_b", "Y": "n1"})
    return "reg:r1/D"


DAMAGES = [swap_input, drop_cell, old_driver]


def run(liberty, out_dir, damage=None):
    """Runs the plan; returns (exit text or None, report text, Tcl text or None, endpoint)."""
    expected = []
    original = eco_plan.Simulator.__init__

    def damaged_init(self, netlist, held=None):
        if damage is not None and netlist.path == "edited layout":
            expected.append(damage(netlist.cells))
            netlist.driver = {}
            for name, (master, pins) in netlist.cells.items():
                for pin, net in pins.items():
                    if eco_plan.pin_direction(netlist.library, master, pin) == "output":
                        netlist.driver[net] = (name, pin)
        original(self, netlist, held)

    out = os.path.join(out_dir, "patch.tcl")
    report = os.path.join(out_dir, "plan.rpt")
    for path in (out, report):
        if os.path.exists(path):
            os.remove(path)
    argv = ["eco_plan.py", *NETLISTS, "--hold", "scan_en=0", "--hold", "scan_mode=0", "--reuse",
            "--out", out, "--report", report]
    for path in liberty:
        argv += ["--liberty", path]
    exit_text = None
    saved = sys.argv
    eco_plan.Simulator.__init__ = damaged_init
    sys.argv = argv
    try:
        with contextlib.redirect_stdout(io.StringIO()):
            eco_plan.main()
    except SystemExit as stop:
        exit_text = str(stop.code)
    finally:
        eco_plan.Simulator.__init__ = original
        sys.argv = saved
    report_text = open(report).read() if os.path.exists(report) else ""
    tcl_text = open(out).read() if os.path.exists(out) else None
    return exit_text, report_text, tcl_text, (expected[0] if expected else None)


def main():
    liberty = sys.argv[1:]
    if not liberty:
        print("usage: test_eco_plan.py LIBERTY...")
        return 2
    failures = 0
    with tempfile.TemporaryDirectory() as scratch:
        exit_text, report, tcl, _ = run(liberty, scratch)
        problem = ""
        if exit_text is not None:
            problem = f"stopped: {exit_text}"
        elif "4 endpoints simulated on 2048 random states, 0 differ" not in report:
            problem = "no clean self-check line in the report"
        elif tcl is None:
            problem = "no Tcl file written"
        else:
            missing = [line for line in EXPECTED_EDITS if line not in tcl.splitlines()]
            if missing:
                problem = f"edits missing: {missing}"
        print(f"{'PASS' if not problem else 'FAIL'}  plain run {problem}".rstrip())
        failures += bool(problem)
        for damage in DAMAGES:
            exit_text, report, tcl, point = run(liberty, scratch, damage)
            problem = ""
            if point is None:
                problem = "the damage was never applied"
            elif exit_text != "the edited layout netlist does not match the patched netlist":
                problem = f"not refused (exit: {exit_text})"
            elif f"  differs: {point}" not in report.splitlines():
                problem = f"report does not name {point}"
            elif tcl is not None:
                problem = "Tcl file written all the same"
            print(f"{'PASS' if not problem else 'FAIL'}  {damage.__name__}: refused, names {point}"
                  if not problem else f"FAIL  {damage.__name__}: {problem}")
            failures += bool(problem)
    print(f"{1 + len(DAMAGES) - failures} of {1 + len(DAMAGES)} cases as expected")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
