#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# trial_route.py : router violations of a spare trial by group
# -----------------------------------------------------------------------------

# python3 scripts/checks/trial_route.py TRIAL_GROUPS.tsv DRC_REPORT [TABLE.rst]
#
# TRIAL_GROUPS.tsv is the trial's record (group, spare, place, touched nets).
# A violation belongs to the group whose touched net or spare cell it names,
# or else to the group nearest its box.

import math
import re
import sys

CHECK = "trial-spares"
NEAR_UM = 60.0


def fail(text):
    print(f"{CHECK}: FAIL, {text}")
    sys.exit(1)


def read_record(path):
    groups = []
    try:
        with open(path) as handle:
            lines = [line.rstrip("\n").split("\t") for line in handle if line.strip()]
    except OSError as error:
        fail(f"{path} cannot be read ({error.strerror})")
    if not lines or lines[0] != ["group", "spare", "x_um", "y_um", "nets"]:
        fail(f"{path} does not begin with the header 'group spare x_um y_um nets'")
    for fields in lines[1:]:
        if len(fields) != 5 or not re.fullmatch(r"\d+", fields[0]):
            fail(f"unparsed line in {path}: {' '.join(fields)[:80]}")
        try:
            x, y = float(fields[2]), float(fields[3])
        except ValueError:
            fail(f"unparsed place in {path}: {' '.join(fields)[:80]}")
        groups.append({"group": fields[0], "spare": fields[1], "x": x, "y": y,
                       "nets": set(fields[4].split(",")), "violations": []})
    if not groups:
        fail(f"{path} lists no group")
    return groups


def read_report(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"{path} cannot be read ({error.strerror}), so the trial's route cannot be judged")
    violations, current = [], None
    for line in lines:
        text = line.strip()
        if not text:
            continue
        match = re.match(r"^violation type: (.+)$", text)
        if match:
            current = {"type": match.group(1), "sources": [], "box": None, "layer": ""}
            violations.append(current)
            continue
        if current is None:
            fail(f"unparsed line before the first violation of {path}: {text[:80]}")
        match = re.match(r"^srcs:(.*)$", text)
        if match:
            current["sources"] = match.group(1).split()
            continue
        match = re.match(r"^bbox = \(\s*([-\d.]+),\s*([-\d.]+)\) - \(\s*([-\d.]+),\s*([-\d.]+)\) on Layer (\S+)$", text)
        if match:
            x0, y0, x1, y1 = (float(value) for value in match.groups()[:4])
            current["box"] = ((x0 + x1) / 2, (y0 + y1) / 2)
            current["layer"] = match.group(5)
            continue
        fail(f"unparsed line in {path}: {text[:80]}")
    for violation in violations:
        if violation["box"] is None:
            fail(f"a {violation['type']} violation of {path} has no box")
    return violations


def owner(violation, groups):
    for source in violation["sources"]:
        kind, _, name = source.partition(":")
        name = name.split("/")[0]
        for group in groups:
            if kind == "net" and name in group["nets"]:
                return group, "net"
            if kind in ("inst", "iterm") and name.startswith(f"spare_{group['group']}_"):
                return group, "cell"
    x, y = violation["box"]
    nearest = min(groups, key=lambda group: math.hypot(group["x"] - x, group["y"] - y))
    if math.hypot(nearest["x"] - x, nearest["y"] - y) <= NEAR_UM:
        return nearest, "place"
    return None, None


def main():
    if len(sys.argv) not in (3, 4):
        print("usage: trial_route.py TRIAL_GROUPS.tsv DRC_REPORT [TABLE.rst]")
        sys.exit(2)
    groups = read_record(sys.argv[1])
    violations = read_report(sys.argv[2])

    stray = []
    for violation in violations:
        group, _ = owner(violation, groups)
        if group is None:
            stray.append(violation)
        else:
            group["violations"].append(violation)

    rows = []
    for group in groups:
        found = group["violations"]
        if found:
            first = found[0]
            x, y = first["box"]
            text = (f"{first['type']} on {first['layer']} at ({x:.2f}, {y:.2f}) between "
                    + " and ".join(source.partition(":")[2] for source in first["sources"]))
        else:
            text = "none"
        rows.append((group["group"], group["spare"], len(found), text))

    width = max(len(row[3]) for row in rows)
    rule = f"=====  {'=' * 16}  ==========  {'=' * width}"
    table = [rule, f"Group  {'Spare':16}  Violations  {'First violation':{width}}", rule]
    table += [f"{group:5}  {spare:16}  {count:10}  {text}" for group, spare, count, text in rows]
    table.append(rule)
    if len(sys.argv) == 4:
        with open(sys.argv[3], "w") as handle:
            handle.write("\n".join(table) + "\n")
    print("\n".join(table))

    failing = [row for row in rows if row[2]]
    if failing or stray:
        names = ", ".join(f"{row[0]} ({row[2]})" for row in failing)
        more = f", {len(stray)} near no group" if stray else ""
        counted = f"{len(violations)} router violation" + ("" if len(violations) == 1 else "s")
        print(f"{CHECK}: FAIL, {counted} in {len(failing)} of {len(groups)} groups"
              f"{more}: {names}")
        sys.exit(1)
    print(f"{CHECK}: PASS, {len(groups)} groups each with one spare rewired and routed with every other net held, "
          f"no router violation")


if __name__ == "__main__":
    main()
