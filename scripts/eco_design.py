#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# eco_design.py : design description of the patched sources
# -----------------------------------------------------------------------------
"""Print design.json with each file that has a patched copy under SRC named
by that copy. Usage: eco_design.py DESIGN_JSON SRC"""

import json
import os
import sys


def patched(path, source):
    copy = os.path.join(source, path)
    return copy if os.path.isfile(copy) else path


def main():
    design_file, source = sys.argv[1:3]
    with open(design_file) as handle:
        design = json.load(handle)

    design["files"] = [patched(path, source) for path in design["files"]]
    design["bench"]["files"] = [patched(path, source) for path in design["bench"]["files"]]
    for key in ("spec", "model"):
        if design.get(key):
            design[key] = patched(design[key], source)

    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
