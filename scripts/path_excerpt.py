#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# path_excerpt.py : worst sign-off paths as a run record excerpt
# -----------------------------------------------------------------------------
"""Print the worst setup path of each clock at the slow corner of the
functional mode, and the worst hold path of each mode at the fast corner,
from the timing reports of a sign-off run, as reStructuredText literal
blocks. Each PATTERN adds the worst reported setup path whose endpoint
matches it. Usage: path_excerpt.py TIMING_DIR [PATTERN...]"""

import os
import re
import sys

SLOW = "slow_1p08V_125C"
FAST = "fast_1p32V_m40C"
CLOCKS = ("core_clk", "adc_clk", "host_clk")
STAGE = re.compile(r"^\s*(?:\d+\s+[\d.]+\s+)?([\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+([v^])\s+(\S+)\s+\((\S+)\)")
TOTAL = re.compile(r"^\s+(?:(-?[\d.]+)\s+)?(-?[\d.]+)\s+([a-z][a-z ]+?)\s*$")


def paths(report):
    """Each path of a report as its list of lines."""
    with open(report) as handle:
        text = handle.read()
    blocks = re.split(r"\n(?=Startpoint: )", text)
    found = [block.splitlines() for block in blocks if block.startswith("Startpoint: ")]
    if not found:
        sys.exit(f"path_excerpt: no path in {report}")
    return found


def field(lines, name):
    for line in lines:
        if line.startswith(name + ":"):
            return line.split(":", 1)[1].strip()
    sys.exit(f"path_excerpt: a path has no {name}")


def summary(lines):
    """Start, end, the launch clock arrival, the larger stage delays, and
    the totals of one path."""
    group = field(lines, "Path Group")
    start = field(lines, "Startpoint").split(" (")[0]
    end = field(lines, "Endpoint").split(" (")[0]
    data = []
    launch = None
    totals = {}
    in_data = True
    for line in lines:
        if "data arrival time" in line and line.strip().endswith("data arrival time"):
            totals.setdefault("arrival", line.split()[0])
            in_data = False
            continue
        match = STAGE.match(line)
        if match and in_data:
            delay, time, pin, cell = float(match.group(2)), float(match.group(3)), match.group(5), match.group(6)
            if pin.endswith("/CLK") or pin.endswith("_CLK"):
                launch = (pin, time)
            data.append((pin, cell, delay, time))
        total = TOTAL.match(line)
        if total and not in_data:
            label = total.group(3)
            for key in ("clock uncertainty", "library setup time", "library hold time", "data required time",
                        "clock reconvergence pessimism"):
                if label == key:
                    totals.setdefault(key, total.group(1) or total.group(2))
        slack = re.match(r"^\s+(-?[\d.]+)\s+slack \((\w+)\)", line)
        if slack:
            totals["slack"] = f"{slack.group(1)} ({slack.group(2)})"
    if "slack" not in totals:
        sys.exit(f"path_excerpt: the path from {start} to {end} has no slack")

    out = [f"group {group}: {start} -> {end}"]
    stages = []
    clock_done = launch is None
    for pin, cell, delay, time in data:
        if not clock_done:
            if launch and pin == launch[0]:
                out.append(f"  launch clock at {pin}: {time:.3f} ns")
                clock_done = True
            continue
        stages.append((pin, cell, delay))
    cells = len(stages)
    largest = sorted(range(cells), key=lambda index: -abs(stages[index][2]))[:4]
    for index, (pin, cell, delay) in enumerate(stages):
        if index in largest or cell.startswith("RM_"):
            out.append(f"  {delay:+.3f} ns  {pin} ({cell})")
    out.append(f"  {cells} stages, arrival {totals.get('arrival', '?')} ns, required "
               f"{totals.get('data required time', '?')} ns")
    for key in ("library setup time", "library hold time", "clock uncertainty"):
        if key in totals:
            out.append(f"  {key} {totals[key]} ns")
    out.append(f"  slack {totals['slack']}")
    return out


def excerpt(title, report, groups):
    print(title)
    print()
    print("::")
    print()
    chosen = {}
    for lines in paths(report):
        group = field(lines, "Path Group")
        if group in groups and group not in chosen:
            chosen[group] = lines
    for group in groups:
        if group not in chosen:
            sys.exit(f"path_excerpt: {report} has no path of {group}")
        for line in summary(chosen[group]):
            print("    " + line)
        print()


def slack_of(lines):
    for line in lines:
        slack = re.match(r"^\s+(-?[\d.]+)\s+slack", line)
        if slack:
            return float(slack.group(1))
    sys.exit("path_excerpt: a path has no slack")


def worst(report):
    best = None
    for lines in paths(report):
        for line in lines:
            slack = re.match(r"^\s+(-?[\d.]+)\s+slack", line)
            if slack and (best is None or float(slack.group(1)) < best[0]):
                best = (float(slack.group(1)), lines)
    return best[1]


def main():
    timing = sys.argv[1]
    setup = os.path.join(timing, "func", SLOW, "setup.rpt")
    excerpt(f"Worst setup path of each clock, func, {SLOW}:", setup, CLOCKS)
    for pattern in sys.argv[2:]:
        found = [lines for lines in paths(setup) if re.search(pattern, field(lines, "Endpoint"))]
        print(f"Worst reported setup path to {pattern}, func, {SLOW}:")
        print()
        if not found:
            print(f"No path of the report ends there (it lists the worst five of each group).")
            print()
            continue
        print("::")
        print()
        for line in summary(min(found, key=slack_of)):
            print("    " + line)
        print()
    hold = []
    for mode in ("func", "shift"):
        for corner in sorted(os.listdir(os.path.join(timing, mode))):
            report = os.path.join(timing, mode, corner, "hold.rpt")
            lines = worst(report)
            hold.append((slack_of(lines), mode, corner, lines))
    least = min(hold, key=lambda item: item[0])
    for slack, mode, corner, lines in hold:
        if corner == FAST or (slack, mode, corner) == least[:3]:
            note = ", the least hold slack of any mode and corner" if (slack, mode, corner) == least[:3] else ""
            print(f"Worst hold path, {mode}, {corner}{note}:")
            print()
            print("::")
            print()
            for line in summary(lines):
                print("    " + line)
            print()


if __name__ == "__main__":
    main()
