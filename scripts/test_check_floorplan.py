#!/usr/bin/env python3
# ============================================================================
# test_check_floorplan.py : the floorplan check must fail on each fault
# ============================================================================

import re
import subprocess
import sys
import tempfile

CHECK = "scripts/check_floorplan.py"


def keepout_origin(text):
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    x = die[0] + (die[2] - die[0]) // 3
    y = die[1] + (die[3] - die[1]) // 2
    return f"{x} {y}", units


def main():
    def_file, faults, check_args = sys.argv[1], sys.argv[2], sys.argv[3:]
    with open(def_file) as handle:
        good = handle.read()
    passed = 0
    failed = 0
    result = subprocess.run([sys.executable, CHECK, def_file] + check_args, capture_output=True, text=True)
    if result.returncode != 0:
        print(f"FAIL good: the check does not pass the good layout\n{result.stdout}")
        failed += 1
    else:
        passed += 1
    with open(faults) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            name, pattern, replacement = line.rstrip("\n").split("\t")
            replacement = replacement.replace("KEEPOUT", keepout_origin(good)[0])
            bad, count = re.subn(pattern, replacement, good, count=1, flags=re.S)
            if count != 1:
                print(f"FAIL {name}: the fault matches nothing in {def_file}")
                failed += 1
                continue
            with tempfile.NamedTemporaryFile("w", suffix=".def", delete=False) as out:
                out.write(bad)
            result = subprocess.run([sys.executable, CHECK, out.name] + check_args,
                                    capture_output=True, text=True)
            if result.returncode == 1:
                print(f"ok {name}: {result.stdout.splitlines()[0]}")
                passed += 1
            else:
                print(f"FAIL {name}: the check gave exit {result.returncode}\n{result.stdout}")
                failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
