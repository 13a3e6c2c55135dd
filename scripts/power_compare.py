#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# power_compare.py : two releases' power, clock trees and slack
# -----------------------------------------------------------------------------
"""usage: power_compare.py OUT.rst TARGET --release NAME DEF CENSUS POWER SLACK FLOORPLAN_LOG
                          --release NAME DEF CENSUS POWER SLACK FLOORPLAN_LOG

DEF is a final layout, CENSUS what clock_census.tcl wrote from it, POWER
and SLACK sign-off output folders (report.json, and power/instances.tsv in
POWER), FLOORPLAN_LOG the log of the floorplan stage that the layout
started from. TARGET is the make target named in the file's head.
"""

import hashlib
import json
import os
import re
import sys

MODES = ("func", "shift")


def fail(text):
    print(f"power-compare: FAIL, {text}")
    sys.exit(1)


def shown(path):
    full = os.path.abspath(path)
    here = os.getcwd() + os.sep
    return full[len(here):] if full.startswith(here) else full


def opened(path):
    try:
        return open(path, encoding="utf-8", errors="strict")
    except OSError as error:
        fail(f"{shown(path)} cannot be read ({error.strerror})")


def sha256(path):
    digest = hashlib.sha256()
    try:
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
    except OSError as error:
        fail(f"{shown(path)} cannot be read ({error.strerror})")
    return digest.hexdigest()


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        fail(f"{where}: unparsed number '{text}'")
    if value != value:
        fail(f"{where}: unparsed number '{text}'")
    return value


# -----------------------------------------------------------------------------
# Census of one layout
# -----------------------------------------------------------------------------

FIELDS = {"clock": 3, "buffer": 8, "gate": 6, "mux": 6, "sink": 6, "net": 4, "unreached": 2,
          "registers": 3, "master": 5, "delay": 4, "core": 2, "end": 1}


def read_census(path):
    census = {"clocks": [], "buffers": [], "gates": [], "muxes": [], "sinks": [], "nets": {},
              "unreached": [], "masters": {}, "delays": [], "registers": None, "core_um2": None}
    ended = False
    with opened(path) as handle:
        for line_number, line in enumerate(handle, 1):
            where = f"{shown(path)}:{line_number}"
            fields = line.rstrip("\n").split("\t")
            if ended or fields[0] not in FIELDS or len(fields) != FIELDS[fields[0]]:
                fail(f"{where}: unread line '{line.strip()}'")
            kind = fields[0]
            if kind == "clock":
                census["clocks"].append(fields[1])
            elif kind == "buffer":
                _, clock, name, master, area, function, gate, level = fields
                census["buffers"].append({"clock": clock, "name": name, "master": master, "function": function,
                                          "area": number(area, where), "gate": gate,
                                          "level": int(number(level, where))})
            elif kind in ("gate", "mux"):
                _, clock, name, master, area, level = fields
                census["gates" if kind == "gate" else "muxes"].append(
                    {"clock": clock, "name": name, "master": master, "area": number(area, where),
                     "level": int(number(level, where))})
            elif kind == "sink":
                _, clock, pin, role, level, gate = fields
                if role not in ("flip-flop", "latch", "macro", "test", "other"):
                    fail(f"{where}: unread line '{line.strip()}'")
                census["sinks"].append({"clock": clock, "pin": pin, "role": role,
                                        "level": int(number(level, where)), "gate": gate})
            elif kind == "net":
                census["nets"][fields[2]] = (fields[1], fields[3])
            elif kind == "unreached":
                census["unreached"].append(fields[1])
            elif kind == "registers":
                census["registers"] = (int(number(fields[1], where)), int(number(fields[2], where)))
            elif kind == "master":
                _, name, lef_class, count, area = fields
                census["masters"][name] = {"class": lef_class, "count": int(number(count, where)),
                                           "area": number(area, where)}
            elif kind == "delay":
                census["delays"].append({"name": fields[1], "master": fields[2],
                                         "area": number(fields[3], where)})
            elif kind == "core":
                census["core_um2"] = number(fields[1], where)
            else:
                ended = True
    if not ended:
        fail(f"{shown(path)} ends without its 'end' line, so the census is cut short")
    if not census["clocks"] or census["registers"] is None or census["core_um2"] is None or not census["masters"]:
        fail(f"{shown(path)} lacks its clock, register, master or core lines")
    return census


# -----------------------------------------------------------------------------
# Routed clock wire of a DEF
# -----------------------------------------------------------------------------

