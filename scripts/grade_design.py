#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# grade_design.py : design description of a speed grade
# -----------------------------------------------------------------------------
"""Print a design description with the core clock at a new period and the
grade's own flow settings and functional constraints.
Usage: grade_design.py DESIGN_JSON PERIOD_NS CONFIG FUNC_SDC"""

import json
import sys


def main():
    design_file, period, config, func_sdc = sys.argv[1:5]
    with open(design_file) as handle:
        design = json.load(handle)

    clocks = [clock for clock in design["clocks"] if clock["port"] == "core_clk"]
    if len(clocks) != 1:
        sys.exit(f"grade_design: {design_file} has {len(clocks)} core_clk entries, not one")
    clocks[0]["period_ns"] = float(period)
    clocks[0]["target_ns"] = float(period)

    design["flow"]["config"] = config
    design["flow"]["sdc"] = [func_sdc]

    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
