#!/usr/bin/env python3
# ============================================================================
# eco_design.py : design description of the patched sources
# ============================================================================
"""Prints design.json with its RTL, bench and model paths moved into the
folder that holds the patched copy of rtl/, tb/ and model/."""

import json
import sys

MOVED = ("rtl/", "tb/", "model/")


def moved(path, folder):
    if path.startswith(MOVED) or path in ("rtl", "tb", "model"):
        return f"{folder}/{path}"
    return path


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: eco_design.py DESIGN_JSON FOLDER")
    source, folder = sys.argv[1], sys.argv[2].rstrip("/")
    design = json.load(open(source))
    design["files"] = [moved(path, folder) for path in design["files"]]
    design["inc"] = [moved(path, folder) for path in design["inc"]]
    bench = design["bench"]
    bench["files"] = [moved(path, folder) for path in bench["files"]]
    bench["inc"] = [moved(path, folder) for path in bench["inc"]]
    design["model"] = moved(design["model"], folder)
    unmoved = [path for path in design["files"] + bench["files"] if not path.startswith(folder)]
    if unmoved:
        raise SystemExit(f"{source}: files outside rtl/, tb/ and model/: {unmoved}")
    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