ATTRIBUTES = {"USE", "SOURCE", "WEIGHT", "NONDEFAULTRULE", "ORIGINAL", "PATTERN", "ESTCAP",
              "FIXEDBUMP", "FREQUENCY", "PROPERTY"}
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


class Unread(Exception):
    pass


def point(items, index, last):
    """( x y [ext] ) at index, '*' taken from the last point."""
    end = index + 1
    while end < len(items) and items[end][1] != ")":
        end += 1
    values = [word for _, word in items[index + 1:end]]
    if end == len(items) or len(values) not in (2, 3):
        raise Unread(items[index][0], "a point")
    resolved = []
    for axis, word in enumerate(values[:2]):
        if word == "*" and last is not None:
            resolved.append(last[axis])
        elif re.fullmatch(r"-?[0-9]+", word):
            resolved.append(int(word))
        else:
            raise Unread(items[index][0], f"coordinate '{word}'")
    return tuple(resolved), end + 1


def wire_length(items):
    """Layer and centre-line length in DEF units of one wire up to its NEW.
    The layer of points after a via would be the via's other layer, which
    only a LEF can tell, so such a wire is not read."""
    layer = items[0][1]
    if not re.fullmatch(r"[A-Za-z][A-Za-z0-9_]*", layer):
        raise Unread(items[0][0], f"layer '{layer}'")
    index = 1
    last = None
    closed = False
    length = 0
    while index < len(items):
        line_number, word = items[index]
        if word == "(":
            if closed:
                raise Unread(line_number, "a point after a via or patch")
            current, index = point(items, index, last)
            if last is not None:
                length += abs(current[0] - last[0]) + abs(current[1] - last[1])
            last = current
        elif word == "RECT" and index + 1 < len(items) and items[index + 1][1] == "(" and last is not None:
            end = index + 2
            while end < len(items) and items[end][1] != ")":
                end += 1
            if end - index != 6 or not all(re.fullmatch(r"-?[0-9]+", w) for _, w in items[index + 2:end]):
                raise Unread(line_number, "a patch")
            index = end + 1
            closed = True
        elif word in ("TAPER",) and last is None:
            index += 1
        elif word in ("TAPERRULE", "STYLE") and last is None and index + 1 < len(items):
            index += 2
        elif re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", word) and last is not None and not closed:
            index += 1
            if index < len(items) and items[index][1] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                index += 1
            closed = True
        else:
            raise Unread(line_number, f"word '{word}'")
    return layer, length


def net_wires(statement):
    """Length by layer of one net statement, or None where it has no wiring."""
    items = [(line_number, word) for line_number, words in statement for word in words]
    if items[-1][1] != ";":
        raise Unread(items[-1][0], "a statement without ';'")
    items = items[2:-1]
    index = 0
    while index < len(items) and items[index][1] != "+":
        if items[index][1] != "(":
            raise Unread(items[index][0], f"word '{items[index][1]}' in the pin list")
        while index < len(items) and items[index][1] != ")":
            index += 1
        index += 1
    lengths = None
    while index < len(items):
        line_number, word = items[index]
        keyword = items[index + 1][1] if index + 1 < len(items) else None
        end = index + 2
        while end < len(items) and items[end][1] != "+":
            end += 1
        if word != "+" or keyword is None or (keyword not in ATTRIBUTES and keyword not in WIRING):
            raise Unread(line_number, f"clause '{keyword or word}'")
        if keyword in WIRING:
            lengths = lengths or {}
            current = []
            for item in items[index + 2:end] + [(line_number, "NEW")]:
                if item[1] != "NEW":
                    current.append(item)
                    continue
                if not current:
                    raise Unread(item[0], "an empty wire")
                layer, length = wire_length(current)
                lengths[layer] = lengths.get(layer, 0) + length
                current = []
        index = end
    return lengths


