#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# eco_design.py : design description of the patched sources
# -----------------------------------------------------------------------------
"""Print design.json with each file that has a patched copy under SRC named
by that copy, and with each RTL file that a patch adds placed before the
first file that instantiates its module. Where a patch adds a list of runs
beside a bench (tb/NAME.runs for tb/NAME.sv, one entry of plusargs a line),
the list replaces the bench's plusargs. Usage: eco_design.py DESIGN_JSON SRC"""

import glob
import json
import os
import re
import sys


def patched(path, source):
    copy = os.path.join(source, path)
    return copy if os.path.isfile(copy) else path


def module_name(path):
    with open(path) as handle:
        found = re.search(r"^\s*module\s+(\w+)", handle.read(), re.MULTILINE)
    if not found:
        sys.exit(f"eco_design.py: no module in {path}")
    return found.group(1)


def instantiates(path, module):
    with open(path) as handle:
        return re.search(rf"^\s*{module}\s+(#|\w+\s*\()", handle.read(), re.MULTILINE) is not None


def add_new_files(files, design_files, source):
    # Added files are taken in name order, so the list does not depend on
    # the order of the directory.
    known = {os.path.normpath(path) for path in design_files}
    for copy in sorted(glob.glob(os.path.join(source, "rtl", "*.v"))):
        path = os.path.relpath(copy, source)
        if os.path.normpath(path) in known:
            continue
        module = module_name(copy)
        users = [index for index, name in enumerate(files) if instantiates(name, module)]
        if not users:
            sys.exit(f"eco_design.py: no file instantiates {module} of {copy}")
        files.insert(users[0], copy)
    return files


def bench_runs(bench_files, source, plusargs):
    for path in bench_files:
        runs = os.path.join(source, os.path.splitext(path)[0] + ".runs")
        if os.path.isfile(runs):
            with open(runs) as handle:
                lines = [line.strip() for line in handle]
            return [line for line in lines if line and not line.startswith("#")]
    return plusargs


def main():
    design_file, source = sys.argv[1:3]
    with open(design_file) as handle:
        design = json.load(handle)

    files = [patched(path, source) for path in design["files"]]
    design["files"] = add_new_files(files, design["files"], source)
    design["bench"]["plusargs"] = bench_runs(design["bench"]["files"], source, design["bench"]["plusargs"])
    design["bench"]["files"] = [patched(path, source) for path in design["bench"]["files"]]
    for key in ("spec", "model"):
        if design.get(key):
            design[key] = patched(design[key], source)

    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
