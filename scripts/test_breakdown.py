#!/usr/bin/env python3
# ============================================================================
# test_breakdown.py : breakdown classes a small layout and refuses bad input
# ============================================================================

import os
import re
import subprocess
import sys

SCRIPT   = "scripts/breakdown.py"
CASES    = "tests/cases"
LEF_DIR  = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
LEFS     = [os.path.join(LEF_DIR, f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in ("R", "L", "SL")]

SMALL_COUNTS = {
    "registers":          3,
    "output inverters":   2,
    "enable muxes":       1,
    "clock tree buffers": 1,
    "logic":              1,
    "hold buffers":       1,
    "repair buffers":     1,
    "tie cells":          1,
    "placed cells":      11,
    "(fill and decap, not counted)": 1,
}
BAD_MESSAGE = "tests/cases/breakdown_bad_power.tsv line 9"

# The small case has one clock port and no gate, so its port stands in as
# the clk_core root at 1250 MHz (2.5e9 transitions per second).
SMALL_ROOT       = "clk_core=clk@1250"
SMALL_FREQUENCY  = 1.25e9
SMALL_REGISTERS  = {
    # register            internal W  QN transitions/s
    "first$_DFF_P_":      (9.5e-06,   2.5e+08),
    "second$_DFF_P_":     (9.4e-06,   1.5e+09),
    "third[0]$_DFFE_PP_": (9.1e-06,   0.0),
}
BAD_ACTIVITY_MESSAGE = "tests/cases/breakdown_bad_activity.tcl line 3"


def run(power, *extra):
    command = [sys.executable, SCRIPT,
               "--def", os.path.join(CASES, "breakdown_small.def"),
               "--netlist", os.path.join(CASES, "breakdown_small.v"),
               "--lef", *LEFS,
               "--power", os.path.join(CASES, power), *extra]
    return subprocess.run(command, capture_output=True, text=True)


def small_idle_mw():
    idle = 0.0
    for internal, transitions in SMALL_REGISTERS.values():
        idle += internal * (1.0 - min(1.0, transitions / SMALL_FREQUENCY))
    return idle * 1e3


def check_small():
    result = run("breakdown_small_power.tsv")
    if result.returncode != 0:
        return f"exit {result.returncode}: {result.stderr.strip()}"
    area_table = result.stdout[result.stdout.index("Cell area and count"):]
    problems = []
    for kind, expected in SMALL_COUNTS.items():
        match = re.search(rf"^{re.escape(kind)}\s+(\d+)\s", area_table, re.M)
        if not match:
            problems.append(f"no row for {kind}")
        elif int(match.group(1)) != expected:
            problems.append(f"{kind} {match.group(1)}, expected {expected}")
    return ", ".join(problems)


def check_bad():
    result = run("breakdown_bad_power.tsv")
    if result.returncode != 2:
        return f"exit {result.returncode}, expected 2"
    if BAD_MESSAGE not in result.stderr:
        return f"message {result.stderr.strip()!r} does not name {BAD_MESSAGE}"
    if result.stdout:
        return "a report was printed"
    return ""


def check_activity():
    result = run("breakdown_small_power.tsv", "--activity", os.path.join(CASES, "breakdown_small_activity.tcl"),
                 "--clock-root", SMALL_ROOT)
    if result.returncode != 0:
        return f"exit {result.returncode}: {result.stderr.strip()}"
    if "Register update rate and clock gating" not in result.stdout:
        return "no clock gating section"
    section = " ".join(result.stdout[result.stdout.index("Register update rate and clock gating"):].split())
    problems = []
    expected = small_idle_mw()
    match = re.search(r"could save at most ([\d.]+) mW", section)
    if not match:
        problems.append("no saving figure")
    elif abs(float(match.group(1)) - expected) > 5e-5:
        problems.append(f"saving {match.group(1)} mW, expected {expected:.4f}")
    match = re.search(r"clk_core ungated (\d+) ([\d.]+) ([\d.]+) ", section)
    if not match:
        problems.append("no clk_core ungated row")
    elif int(match.group(1)) != len(SMALL_REGISTERS) or abs(float(match.group(3)) - expected) > 5e-5:
        problems.append(f"clk_core ungated row {match.group(0).strip()!r}, expected {len(SMALL_REGISTERS)} "
                        f"registers and {expected:.4f} mW idle")
    match = re.search(r"clk_core ungated (\d+) (\d+) (\d+) (\d+) (\d+)", section)
    if not match or [int(value) for value in match.groups()] != [1, 0, 0, 1, 1]:
        problems.append("update rate histogram is not 1 0 0 1 1")
    return ", ".join(problems)


def check_bad_activity():
    result = run("breakdown_small_power.tsv", "--activity", os.path.join(CASES, "breakdown_bad_activity.tcl"),
                 "--clock-root", SMALL_ROOT)
    if result.returncode != 2:
        return f"exit {result.returncode}, expected 2"
    if BAD_ACTIVITY_MESSAGE not in result.stderr:
        return f"message {result.stderr.strip()!r} does not name {BAD_ACTIVITY_MESSAGE}"
    if result.stdout:
        return "a report was printed"
    return ""


def main():
    failed = 0
    for name, check in (("breakdown_small", check_small), ("breakdown_bad_power", check_bad),
                        ("breakdown_small_activity", check_activity),
                        ("breakdown_bad_activity", check_bad_activity)):
        problem = check()
        if problem:
            print(f"FAIL {name}: {problem}")
            failed += 1
        else:
            print(f"ok {name}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
