#!/usr/bin/env python3
# ============================================================================
# test_check_floorplan.py : the layout check must fail on each fault
# ============================================================================

import os
import re
import subprocess
import sys
import tempfile

CHECK = "scripts/check_floorplan.py"
EXITS = {"fail": 1, "error": 2}


# Keep-out centre and points 10 um outside its west and east edges, in DEF units
def keepout_marks(text):
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    x = die[0] + (die[2] - die[0]) // 3
    y = die[1] + (die[3] - die[1]) // 2
    return {"KEEPOUT_WEST": str(x - 10 * units), "KEEPOUT_EAST": str(x + 10 * units),
            "KEEPOUT_Y": str(y), "KEEPOUT": f"{x} {y}"}


def run_check(def_file, check_args):
    result = subprocess.run([sys.executable, CHECK, def_file] + check_args, capture_output=True, text=True)
    lines = result.stdout.splitlines() + result.stderr.splitlines()
    first = next((line for line in lines if line.startswith(("FAIL", "LAYOUT CHECK ERROR"))),
                 lines[0] if lines else "(no output)")
    return result.returncode, first, result.stdout + result.stderr


def main():
    def_file, faults, check_args = sys.argv[1], sys.argv[2], sys.argv[3:]
    with open(def_file) as handle:
        good = handle.read()
    marks = keepout_marks(good)
    passed = 0
    failed = 0

    code, first, output = run_check(def_file, check_args)
    if code != 0:
        print(f"FAIL good: the check does not pass {def_file}\n{output}")
        failed += 1
    else:
        print(f"ok good: {def_file} passes")
        passed += 1

    with open(faults) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            name, pattern, replacement = fields[:3]
            expect = fields[3] if len(fields) > 3 else "fail"
            wanted = fields[4] if len(fields) > 4 else ""
            for mark, value in marks.items():
                replacement = replacement.replace(mark, value)
            bad, count = re.subn(pattern, replacement, good, count=1, flags=re.S)
            if count != 1:
                print(f"FAIL {name}: the fault matches nothing in {def_file}")
                failed += 1
                continue
            with tempfile.NamedTemporaryFile("w", suffix=".def", delete=False) as out:
                out.write(bad)
            try:
                code, first, output = run_check(out.name, check_args)
            finally:
                os.unlink(out.name)
            if code != EXITS[expect]:
                print(f"FAIL {name}: the check gave exit {code}, {EXITS[expect]} expected\n{output}")
                failed += 1
            elif wanted not in output:
                print(f"FAIL {name}: the check failed for another reason than '{wanted}'\n{output}")
                failed += 1
            else:
                print(f"ok {name}: {first}")
                passed += 1

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