def clock_wires(path, nets):
    """Routed length in um by (clock, region, layer) of the census nets,
    with the names of those that have no wiring."""
    units = None
    section = None
    statement = []
    wanted = False
    found = {}
    with opened(path) as handle:
        for line_number, line in enumerate(handle, 1):
            words = line.split()
            if section is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"] and len(words) >= 4:
                    units = number(words[3], f"{shown(path)}:{line_number}")
                elif len(words) == 3 and words[0] == "NETS" and words[2] == ";":
                    section = "NETS"
                continue
            if words == ["END", "NETS"]:
                if statement:
                    fail(f"{shown(path)}:{line_number}: the NETS section ends inside a statement")
                break
            if not words:
                continue
            if not statement:
                if words[0] != "-" or len(words) < 2:
                    fail(f"{shown(path)}:{line_number}: unread line '{line.strip()}'")
                wanted = words[1] in nets
            if wanted:
                statement.append((line_number, words))
            else:
                statement = [None]
            if words[-1] != ";":
                continue
            if wanted:
                try:
                    found[statement[0][1][1]] = net_wires(statement)
                except Unread as error:
                    fail(f"{shown(path)}:{error.args[0]}: unread {error.args[1]} in clock net {statement[0][1][1]}")
            statement = []
    if units is None or section is None:
        fail(f"{shown(path)} has no UNITS DISTANCE MICRONS line or no NETS section")
    missing = sorted(set(nets) - set(found))
    if missing:
        fail(f"{shown(path)} lacks {len(missing)} clock nets of its census in NETS, first {missing[0]}")
    lengths = {}
    unrouted = []
    for name, layers in found.items():
        clock, gate = nets[name]
        if layers is None:
            unrouted.append(name)
            continue
        for layer, length in layers.items():
            key = (clock, "gated" if gate != "-" else "trunk", layer)
            lengths[key] = lengths.get(key, 0.0) + length / units
    if not lengths:
        fail(f"{shown(path)} has no routed wire on any clock net")
    return lengths, sorted(unrouted)


# -----------------------------------------------------------------------------
# Sign-off reports
# -----------------------------------------------------------------------------

def read_report(folder, definition, definition_sha, check):
    path = os.path.join(folder, "report.json")
    with opened(path) as handle:
        try:
            report = json.load(handle)
        except json.JSONDecodeError as error:
            fail(f"{shown(path)}:{error.lineno}: unread JSON ({error.msg})")
    if not isinstance(report, dict) or not isinstance(report.get("figures"), dict) \
            or not isinstance(report.get("inputs"), dict) or not isinstance(report.get("checks"), dict):
        fail(f"{shown(path)} has no figures, inputs or checks")
    if check not in report["checks"]:
        fail(f"{shown(path)} holds no {check} check, so it is not a {check} report")
    layouts = {name: digest for name, digest in report["inputs"].items() if name.endswith(".def")}
    if not layouts:
        fail(f"{shown(path)} names no DEF among its inputs, so its layout is unknown")
    if definition_sha not in layouts.values():
        name, digest = sorted(layouts.items())[0]
        fail(f"{shown(path)} was made on {name} with SHA-256 {digest[:16]}, "
             f"not on {shown(definition)} with {definition_sha[:16]}")
    return path, report


def power_figures(path, report):
    names = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
             "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "pad_power_mw",
             "workload_ns", "workload_energy_nj")
    figures = {}
    for name in names:
        value = report["figures"].get(name)
        if not isinstance(value, (int, float)):
            fail(f"{shown(path)} has no figure {name}")
        figures[name] = float(value)
    return figures


def read_instances(path):
    header = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    rows = []
    with opened(path) as handle:
        for line_number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if line_number == 1:
                if fields != header:
                    fail(f"{shown(path)}:1: unread header '{line.strip()}'")
                continue
            where = f"{shown(path)}:{line_number}"
            if len(fields) != 6:
                fail(f"{where}: unread line '{line.strip()}'")
            rows.append((fields[0], fields[1], number(fields[5], where) * 1e3))
    if not rows:
        fail(f"{shown(path)} lists no instance")
    return rows


def slack_figures(path, report):
    slacks = {}
    corners = set()
    for name, value in report["figures"].items():
        match = re.fullmatch(r"(setup|hold)_slack_(func|shift)_(.+)_ns", name)
        if match and isinstance(value, (int, float)):
            slacks[match.groups()] = float(value)
            corners.add(match.group(3))
    if not corners:
        fail(f"{shown(path)} has no figure setup_slack_MODE_CORNER_ns, so the slack check did not run")
    for mode in MODES:
        for corner in sorted(corners):
            for kind in ("setup", "hold"):
                if (kind, mode, corner) not in slacks:
                    fail(f"{shown(path)} has no figure {kind}_slack_{mode}_{corner}_ns")
    return slacks, corners


