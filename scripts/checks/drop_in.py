# -----------------------------------------------------------------------------
# drop_in.py : die, rows, macros and pad ring against release 1.0
# -----------------------------------------------------------------------------

# python3 scripts/checks/drop_in.py START.def PLACED.def [BASE.mk RELEASE.mk]
#
# The floorplan check reads the plan's values from BASE.mk, so RELEASE.mk,
# which includes it, may not set them otherwise.

import re
import sys

PLAN_SETTINGS = ["CORE_TARGET_UTILIZATION", "CELL_STRIP", "SPINE_WIDTH", "BANK_CHANNEL", "BANK_CORRIDOR",
                 "RAM_CHANNEL", "MACRO_HALO", "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"]
SHOWN = 10


def fail(text):
    print(f"drop-in: FAIL, {text}")
    sys.exit(1)


def read_def(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"{path} cannot be read ({error.strerror})")

    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA (.*?);", text, re.M)
    if not units or not die:
        fail(f"{path} has no units or die area")

    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M):
        site, x, y, columns, lines, step_x, step_y = match.groups()
        x, y = int(x), int(y)
        rows.append((site, x, y, x + int(columns) * int(step_x), y + (int(lines) - 1) * int(step_y)))
    declared = len(re.findall(r"^ROW ", text, re.M))
    if not rows or len(rows) != declared:
        fail(f"{path} has {declared} rows, of which {len(rows)} were read")

    components = {}
    body = section(text, "COMPONENTS", path)
    for record in records(body):
        match = re.match(r"- (\S+) (\S+)(.*)$", record)
        if not match:
            fail(f"unparsed component in {path}: {record[:80]}")
        name, master, rest = match.groups()
        place = re.search(r"\+ (FIXED|PLACED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        components[name] = (master,) + (place.groups() if place else ("UNPLACED", "", "", ""))

    pins = {}
    for record in records(section(text, "PINS", path)):
        match = re.match(r"- (\S+) ", record)
        if not match:
            fail(f"unparsed pin in {path}: {record[:80]}")
        pins[match.group(1)] = record

    return {"units": int(units.group(1)), "die": " ".join(die.group(1).split()), "rows": rows,
            "components": components, "pins": pins}


def section(text, name, path):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}$", text, re.M | re.S)
    if not match:
        fail(f"{path} has no {name} section")
    body = match.group(2)
    count = len(records(body))
    if count != int(match.group(1)):
        fail(f"{path} declares {match.group(1)} {name} and holds {count}")
    return body


def records(body):
    return [" ".join(part.split()) for part in body.split(";") if part.strip()]


def extent(rows):
    return (min(row[1] for row in rows), min(row[2] for row in rows),
            max(row[3] for row in rows), max(row[4] for row in rows))


def span(extent, unit):
    x0, y0, x1, y1 = (value / unit for value in extent)
    return f"from x {x0:.3f} to {x1:.3f} um, the first at y {y0:.3f} um and the last at y {y1:.3f} um"


def read_settings(path):
    settings = {}
    try:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"^\s*export\s+(\w+)\s*[?:]?=\s*(.*?)\s*$", line)
                if match:
                    settings[match.group(1)] = match.group(2)
    except OSError as error:
        fail(f"{path} cannot be read ({error.strerror})")
    return settings


def main():
    if len(sys.argv) not in (3, 5):
        print("usage: drop_in.py START.def PLACED.def [BASE.mk RELEASE.mk]")
        sys.exit(2)
    start_path, placed_path = sys.argv[1:3]
    start, placed = read_def(start_path), read_def(placed_path)
    differences = []

    if start["units"] != placed["units"]:
        fail(f"the DEFs have {start['units']} and {placed['units']} units per micron")
    unit = start["units"]

    def place(record):
        master, status, x, y, orient = record
        if status == "UNPLACED":
            return f"{master} unplaced"
        return f"{master} {status} at ({int(x) / unit:.3f}, {int(y) / unit:.3f}) {orient}"

    if start["die"] != placed["die"]:
        differences.append(f"die {placed['die']}, 1.0 has {start['die']}")

    start_extent, placed_extent = extent(start["rows"]), extent(placed["rows"])
    if start_extent != placed_extent:
        differences.append(f"core rows {span(placed_extent, unit)}, 1.0 has {span(start_extent, unit)}")
    sites = {row[0] for row in start["rows"]}, {row[0] for row in placed["rows"]}
    if sites[0] != sites[1]:
        differences.append(f"rows of sites {' '.join(sorted(sites[1]))}, 1.0 has {' '.join(sorted(sites[0]))}")

    def held(record):
        return record[1] == "FIXED" or record[0].startswith("RM_")

    names = sorted({name for name, record in start["components"].items() if held(record)}
                   | {name for name, record in placed["components"].items() if held(record)})
    macros = 0
    for name in names:
        old, new = start["components"].get(name), placed["components"].get(name)
        if old is None:
            differences.append(f"{name} ({place(new)}) is not in 1.0")
        elif new is None:
            differences.append(f"{name} ({place(old)}) is missing")
        elif old != new:
            shown_new, shown_old = place(new), place(old)
            if old[0] == new[0]:
                shown_new, shown_old = shown_new.split(" ", 1)[1], shown_old.split(" ", 1)[1]
            differences.append(f"{name} is {shown_new}, 1.0 has {shown_old}")
        macros += (old or new)[0].startswith("RM_")

    for name in sorted(set(start["pins"]) | set(placed["pins"])):
        if name not in placed["pins"]:
            differences.append(f"pin {name} is missing")
        elif name not in start["pins"]:
            differences.append(f"pin {name} is not in 1.0")
        elif start["pins"][name] != placed["pins"][name]:
            differences.append(f"pin {name} differs from 1.0")

    if len(sys.argv) == 5:
        base, release = read_settings(sys.argv[3]), read_settings(sys.argv[4])
        for name in PLAN_SETTINGS:
            if name not in base:
                fail(f"{sys.argv[3]} sets no {name}")
            if name in release and release[name] != base[name]:
                differences.append(f"{sys.argv[4]} sets {name} = {release[name]}, the floorplan check reads "
                                   f"{base[name]} from {sys.argv[3]}")

    summary = (f"{macros} macros and {len(names) - macros} fixed pad ring cells, {len(placed['pins'])} pins, "
               f"the die and {len(placed['rows'])} rows against {start_path}")
    if differences:
        shown = differences[:SHOWN]
        more = f", and {len(differences) - SHOWN} more" if len(differences) > SHOWN else ""
        fail(f"{len(differences)} differences in {summary}: {'; '.join(shown)}{more}")
    print(f"drop-in: PASS, {summary} equal, core rows {span(placed_extent, unit)}")


if __name__ == "__main__":
    main()