def read_floorplan(path):
    pattern = re.compile(r"^floorplan: cells ([0-9.]+) um2, macros ([0-9.]+) um2, core ([0-9.]+) x ([0-9.]+) um\b")
    found = None
    with opened(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                found = [float(value) for value in match.groups()]
    if found is None:
        fail(f"{shown(path)} has no line 'floorplan: cells ... um2, macros ... um2, core ... x ... um'")
    cells, macros, width, height = found
    return {"cells": cells, "macros": macros, "core": width * height}


# -----------------------------------------------------------------------------
# One release
# -----------------------------------------------------------------------------

def unit_of(name, cell, census, sets):
    """The power group of one instance."""
    if name in sets["buffers"]:
        return "clock buffers and inverters"
    if name in sets["gates"]:
        return "clock gates"
    if name in sets["muxes"]:
        return "clock multiplexers"
    lef_class = census["masters"][cell]["class"]
    if lef_class == "BLOCK":
        return "SRAM macros"
    if lef_class.startswith("PAD") or lef_class == "COVER":
        return "pads and pad ring"
    if name in sets["delays"]:
        return "delay and hold cells"
    if lef_class in ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL"):
        return "fill, tap and antenna cells"
    match = re.match(r"u_core\.(u_[^.]+)\.", name)
    if match:
        return f"u_core.{match.group(1)}"
    if name.startswith("u_core."):
        return "u_core, own cells"
    if re.fullmatch(r"_[0-9]+_", name):
        return "top level, _N_ (synthesized cells)"
    return "top level, " + re.sub(r"[0-9]+", "N", name)


def measure(name, definition, census_path, power_folder, slack_folder, floorplan_log):
    release = {"name": name, "def": definition}
    release["def_sha"] = sha256(definition)
    census = read_census(census_path)
    release["census"] = census
    release["wires"], release["unrouted"] = clock_wires(definition, census["nets"])

    power_path, power_report = read_report(power_folder, definition, release["def_sha"], "power")
    release["power"] = power_figures(power_path, power_report)
    instances_path = os.path.join(power_folder, "power", "instances.tsv")
    slack_path, slack_report = read_report(slack_folder, definition, release["def_sha"], "slack")
    release["slack"], release["corners"] = slack_figures(slack_path, slack_report)
    release["floorplan"] = read_floorplan(floorplan_log)
    release["sources"] = [("final DEF", definition, release["def_sha"]),
                          ("power report", power_path, sha256(power_path)),
                          ("power by instance", instances_path, sha256(instances_path)),
                          ("slack report", slack_path, sha256(slack_path)),
                          ("floorplan log", floorplan_log, sha256(floorplan_log))]

    # power by group
    sets = {"buffers": {b["name"] for b in census["buffers"]}, "gates": {g["name"] for g in census["gates"]},
            "muxes": {m["name"] for m in census["muxes"]}, "delays": {d["name"] for d in census["delays"]}}
    groups = {}
    seen = set()
    for instance, cell, milliwatts in read_instances(instances_path):
        if cell not in census["masters"]:
            fail(f"{shown(instances_path)} gives instance {instance} the cell {cell}, which {shown(definition)} lacks")
        group = unit_of(instance, cell, census, sets)
        count, total = groups.get(group, (0, 0.0))
        groups[group] = (count + 1, total + milliwatts)
        seen.add(instance)
    absent = sorted((sets["buffers"] | sets["gates"]) - seen)
    if absent:
        fail(f"{shown(instances_path)} lacks {len(absent)} clock cells of {shown(definition)}, first {absent[0]}")
    summed = sum(total for _, total in groups.values())
    if abs(summed - release["power"]["power_mw"]) > 0.005 * release["power"]["power_mw"]:
        fail(f"{shown(instances_path)} sums to {summed:.3f} mW and {shown(power_path)} gives "
             f"{release['power']['power_mw']:.3f} mW")
    release["groups"] = groups
    release["summed_mw"] = summed
    return release


# -----------------------------------------------------------------------------
# Tables
# -----------------------------------------------------------------------------

def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def change(old, new, digits=3, percent=True):
    if old is None or new is None:
        return "n/a"
    text = f"{new - old:+.{digits}f}"
    if percent and old:
        text += f" ({100.0 * (new - old) / old:+.1f}%)"
    return text


def spread(levels):
    return f"{min(levels)} to {max(levels)}" if levels else "none"


def clock_rows(release):
    """Buffer count and area, levels and wire of each part of the trees."""
    census = release["census"]
    parts = {}
    for clock in census["clocks"]:
        regions = ("trunk", "gated") if clock == census["clocks"][0] else ("trunk",)
        for region in regions:
            parts[(clock, region)] = {"buffers": 0, "area": 0.0, "levels": [], "wire": 0.0}
    for buffer in census["buffers"]:
        part = parts.setdefault((buffer["clock"], "gated" if buffer["gate"] != "-" else "trunk"),
                                {"buffers": 0, "area": 0.0, "levels": [], "wire": 0.0})
        part["buffers"] += 1
        part["area"] += buffer["area"]
    for sink in census["sinks"]:
        if sink["role"] in ("flip-flop", "latch"):
            key = (sink["clock"], "gated" if sink["gate"] != "-" else "trunk")
            parts.setdefault(key, {"buffers": 0, "area": 0.0, "levels": [], "wire": 0.0})["levels"].append(sink["level"])
    for (clock, region, _), length in release["wires"].items():
        parts.setdefault((clock, region), {"buffers": 0, "area": 0.0, "levels": [], "wire": 0.0})["wire"] += length
    return parts


def part_label(clock, region, first):
    if clock != first:
        return clock
    return f"{clock}, behind the gates" if region == "gated" else f"{clock}, ungated"


def write(out_path, target, releases):
    old, new = releases
    names = (old["name"], new["name"])
    lines = []
    emit = lines.append

    emit("..")
    emit("   " + "-" * 77)
    emit(f"   {os.path.basename(out_path)} : release {names[0]} against release {names[1]}")
    emit("   " + "-" * 77)
    emit("")
    emit(f"   Generated by make {target} (scripts/power_compare.py, with scripts/clock_census.tcl")
    emit("   on each DEF) from the files below, with their SHA-256.")
    emit("")
    for release in releases:
        for role, path, digest in release["sources"]:
            emit(f"   {release['name']} {role:<18} {shown(path)}")
            emit(f"   {'':<{len(release['name']) + 19}} {digest}")
    emit("")

    title = f"Release {names[0]} against release {names[1]}: power and clock trees"
    emit(title)
    emit("=" * len(title))
    emit("")
    emit(f"Each release is measured on its final DEF and on its sign-off reports, named in the head of this file.")
    emit("Power is sign-off's, on its workload at the typical corner. Clock trees, cells and wires are read from")
    emit("the DEF by scripts/clock_census.tcl, and slack is sign-off's own figure for each mode and corner.")
    emit("")

    # power by class
    emit("1 Power by class")
    emit("----------------")
    emit("")
    emit("The table below gives sign-off's power figures of each release in mW, with the workload's energy.")
    emit("")
    labels = [("power_mw", "Total"), ("internal_power_mw", "Internal"), ("switching_power_mw", "Switching"),
              ("leakage_power_mw", "Leakage"), ("clock_power_mw", "Clock"), ("sequential_power_mw", "Sequential"),
              ("combinational_power_mw", "Combinational"), ("macro_power_mw", "Macro"), ("pad_power_mw", "Pad"),
              ("workload_energy_nj", "Workload energy (nJ)"), ("workload_ns", "Workload length (ns)")]
    rows = []
    for key, label in labels:
        values = [release["power"][key] for release in releases]
        digits = 1 if key in ("workload_ns", "workload_energy_nj") else 3
        rows.append([label, f"{values[0]:.{digits}f}", f"{values[1]:.{digits}f}", change(*values, digits=digits)])
    emit(table(["Class", names[0], names[1], "Change"], rows))
    emit("")

    # power by unit
    emit("2 Power by unit")
    emit("---------------")
    emit("")
    emit("The table below sums sign-off's power of each instance by unit, the instances under u_core.u_NAME.")
    emit("Clock buffers and inverters, clock gates and multiplexers (cells found in the DEF's clock trees),")
    emit("SRAM macros, the pad ring, delay and hold cells (section 6) and fill are taken apart first, wherever")
    emit("they stand. Top-level cells are grouped by name, each number in it written as N. Power is in mW.")
    emit("The sum must lie within 0.5% of sign-off's total, or the table is not written.")
    emit("")
    fixed = ["clock buffers and inverters", "clock gates", "clock multiplexers", "delay and hold cells",
             "SRAM macros", "pads and pad ring", "fill, tap and antenna cells"]
    groups = set(old["groups"]) | set(new["groups"])
    units = sorted((group for group in groups if group.startswith("u_core")),
                   key=lambda group: -max(release["groups"].get(group, (0, 0.0))[1] for release in releases))
    top = sorted((group for group in groups if group.startswith("top level")),
                 key=lambda group: -max(release["groups"].get(group, (0, 0.0))[1] for release in releases))
    rows = []
    for group in units + [group for group in fixed if group in groups] + top:
        cells = [release["groups"].get(group) for release in releases]
        rows.append([group] + [f"{cell[0]}" if cell else "-" for cell in cells]
                    + [f"{cell[1]:.3f}" if cell else "-" for cell in cells]
                    + [change(*(cell[1] if cell else 0.0 for cell in cells), percent=False)])
    rows.append(["all instances"] + [f"{sum(c for c, _ in release['groups'].values())}" for release in releases]
                + [f"{release['summed_mw']:.3f}" for release in releases]
                + [change(old["summed_mw"], new["summed_mw"], percent=False)])
    emit(table(["Group", f"{names[0]} cells", f"{names[1]} cells", f"{names[0]} mW", f"{names[1]} mW", "Change"], rows))
    emit("")

    # clock trees
    first = old["census"]["clocks"][0]
    parts = [clock_rows(release) for release in releases]
    keys = list(parts[0]) + [key for key in parts[1] if key not in parts[0]]
    emit("3 Clock trees")
    emit("-------------")
    emit("")
    emit("Each tree is traced from its clock pad through buffers, inverters and clock gates to register clock")
    emit("pins. A clock multiplexer passes the clock on its functional input and stops the scan test clock, so")
    emit(f"the trees are those of the functional mode. The {first} tree is split at its gates. The table gives")
    emit("the buffers and inverters that drive each part, their area in um2, the least and most of them between")
    emit("the pad and a register clock pin (levels) and the routed wire of the part's nets in um, from the pad's")
    emit("output on.")
    emit("")
    rows = []
    totals = [{"buffers": 0, "area": 0.0, "wire": 0.0} for _ in releases]
    for key in keys:
        found = [release_parts.get(key) for release_parts in parts]
        row = [part_label(key[0], key[1], first)]
        for index, part in enumerate(found):
            if part:
                for field in ("buffers", "area", "wire"):
                    totals[index][field] += part[field]
        row += [str(part["buffers"]) if part else "-" for part in found]
        row += [f"{part['area']:.0f}" if part else "-" for part in found]
        row += [spread(part["levels"]) if part else "-" for part in found]
        row += [f"{part['wire']:.0f}" if part else "-" for part in found]
        rows.append(row)
    rows.append(["all clocks"] + [str(total["buffers"]) for total in totals] + [f"{total['area']:.0f}" for total in totals]
                + ["", ""] + [f"{total['wire']:.0f}" for total in totals])
    emit(table(["Tree", f"{names[0]} buffers", f"{names[1]} buffers", f"{names[0]} um2", f"{names[1]} um2",
                f"{names[0]} levels", f"{names[1]} levels", f"{names[0]} wire", f"{names[1]} wire"], rows))
    emit("")
    for release in releases:
        census = release["census"]
        macro_pins = [sink for sink in census["sinks"] if sink["role"] == "macro"]
        others = [sink for sink in census["sinks"] if sink["role"] == "other"]
        tests = [sink for sink in census["sinks"] if sink["role"] == "test"]
        text = (f"In {release['name']}, the trees also reach {len(macro_pins)} SRAM clock pins "
                f"({sum(1 for sink in macro_pins if sink['gate'] != '-')} behind a gate) and the scan test inputs "
                f"of {len(tests)} clock multiplexers")
        text += f", and {len(others)} other pins ({', '.join(sink['pin'] for sink in others[:3])})." if others else "."
        if census["unreached"]:
            text += (f" {len(census['unreached'])} register clock pins are reached by no tree, first "
                     f"{census['unreached'][0]}.")
        if release["unrouted"]:
            text += f" {len(release['unrouted'])} clock nets have no routed wire, first {release['unrouted'][0]}."
        emit(text)
        emit("")

    # clock gates
    emit("4 Clock gates")
    emit("-------------")
    emit("")
    emit("A gate's bits are the register clock pins (flip-flops and latches) that it reaches through the")
    emit("buffers below it. The table gives each gate of either release, with the buffers below it.")
    emit("")
    per_gate = []
    for release in releases:
        census = release["census"]
        bits = {}
        buffers = {}
        for sink in census["sinks"]:
            if sink["gate"] != "-" and sink["role"] in ("flip-flop", "latch"):
                bits[sink["gate"]] = bits.get(sink["gate"], 0) + 1
        for buffer in census["buffers"]:
            if buffer["gate"] != "-":
                buffers[buffer["gate"]] = buffers.get(buffer["gate"], 0) + 1
        per_gate.append({gate["name"]: (bits.get(gate["name"], 0), buffers.get(gate["name"], 0))
                         for gate in census["gates"]})
    rows = []
    for gate in sorted(set(per_gate[0]) | set(per_gate[1])):
        found = [gates.get(gate) for gates in per_gate]
        rows.append([gate] + [str(item[0]) if item else "-" for item in found]
                    + [str(item[1]) if item else "-" for item in found])
    registers = []
    for release in releases:
        census = release["census"]
        registers.append(sum(1 for sink in census["sinks"]
                             if sink["clock"] == first and sink["role"] in ("flip-flop", "latch")))
    gated = [sum(item[0] for item in gates.values()) for gates in per_gate]
    rows.append([f"all {len(per_gate[0])} and {len(per_gate[1])} gates"] + [str(value) for value in gated]
                + [str(sum(item[1] for item in gates.values())) for gates in per_gate])
    emit(table(["Gate", f"{names[0]} bits", f"{names[1]} bits", f"{names[0]} buffers", f"{names[1]} buffers"], rows))
    emit("")
    emit(f"Of the register clock pins on {first}, {gated[0]} of {registers[0]} "
         f"({100.0 * gated[0] / max(registers[0], 1):.1f}%) are gated in {names[0]} and {gated[1]} of {registers[1]} "
         f"({100.0 * gated[1] / max(registers[1], 1):.1f}%) in {names[1]}.")
    emit("")

    # clock wire by layer
    emit("5 Clock wire by layer")
    emit("---------------------")
    emit("")
    emit("The routed wire of every clock net of section 3 is the centre-line length of its DEF wires, in um,")
    emit("without vias and patches.")
    emit("")
    layers = []
    for release in releases:
        for (_, _, layer) in release["wires"]:
            if layer not in layers:
                layers.append(layer)
    layers.sort(key=lambda layer: (not layer.startswith("Metal"), layer))
    by_layer = [{} for _ in releases]
    for index, release in enumerate(releases):
        for (_, _, layer), length in release["wires"].items():
            by_layer[index][layer] = by_layer[index].get(layer, 0.0) + length
    totals = [sum(lengths.values()) for lengths in by_layer]
    rows = []
    for layer in layers:
        values = [lengths.get(layer, 0.0) for lengths in by_layer]
        rows.append([layer] + [f"{value:.0f}" for value in values]
                    + [f"{100.0 * value / total:.1f}" for value, total in zip(values, totals)]
                    + [change(*values, digits=0)])
    rows.append(["all layers"] + [f"{total:.0f}" for total in totals] + ["100.0", "100.0"]
                + [change(*totals, digits=0)])
    emit(table(["Layer", f"{names[0]} um", f"{names[1]} um", f"{names[0]} %", f"{names[1]} %", "Change"], rows))
    emit("")

    # cells, registers and utilization
    emit("6 Cells, registers and utilization")
    emit("----------------------------------")
    emit("")
    emit("Cells are counted by their LEF class. Delay and hold cells are every sg13g2_dly* cell and every")
    emit("cell named holdN (the hold repair's name) or ecoN_hold_*, whatever its cell. The placed utilization")
    emit("counts every core cell but fill, antenna diodes and ties included, with the macros, over the core")
    emit("of the DEF. The floorplan utilization is that of the synthesized cells and macros, from the log of")
    emit("the floorplan that the layout started from.")
    emit("")
    rows = []

    def count_class(census, test):
        count = sum(master["count"] for master in census["masters"].values() if test(master["class"]))
        area = sum(master["count"] * master["area"] for master in census["masters"].values() if test(master["class"]))
        return count, area

    fill_classes = ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "PAD_SPACER")
    classes = [("all instances", lambda lef: True),
               ("without fill, tap and antenna cells", lambda lef: lef not in fill_classes),
               ("standard cells", lambda lef: lef.startswith("CORE") and lef not in fill_classes),
               ("SRAM macros", lambda lef: lef == "BLOCK"),
               ("pads and bond pads", lambda lef: lef.startswith("PAD") and lef != "PAD_SPACER" or lef == "COVER"),
               ("core fill", lambda lef: lef == "CORE_SPACER"),
               ("tap cells", lambda lef: lef == "CORE_WELLTAP"),
               ("antenna diodes", lambda lef: lef == "CORE_ANTENNACELL"),
               ("pad ring fill and corners", lambda lef: lef == "PAD_SPACER")]
    for label, test in classes:
        values = [count_class(release["census"], test) for release in releases]
        rows.append([label] + [str(value[0]) for value in values] + [change(values[0][0], values[1][0], digits=0)])
    for index, label in enumerate(("flip-flops", "latches")):
        values = [release["census"]["registers"][index] for release in releases]
        rows.append([label] + [str(value) for value in values] + [change(*values, digits=0)])
    delay_rows = [("delay and hold cells", lambda delay: True),
                  ("named as hold repair", lambda delay: re.match(r"hold[0-9]+$|eco[0-9]+_hold_", delay["name"])),
                  ("sg13g2_dly* cells", lambda delay: delay["master"].startswith("sg13g2_dly")),
                  ("sg13g2_dly* cells with other names",
                   lambda delay: delay["master"].startswith("sg13g2_dly")
                   and not re.match(r"hold[0-9]+$|eco[0-9]+_hold_", delay["name"]))]
    for label, test in delay_rows:
        values = [sum(1 for delay in release["census"]["delays"] if test(delay)) for release in releases]
        rows.append([label] + [str(value) for value in values] + [change(*values, digits=0)])
    values = [sum(delay["area"] for delay in release["census"]["delays"]) for release in releases]
    rows.append(["delay and hold cell area (um2)"] + [f"{value:.0f}" for value in values] + [change(*values, digits=0)])
    placed = []
    for release in releases:
        census = release["census"]
        cells = sum(master["count"] * master["area"] for name, master in census["masters"].items()
                    if master["class"].startswith("CORE") and master["class"] != "CORE_SPACER"
                    and not name.startswith(("sg13g2_fill_", "sg13g2_decap_")))
        macros = count_class(census, lambda lef: lef == "BLOCK")[1]
        placed.append(100.0 * (cells + macros) / census["core_um2"])
    floorplan = [100.0 * (release["floorplan"]["cells"] + release["floorplan"]["macros"]) / release["floorplan"]["core"]
                 for release in releases]
    rows.append(["floorplan utilization (%)"] + [f"{value:.2f}" for value in floorplan]
                + [change(*floorplan, digits=2, percent=False)])
    rows.append(["placed utilization (%)"] + [f"{value:.2f}" for value in placed]
                + [change(*placed, digits=2, percent=False)])
    emit(table(["Item", names[0], names[1], "Change"], rows))
    emit("")

    # slack
    emit("7 Worst slack")
    emit("-------------")
    emit("")
    emit("The table gives sign-off's worst setup and hold slack of each mode and corner in ns, the figures")
    emit("setup_slack_MODE_CORNER_ns and hold_slack_MODE_CORNER_ns of its report, which take the port paths in.")
    emit("")
    corners = sorted(old["corners"] | new["corners"],
                     key=lambda corner: (0 if corner.startswith("slow") else 1 if corner.startswith("typ") else 2, corner))
    rows = []
    for mode in MODES:
        for corner in corners:
            row = [mode, corner]
            for kind in ("setup", "hold"):
                values = [release["slack"].get((kind, mode, corner)) for release in releases]
                row += [f"{value:+.3f}" if value is not None else "not run" for value in values]
            rows.append(row)
    emit(table(["Mode", "Corner", f"Setup {names[0]}", f"Setup {names[1]}", f"Hold {names[0]}", f"Hold {names[1]}"], rows))

    text = "\n".join(lines) + "\n"
    directory = os.path.dirname(out_path)
    if directory:
        os.makedirs(directory, exist_ok=True)
    with open(out_path + ".tmp", "w") as handle:
        handle.write(text)
    os.replace(out_path + ".tmp", out_path)


def main():
    arguments = sys.argv[1:]
    if len(arguments) != 16 or arguments[2] != "--release" or arguments[9] != "--release":
        print(__doc__)
        sys.exit(2)
    out_path, target = arguments[:2]
    specified = [arguments[3:9], arguments[10:16]]
    for name, *paths in specified:
        for path in paths:
            if not os.path.exists(path):
                fail(f"{shown(path)} does not exist, so release {name} cannot be measured")
    releases = [measure(*given) for given in specified]
    if releases[0]["corners"] != releases[1]["corners"]:
        fail(f"the slack reports have other corners ({', '.join(sorted(releases[0]['corners']))} "
             f"against {', '.join(sorted(releases[1]['corners']))})")
    write(out_path, target, releases)
    old, new = releases
    print(f"power-compare: {shown(out_path)} written, {old['name']} {old['power']['power_mw']:.3f} mW against "
          f"{new['name']} {new['power']['power_mw']:.3f} mW")


if __name__ == "__main__":
    main()
