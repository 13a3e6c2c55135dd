#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# power_breakdown.py : release power by class, unit, cell kind and lever
# -----------------------------------------------------------------------------
"""usage: power_breakdown.py SIGNOFF_DIR GROUPS_DIR LIBERTY OUT.rst [--trial DIR --trial-note CODE]

SIGNOFF_DIR is the output folder of sign-off's power check, GROUPS_DIR the
folder of the enable groups and their simulation, LIBERTY the standard cells
at the corner of the power check. The trial folder holds a synthesis log and
register record, and CODE marks the log's lines on clock gate inference.
"""

import argparse
import json
import math
import os
import re
import sys
from collections import Counter, defaultdict

FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "pad_power_mw", "workload_ns")
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
CORE = "u_core."
CORE_CLOCK = "core_clk"
TARGET_SHARE = 0.10
CLOCK_SLEW_NS = 0.15
SLEW_RANGE_NS = (0.05, 0.30)
SINKS_PER_GATE = 8
ROUNDING_MW = 0.0005

REPAIR = re.compile(r"(rebuffer|fanout|load_slew|max_cap|max_length|wire|split|input|output)\d+")
HOLD = re.compile(r"hold\d+")
FLOP = re.compile(r"sg13g2_s?df")
LATCH = re.compile(r"sg13g2_dll")
PAD = re.compile(r"sg13g2_IOPad|sg13g2_Corner|sg13g2_Filler|bondpad")
GATE = re.compile(r"sg13g2_s?lgcp")
BUFFER = re.compile(r"sg13g2_(buf|inv)_\d+")
PHYSICAL = re.compile(r"sg13g2_(tie|antenna|fill|decap)")
DRIVE = re.compile(r"_(\d+)$")
PAD_OUTPUT = "p2c"
SUMMARY = "a condition of "


class Unread(Exception):
    def __init__(self, path, line, text):
        super().__init__(f"{path}:{line}: {text}" if line else f"{path}: {text}")


def milli(watts):
    return watts * 1e3


def micro(watts):
    return watts * 1e6


# -----------------------------------------------------------------------------
# Sign-off report
# -----------------------------------------------------------------------------

def line_of(text, key):
    for number, line in enumerate(text.splitlines(), 1):
        if f'"{key}"' in line:
            return number
    return 1


def read_report(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Unread(path, 0, f"cannot be read ({error.strerror})")
    try:
        report = json.loads(text)
    except ValueError as error:
        raise Unread(path, getattr(error, "lineno", 1), f"not JSON ({error})")
    figures = report.get("figures")
    if not isinstance(figures, dict):
        raise Unread(path, 1, "no figures")
    for name in FIGURES:
        value = figures.get(name)
        if not isinstance(value, (int, float)) or not math.isfinite(value):
            raise Unread(path, line_of(text, "figures"), f"no figure {name}")
    power = report.get("checks", {}).get("power")
    if not isinstance(power, dict):
        raise Unread(path, 1, "no power check")
    if power.get("status") != "pass":
        raise Unread(path, line_of(text, "power"), f"the power check did not pass ({power.get('status')})")
    total = [item.get("text", "") for item in power.get("items", []) if item.get("name") == "total"]
    return {"figures": figures, "version": report.get("version", "?"), "total": total[0] if total else "",
            "inputs": report.get("inputs", {}), "notes": power.get("notes", [])}


def read_instances(path):
    try:
        with open(path) as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        raise Unread(path, 0, f"cannot be read ({error.strerror}), so there is no per-instance table")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines or lines[0].split("\t") != COLUMNS:
        raise Unread(path, 1, "the header is not " + " ".join(COLUMNS))
    rows = []
    seen = set()
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise Unread(path, number, f"{len(fields)} fields, {len(COLUMNS)} expected")
        name, cell = fields[0], fields[1]
        if not name or not cell:
            raise Unread(path, number, "an empty instance or cell name")
        values = []
        for field in fields[2:]:
            try:
                value = float(field)
            except ValueError:
                raise Unread(path, number, f"unreadable number '{field}'")
            if not math.isfinite(value):
                raise Unread(path, number, f"unreadable number '{field}'")
            values.append(value)
        internal, switching, leakage, total = values
        # The timer sums its parts in single precision.
        if abs(total - (internal + switching + leakage)) > 1e-5 * abs(total) + 1e-15:
            raise Unread(path, number, "total_w is not the sum of internal_w, switching_w and leakage_w")
        if name in seen:
            raise Unread(path, number, f"{name} is listed twice")
        seen.add(name)
        rows.append({"name": name, "cell": cell, "internal": internal, "switching": switching,
                     "leakage": leakage, "total": total})
    if not rows:
        raise Unread(path, 1, "the per-instance table has its header and no rows")
    return rows


# -----------------------------------------------------------------------------
# Clock and register groups, activity, netlist
# -----------------------------------------------------------------------------

def read_groups_log(path):
    clock, sequential, clocks = set(), set(), {}
    finished = False
    try:
        handle = open(path)
    except OSError as error:
        raise Unread(path, 0, f"cannot be read ({error.strerror})")
    with handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if line.startswith("GROUP "):
                if len(fields) != 3 or fields[1] not in ("clock", "sequential"):
                    raise Unread(path, number, "unreadable group line")
                (clock if fields[1] == "clock" else sequential).add(fields[2])
            elif line.startswith("CLOCK "):
                try:
                    clocks[fields[1]] = (float(fields[2]), int(fields[3]))
                except (IndexError, ValueError):
                    raise Unread(path, number, "unreadable clock line")
            elif line.strip() == "SCRIPT FINISHED":
                finished = True
    if not finished:
        raise Unread(path, 0, "the script that wrote it did not finish")
    if CORE_CLOCK not in clocks:
        raise Unread(path, 0, f"no clock {CORE_CLOCK}")
    return clock, sequential, clocks


ACTIVITY = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    activity = {}
    try:
        handle = open(path)
    except OSError as error:
        raise Unread(path, 0, f"cannot be read ({error.strerror})")
    with handle:
        for number, line in enumerate(handle, 1):
            if not line.startswith("set "):
                break
            found = ACTIVITY.match(line.rstrip("\n"))
            if not found:
                raise Unread(path, number, "unreadable activity line")
            try:
                rate, probability = float(found.group(2)), float(found.group(3))
            except ValueError:
                raise Unread(path, number, "unreadable activity value")
            activity[found.group(1).replace("\\", "")] = (rate, probability)
    if not activity:
        raise Unread(path, 1, "no activity")
    return activity


INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(([^()]*)\)")


def plain(net):
    return net.strip().lstrip("\\").strip()


def read_netlist(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Unread(path, 0, f"cannot be read ({error.strerror})")
    instances = {}
    for found in INSTANCE.finditer(text):
        cell, name = found.group(1), plain(found.group(2))
        if cell in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pins = {}
        for pin, value in CONNECTION.findall(found.group(3)):
            value = value.strip()
            nets = value[1:-1].split(",") if value.startswith("{") else [value]
            pins[pin] = [plain(net) for net in nets if net.strip() and "'" not in net]
        instances[name] = (cell, pins)
    if not instances:
        raise Unread(path, 0, "no instances")
    return instances


# -----------------------------------------------------------------------------
# Liberty: pin directions and the clock pin power of flip-flops
# -----------------------------------------------------------------------------

def block_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    raise ValueError("unbalanced braces")


def numbers(text):
    return [float(value) for value in re.split(r"[,\s\\]+", text.replace('"', " ")) if value]


def table_value(block, slew):
    values = re.search(r'values\s*\(([^)]*)\)', block)
    if not values:
        return 0.0
    points = numbers(values.group(1))
    index = re.search(r'index_1\s*\(([^)]*)\)', block)
    if not index or len(points) == 1:
        return points[0]
    slews = numbers(index.group(1))
    if len(slews) != len(points):
        raise ValueError("a power table that is not one-dimensional")
    for low in range(len(slews) - 1):
        if slew <= slews[low + 1] or low == len(slews) - 2:
            fraction = (slew - slews[low]) / (slews[low + 1] - slews[low])
            return points[low] + fraction * (points[low + 1] - points[low])
    return points[0]


def read_liberty(path, flops):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Unread(path, 0, f"cannot be read ({error.strerror})")
    capacitance = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", text)
    voltage = re.search(r'voltage_unit\s*:\s*"?([\d.]+)(m?V)', text)
    if not capacitance or not voltage:
        raise Unread(path, 0, "no capacitance or voltage unit")
    farads = float(capacitance.group(1)) * {"ff": 1e-15, "pf": 1e-12}[capacitance.group(2).lower()]
    volts = float(voltage.group(1)) * (1e-3 if voltage.group(2) == "mV" else 1.0)
    joules = farads * volts * volts

    outputs = {}
    clock_power = {}
    for found in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        cell = found.group(1)
        end = block_end(text, found.start())
        body = text[found.end() - 1:end]
        outputs[cell] = set()
        for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
            pin_end = block_end(body, pin.start())
            pin_body = body[pin.end() - 1:pin_end]
            direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
            if direction and direction.group(1) == "output":
                outputs[cell].add(pin.group(1))
            # The first pin of a name is the cell's own, a later one that of its test_cell.
            if cell in flops and pin.group(1) == "CLK" and cell not in clock_power:
                clock_power[cell] = clock_pin_groups(pin_body, path)
    missing = sorted(flops - set(clock_power))
    if missing:
        raise Unread(path, 0, f"no clock pin power of {', '.join(missing)}")
    return outputs, clock_power, joules


def clock_pin_groups(body, path):
    groups = []
    for found in re.finditer(r"internal_power\s*\(\s*\)\s*\{", body):
        block = body[found.end() - 1:block_end(body, found.start())]
        when = re.search(r'when\s*:\s*"([^"]*)"', block)
        energy = {}
        for slew in (CLOCK_SLEW_NS,) + SLEW_RANGE_NS:
            energy[slew] = 0.0
            for kind in ("rise_power", "fall_power"):
                table = re.search(kind + r"\s*\([^)]*\)\s*\{", block)
                if not table:
                    continue
                inner = block[table.end() - 1:block_end(block, table.start())]
                try:
                    energy[slew] += table_value(inner, slew) / 2
                except ValueError as error:
                    raise Unread(path, 0, str(error))
        groups.append((when.group(1) if when else None, energy))
    if not groups:
        raise Unread(path, 0, "a flip-flop clock pin without internal power")
    return groups


# Probability of a Liberty function with independent pins
def probability(expression, pins):
    tokens = re.findall(r"[A-Za-z_]\w*|[!()*&+|^']", expression)
    position = 0

    def factor():
        nonlocal position
        token = tokens[position]
        position += 1
        if token == "!":
            value = 1 - factor()
        elif token == "(":
            value = disjunction()
            position += 1
        else:
            value = pins(token)
        while position < len(tokens) and tokens[position] == "'":
            position += 1
            value = 1 - value
        return value

    def conjunction():
        nonlocal position
        value = factor()
        while position < len(tokens) and tokens[position] in ("*", "&"):
            position += 1
            value *= factor()
        return value

    def disjunction():
        nonlocal position
        value = conjunction()
        while position < len(tokens) and tokens[position] in ("+", "|", "^"):
            operator = tokens[position]
            position += 1
            other = conjunction()
            value = value + other - (2 if operator == "^" else 1) * value * other
        return value

    return disjunction()


# -----------------------------------------------------------------------------
# Enable groups and their simulation
# -----------------------------------------------------------------------------

def read_enable_groups(folder):
    path = os.path.join(folder, "groups.json")
    try:
        with open(path) as handle:
            groups = json.load(handle)
    except (OSError, ValueError) as error:
        raise Unread(path, 0, f"cannot be read ({error})")
    log = os.path.join(folder, "enables.log")
    edges, loads, opens, passed = None, {}, {}, False
    try:
        handle = open(log)
    except OSError as error:
        raise Unread(log, 0, f"cannot be read ({error.strerror})")
    with handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("BENCH PASS"):
                passed = True
            if not line.startswith("ENABLE "):
                continue
            fields = line.split()
            try:
                if fields[1] == "edges":
                    edges = int(fields[2])
                elif fields[1] == "group":
                    loads[int(fields[2])] = int(fields[3])
                elif fields[1] == "gate":
                    opens[int(fields[2])] = int(fields[3])
                else:
                    raise ValueError
            except (IndexError, ValueError):
                raise Unread(log, number, "unreadable count")
    if not passed:
        raise Unread(log, 0, "the workload run did not pass")
    if not edges or len(loads) != len(groups["groups"]) or len(opens) < len(groups["gates"]):
        raise Unread(log, 0, "the counts do not match the groups")
    return groups, edges, loads, opens, log


def read_trial(folder, note):
    if not note:
        raise Unread(folder, 0, "a trial folder without the code of its log's clock gating note")
    path = os.path.join(folder, "registers.tsv")
    gated = Counter()
    kept = 0
    try:
        handle = open(path)
    except OSError as error:
        raise Unread(path, 0, f"cannot be read ({error.strerror})")
    with handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise Unread(path, number, f"{len(fields)} fields, 6 expected")
            if fields[1] != "kept":
                continue
            kept += 1
            gate = re.search(r"clock gate (\S+)", fields[5])
            if gate:
                gated[gate.group(1)] += 1
    if not kept:
        raise Unread(path, 0, "no kept register")
    log = os.path.join(folder, "synth.log")
    try:
        with open(log) as handle:
            marked = [number for number, line in enumerate(handle, 1) if note in line]
    except OSError as error:
        raise Unread(log, 0, f"cannot be read ({error.strerror})")
    return {"path": path, "log": log, "kept": kept, "gated": gated, "marked": marked}


# -----------------------------------------------------------------------------
# Classification
# -----------------------------------------------------------------------------

def kind_of(row, clock_group, sequential_group):
    name, cell = row["name"], row["cell"]
    if PAD.match(cell):
        return "pad"
    if name in sequential_group and not cell.startswith("sg13g2_"):
        return "macro"
    if GATE.match(cell):
        return "gate"
    if name in clock_group:
        return "clock buffer" if BUFFER.match(cell) else "clock mux"
    if FLOP.match(cell):
        return "register"
    if LATCH.match(cell):
        return "latch"
    if HOLD.fullmatch(name):
        return "hold"
    if REPAIR.fullmatch(name):
        return "repair"
    if PHYSICAL.match(cell):
        return "physical"
    return "logic"


def unit_of(row):
    if row["kind"] == "pad":
        return "pads"
    if row["kind"] == "clock buffer":
        return "clock tree"
    if row["name"].startswith(CORE):
        return row["name"][len(CORE):].split(".")[0]
    return "rest"


# Each unnamed cell goes to the unit that most of its loads belong to
def attribute(rows, instances, outputs):
    fixed = {row["name"]: row["unit"] for row in rows if row["unit"] != "rest" or row["kind"] == "latch"}
    loads = defaultdict(list)
    driven = defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, nets in pins.items():
            for net in nets:
                if pin in outputs.get(cell, ()):
                    driven[name].append(net)
                else:
                    loads[net].append(name)
    unit = dict(fixed)
    for row in rows:
        name = row["name"]
        if name in unit:
            continue
        stack = [(name, False)]
        active = set()
        while stack:
            current, expanded = stack.pop()
            if current in unit:
                continue
            followers = [load for net in driven.get(current, []) for load in loads.get(net, []) if load != current]
            if not expanded:
                active.add(current)
                stack.append((current, True))
                stack.extend((load, False) for load in followers if load not in unit and load not in active)
                continue
            votes = Counter(unit.get(load, "rest") for load in followers)
            unit[current] = min(votes.items(), key=lambda item: (-item[1], item[0]))[0] if votes else "rest"
        row["attributed"] = unit[name]
    for row in rows:
        row.setdefault("attributed", unit.get(row["name"], row["unit"]))


# Clock source of every clock pin: the first driver that is not a clock buffer
def clock_drivers(instances, outputs, kinds):
    driver = {}
    for name, (cell, pins) in instances.items():
        for pin, nets in pins.items():
            if pin in outputs.get(cell, ()) or (kinds.get(name) == "pad" and pin == PAD_OUTPUT):
                for net in nets:
                    driver.setdefault(net, name)
    sinks = Counter()
    for name, (cell, pins) in instances.items():
        for pin, nets in pins.items():
            if pin not in outputs.get(cell, ()):
                for net in nets:
                    sinks[net] += 1
    return driver, sinks


def clock_root(net, instances, driver, kinds):
    seen = 0
    while net in driver and seen < 100:
        source = driver[net]
        if kinds.get(source) != "clock buffer":
            return source
        net = instances[source][1]["A"][0]
        seen += 1
    return net


# -----------------------------------------------------------------------------
# Report text
# -----------------------------------------------------------------------------

def table(headers, rows, numeric=()):
    cells = [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in [headers] + cells) for column in range(len(headers))]

    def line(row):
        return "  ".join(cell.rjust(width) if column in numeric else cell.ljust(width)
                         for column, (cell, width) in enumerate(zip(row, widths))).rstrip()

    rule = "  ".join("=" * width for width in widths)
    return "\n".join([rule, line(headers), rule] + [line(row) for row in cells] + [rule]) + "\n"


def literal(text):
    return f"``{text}``"


def heading(text, mark):
    return f"{text}\n{mark * len(text)}\n"


def share(part, whole):
    return f"{100 * part / whole:.1f} %" if whole else "-"


def vectors(names):
    bits = defaultdict(list)
    singles = []
    for name in names:
        found = re.fullmatch(r"(.*)\[(\d+)\]", name)
        if found:
            bits[found.group(1)].append(int(found.group(2)))
        else:
            singles.append(name)
    parts = []
    for base in sorted(bits):
        indices = sorted(set(bits[base]), reverse=True)
        start = previous = indices[0]
        for index in indices[1:] + [None]:
            if index is not None and index == previous - 1:
                previous = index
                continue
            parts.append(f"{base}[{start}]" if start == previous else f"{base}[{start}:{previous}]")
            if index is not None:
                start = previous = index
    return parts + sorted(singles)


def paragraph(text):
    words = text.split()
    lines, current = [], ""
    for word in words:
        if current and len(current) + 1 + len(word) > 76:
            lines.append(current)
            current = word
        else:
            current = f"{current} {word}" if current else word
    lines.append(current)
    return "\n".join(lines) + "\n"


# -----------------------------------------------------------------------------
# Breakdown
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="power breakdown of a sign-off power run")
    parser.add_argument("signoff")
    parser.add_argument("groups")
    parser.add_argument("liberty")
    parser.add_argument("out")
    parser.add_argument("--trial")
    parser.add_argument("--trial-note", default="")
    arguments = parser.parse_args()
    try:
        text = breakdown(arguments)
    except Unread as error:
        print(f"power-breakdown: FAIL, {error}")
        sys.exit(1)
    with open(arguments.out + ".tmp", "w") as handle:
        handle.write(text)
    os.replace(arguments.out + ".tmp", arguments.out)


def breakdown(arguments):
    folder = arguments.signoff
    report_path = os.path.join(folder, "report.json")
    table_path = os.path.join(folder, "power", "instances.tsv")
    report = read_report(report_path)
    figures = report["figures"]
    rows = read_instances(table_path)

    # Rows against the total
    total = sum(row["total"] for row in rows)
    if abs(milli(total) - figures["power_mw"]) > ROUNDING_MW:
        raise Unread(table_path, 0, f"the rows add up to {milli(total):.4f} mW and {report_path} gives "
                                    f"{figures['power_mw']:.4f} mW")
    parts = sum(figures[name] for name in ("internal_power_mw", "switching_power_mw", "leakage_power_mw"))
    classes = sum(figures[name] for name in ("clock_power_mw", "sequential_power_mw", "combinational_power_mw",
                                             "macro_power_mw", "pad_power_mw"))
    for label, value in (("internal, switching and leakage", parts), ("the five classes", classes)):
        if abs(value - figures["power_mw"]) > ROUNDING_MW:
            with open(report_path) as handle:
                line = line_of(handle.read(), "figures")
            raise Unread(report_path, line,
                         f"{label} add up to {value:.4f} mW, not power_mw {figures['power_mw']:.4f} mW")

    groups_log = os.path.join(folder, "power", "clocks.log")
    clock_group, sequential_group, clocks = read_groups_log(groups_log)
    activity_path = os.path.join(folder, "activity", "activity.tcl")
    activity = read_activity(activity_path)
    netlist_path = os.path.join(folder, "layout", "final.v")
    instances = read_netlist(netlist_path)
    for row in rows:
        row["kind"] = kind_of(row, clock_group, sequential_group)
        row["unit"] = unit_of(row)
    flops = {row["cell"] for row in rows if row["kind"] == "register"}
    outputs, clock_power, joules = read_liberty(arguments.liberty, flops)
    enable_groups, edges, loads, opens, enables_log = read_enable_groups(arguments.groups)
    trial = read_trial(arguments.trial, arguments.trial_note) if arguments.trial else None

    by_name = {row["name"]: row for row in rows}
    period_ns = clocks[CORE_CLOCK][0] * 1e9
    cycles = figures["workload_ns"] / period_ns
    core_rate = activity.get(CORE_CLOCK)
    if not core_rate:
        raise Unread(activity_path, 0, f"no activity of {CORE_CLOCK}")
    target = TARGET_SHARE * figures["power_mw"]

    # Clock pin power of each flip-flop from the Liberty
    def pin_probability(instance):
        def lookup(pin):
            found = activity.get(f"{instance}.{pin}")
            if found is None:
                raise Unread(activity_path, 0, f"no activity of {instance}.{pin}")
            return found[1]
        return lookup

    for row in rows:
        if row["kind"] != "register":
            continue
        clock = activity.get(f"{row['name']}.CLK")
        if clock is None:
            raise Unread(activity_path, 0, f"no activity of {row['name']}.CLK")
        energy = Counter()
        for when, averages in clock_power[row["cell"]]:
            duty = probability(when, pin_probability(row["name"])) if when else 1.0
            for slew, average in averages.items():
                energy[slew] += average * duty
        row["clock_pin"] = energy[CLOCK_SLEW_NS] * joules * clock[0]
        row["clock_pin_range"] = [energy[slew] * joules * clock[0] for slew in SLEW_RANGE_NS]
        row["clock_rate"] = clock[0]

    # Flip-flops that only see their clock check the estimate
    quiet = [row for row in rows if row["kind"] == "register"
             and all(activity.get(f"{row['name']}.{pin}", (1, 0))[0] == 0 for pin in ("D", "Q", "SCD", "SCE"))
             and row["clock_rate"] > 0]
    quiet_ratio = [row["clock_pin"] / row["internal"] for row in quiet if row["internal"] > 0]

    # Units, with unnamed cells by their loads
    attribute(rows, instances, outputs)

    # Clock drivers, leaves and roots
    kinds = {row["name"]: row["kind"] for row in rows}
    driver, sinks = clock_drivers(instances, outputs, kinds)
    for row in rows:
        if row["kind"] in ("register", "latch", "macro") and row["name"] not in instances:
            raise Unread(netlist_path, 0, f"no instance {row['name']}")
        if row["kind"] in ("register", "latch", "macro"):
            clock_pins = [pin for pin in ("CLK", "GATE", "A_CLK", "B_CLK") if pin in instances[row["name"]][1]]
            if row["kind"] == "register" and "CLK" not in instances[row["name"]][1]:
                raise Unread(netlist_path, 0, f"{row['name']} has no CLK pin")
            if clock_pins:
                net = instances[row["name"]][1][clock_pins[0]][0]
                row["leaf"] = driver.get(net)
                row["leaf_sinks"] = sinks[net]
                row["root"] = clock_root(net, instances, driver, kinds)
    gates = [row for row in rows if row["kind"] == "gate"]

    text = []
    write = text.append
    report_name = os.path.relpath(report_path)
    def_sum = next((value for key, value in report["inputs"].items() if key.endswith("6_final.def")), "")
    write("..\n   " + "-" * 77 + "\n")
    write(f"   {os.path.basename(arguments.out)} : power of release 1.1 by class, unit and cell kind\n")
    write("   " + "-" * 77 + "\n\n")
    write(f"   Generated by make power-breakdown (scripts/power/power_breakdown.py,\n"
          f"   with the register groups of scripts/power/enable_groups.py) from\n"
          f"   {report_name}.\n\n")
    title = "Power breakdown of release 1.1"
    write("=" * len(title) + "\n" + title + "\n" + "=" * len(title) + "\n\n")
    write(paragraph(
        f"Sign-off's power check of the final layout of release 1.1 (sign-off {report['version']}, final DEF "
        f"{def_sum[:8]}…) reports \"{report['total']}\", {figures['power_mw']:.3f} mW in full. The activity of every pin "
        f"comes from the chip bench's workload run on the final netlist, the loads from the extracted "
        f"parasitics. The run lasts {figures['workload_ns'] / 1e3:.3f} us, or {cycles:,.0f} periods of "
        f"{CORE_CLOCK} at {period_ns:.1f} ns, and takes {figures.get('workload_energy_nj', 0) / 1e3:.3f} uJ. "
        + " ".join(f"Sign-off notes that {note}." for note in report["notes"])))
    write("\n")
    write(paragraph(
        f"The tables below are read from that report (report.json), its table of every instance "
        f"(power/instances.tsv), its clock and register groups (power/clocks.log), the activity it "
        f"annotated (activity/activity.tcl) and the netlist it timed (layout/final.v). The register groups "
        f"of section 5 come from the patched RTL of 1.1 and a simulation of the same workload. The "
        f"release 1.2 target of {figures['power_mw'] * (1 - TARGET_SHARE):.2f} mW lies {target:.2f} mW "
        f"({100 * TARGET_SHARE:.0f} %) below 1.1."))
    write("\n")

    # 1 Classes
    write(heading("1. Power by class", "="))
    write("\n")
    kind_total = defaultdict(float)
    for row in rows:
        kind_total[row["kind"]] += row["total"]
    derived = {
        "Clock": sum(row["total"] for row in rows if row["kind"] in ("clock buffer", "clock mux", "gate")),
        "Sequential": sum(row["total"] for row in rows if row["name"] in sequential_group and row["kind"] != "macro"),
        "Macro": kind_total["macro"],
        "Pad": kind_total["pad"],
    }
    derived["Combinational"] = total - sum(derived.values())
    write(paragraph(
        "Sign-off gives the power in five classes. The last column adds up the per-instance table by the "
        "same classes: clock for the clock tree buffers, gates and multiplexers (the instances of "
        "power/clocks.log that drive a clock, pads aside), sequential for its registers but the macros, "
        "macro for the SRAMs, pad for the pad cells, and combinational for the rest."))
    write("\n")
    class_rows = []
    for label, key in (("Clock", "clock_power_mw"), ("Sequential", "sequential_power_mw"),
                       ("Combinational", "combinational_power_mw"), ("Macro", "macro_power_mw"),
                       ("Pad", "pad_power_mw")):
        class_rows.append([label, f"{figures[key]:.3f}", share(figures[key], figures["power_mw"]),
                           f"{milli(derived[label]):.3f}"])
    class_rows.append(["Total", f"{figures['power_mw']:.3f}", "100.0 %", f"{milli(total):.3f}"])
    write(table(["Class", "Sign-off (mW)", "Share", "From the table (mW)"], class_rows, numeric=(1, 2, 3)))
    write("\n")
    write(paragraph("By the kind of power, the figures are as follows."))
    write("\n")
    parts_rows = []
    for label, key, column in (("Internal", "internal_power_mw", "internal"),
                               ("Switching", "switching_power_mw", "switching"),
                               ("Leakage", "leakage_power_mw", "leakage")):
        parts_rows.append([label, f"{figures[key]:.3f}", share(figures[key], figures["power_mw"]),
                           f"{milli(sum(row[column] for row in rows)):.3f}"])
    parts_rows.append(["Total", f"{figures['power_mw']:.3f}", "100.0 %", f"{milli(total):.3f}"])
    write(table(["Power", "Sign-off (mW)", "Share", "From the table (mW)"], parts_rows, numeric=(1, 2, 3)))
    write("\n")

    # 2 Units
    write(heading("2. Power by unit", "="))
    write("\n")
    named = defaultdict(lambda: [0, 0, 0.0, 0.0])
    for row in rows:
        entry = named[row["unit"]]
        entry[0] += 1
        entry[1] += row["kind"] in ("register", "latch")
        entry[2] += row["total"]
        named[row["attributed"]][3] += row["total"]
    units = sorted((unit for unit in named if unit not in ("pads", "clock tree", "rest")),
                   key=lambda unit: -named[unit][2])
    order = units + ["pads", "clock tree", "rest"]
    for column in (2, 3):
        added = sum(named[unit][column] for unit in order)
        if abs(milli(added - total)) > ROUNDING_MW:
            raise Unread(table_path, 0, f"the unit rows add up to {milli(added):.4f} mW, not {milli(total):.4f} mW")
    write(paragraph(
        f"Each instance under {literal(CORE[:-1])} belongs to the unit whose instance name starts its own "
        f"(its registers, macros and the cells that keep a name of the RTL). Synthesis flattened the chip, "
        f"so its logic cells and the layout's repair and hold buffers stand at the top with made-up names. "
        f"They form the row rest, with the lockup latches, the tie and fill cells and the top-level cells of "
        f"the 1.1 change. The pads and the clock tree buffers have rows of their own. The last column is an "
        f"estimate that moves each cell of rest to the unit that most of its loads belong to, followed "
        f"through other such cells to a register, macro or pad in the netlist. Both columns add up to "
        f"the total."))
    write("\n")
    unit_rows = []
    for unit in order:
        count, registers, power, attributed = named[unit]
        label = literal(CORE + unit) if unit in units else {"pads": "Pads", "clock tree": "Clock tree buffers",
                                                           "rest": "Rest"}[unit]
        unit_rows.append([label, f"{count:,}", f"{registers:,}", f"{milli(power):.3f}", share(power, total),
                          f"{milli(attributed):.3f}", share(attributed, total)])
    unit_rows.append(["Total", f"{len(rows):,}", f"{sum(named[unit][1] for unit in order):,}",
                      f"{milli(total):.3f}", "100.0 %", f"{milli(total):.3f}", "100.0 %"])
    write(table(["Unit", "Instances", "Registers", "By name (mW)", "Share", "With logic by loads (mW)", "Share"],
                unit_rows, numeric=(1, 2, 3, 4, 5, 6)))
    write("\n")
    macros_by_unit = defaultdict(float)
    for row in rows:
        if row["kind"] == "macro":
            macros_by_unit[row["unit"]] += row["total"]
    write(paragraph(
        "The SRAMs are counted in their units: " + ", ".join(
            f"{milli(power):.3f} mW in {literal(CORE + unit)}" for unit, power in sorted(macros_by_unit.items()))
        + "."))
    write("\n")

    # 3 Cell kinds
    write(heading("3. Power by cell kind", "="))
    write("\n")
    registers = [row for row in rows if row["kind"] == "register"]
    clock_pin = sum(row["clock_pin"] for row in registers)
    named_clock = {row["name"] for row in rows if re.match(r"clk(buf|load)", row["name"])}
    clock_buffers = {row["name"] for row in rows if row["kind"] == "clock buffer"}
    mismatch = sorted(named_clock ^ clock_buffers)
    write(paragraph(
        f"A clock buffer is a buffer or inverter that drives a clock net, by sign-off's clock group in "
        f"power/clocks.log. All {len(clock_buffers):,} of them are named {literal('clkbuf*')} by the clock "
        f"tree builder"
        + (", and every such name is on a clock net." if not mismatch else
           f"; {len(mismatch)} names differ between the two rules: "
           + ", ".join(literal(name) for name in mismatch[:10]) + ".")
        + f" Clock gates are the cells {literal('sg13g2_slgcp_1')} and clock multiplexers the other cells "
          f"that drive a clock. Registers are the flip-flops ({literal('sg13g2_sdf*')} and "
          f"{literal('sg13g2_df*')}), and the lockup latches of the scan chains are {literal('sg13g2_dll*')}. "
          f"Repair buffers are the layout's cells named {literal('rebuffer*')}, {literal('fanout*')}, "
          f"{literal('load_slew*')}, {literal('max_cap*')}, {literal('max_length*')}, {literal('wire*')}, "
          f"{literal('split*')}, {literal('input*')} and {literal('output*')}, hold buffers those named "
          f"{literal('hold*')}. Tie cells, antenna diodes and fill cells have a row of their own, and logic is "
          f"every other standard cell."))
    write("\n")
    kind_rows = []
    labels = [("clock buffer", "Clock tree buffers"), ("gate", "Clock gates"), ("clock mux", "Clock multiplexers"),
              ("clock pin", "Register clock pins (estimate)"), ("register", "Other register power"),
              ("latch", "Lockup latches"), ("logic", "Logic"), ("repair", "Repair buffers"),
              ("hold", "Hold buffers"), ("physical", "Tie, antenna and fill cells"), ("macro", "Macros"),
              ("pad", "Pads")]
    added = 0.0
    for kind, label in labels:
        if kind == "clock pin":
            count, internal, switching, leakage = len(registers), clock_pin, 0.0, 0.0
            count_text = "-"
        else:
            members = [row for row in rows if row["kind"] == kind]
            count = len(members)
            internal = sum(row["internal"] for row in members)
            switching = sum(row["switching"] for row in members)
            leakage = sum(row["leakage"] for row in members)
            if kind == "register":
                internal -= clock_pin
            count_text = f"{count:,}"
        power = internal + switching + leakage
        added += power
        kind_rows.append([label, count_text, f"{milli(internal):.3f}", f"{milli(switching):.3f}",
                          f"{milli(leakage):.4f}", f"{milli(power):.3f}", share(power, total)])
    if abs(milli(added - total)) > ROUNDING_MW:
        raise Unread(table_path, 0, f"the cell kind rows add up to {milli(added):.4f} mW, not {milli(total):.4f} mW")
    kind_rows.append(["Total", f"{len(rows):,}", f"{milli(sum(row['internal'] for row in rows)):.3f}",
                      f"{milli(sum(row['switching'] for row in rows)):.3f}",
                      f"{milli(sum(row['leakage'] for row in rows)):.4f}", f"{milli(total):.3f}", "100.0 %"])
    write(paragraph("The table gives each kind of cell with its count and power."))
    write("\n")
    write(table(["Cell kind", "Cells", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Total (mW)", "Share"],
                kind_rows, numeric=(1, 2, 3, 4, 5, 6)))
    write("\n")
    register_total = sum(row["total"] for row in registers)
    write(paragraph(
        f"The per-instance table gives one internal power for each register, so the clock pin's part is an "
        f"estimate. For each flip-flop it is the sum over the internal power groups of its cell's "
        f"{literal('CLK')} pin in the typical Liberty ({os.path.basename(arguments.liberty)}) of the group's "
        f"energy, the mean of its rise and fall tables at a clock transition of {CLOCK_SLEW_NS:.2f} ns, "
        f"times the probability of the group's condition from the static probabilities of the flip-flop's "
        f"pins in activity.tcl (pins taken as independent, and the group without a condition counted in "
        f"full), times the toggle rate of its {literal('CLK')} pin in activity.tcl. This is the sum that "
        f"the timer forms for that pin. The transition matters little: at {SLEW_RANGE_NS[0]:.2f} ns and "
        f"{SLEW_RANGE_NS[1]:.2f} ns the estimate is "
        f"{milli(sum(row['clock_pin_range'][0] for row in registers)):.3f} mW and "
        f"{milli(sum(row['clock_pin_range'][1] for row in registers)):.3f} mW. "
        f"For the {len(quiet):,} flip-flops whose {literal('D')}, {literal('Q')}, {literal('SCD')} and "
        f"{literal('SCE')} pins never toggle in the workload, so that all of their internal power is the "
        f"clock pin's, the estimate is "
        + (f"{100 * min(quiet_ratio):.0f} % to {100 * max(quiet_ratio):.0f} % (mean "
           f"{100 * sum(quiet_ratio) / len(quiet_ratio):.1f} %) of the measured internal power."
           if quiet_ratio else "not checked, since there are none.")
        + f" The estimate puts {milli(clock_pin):.3f} mW of the registers' {milli(register_total):.3f} mW in "
          f"their clock pins."))
    write("\n")

    # 4 Gates
    write(heading("4. Clock gates", "="))
    write("\n")
    gate_names = {gate["instance"]: index for index, gate in enumerate(enable_groups["gates"])}
    behind = Counter((row.get("root"), row["kind"]) for row in rows if row["kind"] in ("register", "macro"))
    write(paragraph(
        f"A gate is open in a core cycle when its {literal('GCLK')} pulses. The open fraction is the toggle "
        f"rate of the gate's {literal('GCLK')} pin over that of its {literal('CLK')} pin, both from "
        f"activity.tcl of the sign-off run. The simulation of section 5 counts the {CORE_CLOCK} edges at "
        f"which the gate's enable or test enable is high, from the same workload on the RTL, as a check. "
        f"The flip-flops and SRAMs behind a gate are those whose clock pins its tree reaches in the "
        f"netlist."))
    write("\n")
    gate_rows = []
    for gate in sorted(gates, key=lambda row: row["name"]):
        clock = activity.get(f"{gate['name']}.CLK")
        gated = activity.get(f"{gate['name']}.GCLK")
        if not clock or not gated or clock[0] <= 0:
            raise Unread(activity_path, 0, f"no activity of the clock pins of {gate['name']}")
        inner = gate["name"][len(CORE):] if gate["name"].startswith(CORE) else gate["name"]
        simulated = gate_names.get(inner)
        simulated_text = f"{opens[simulated] / edges:.4f}" if simulated is not None else "not simulated"
        gate["open"] = gated[0] / clock[0]
        gate_rows.append([literal(gate["name"].rsplit(".", 1)[0]), f"{behind[gate['name'], 'register']:,}",
                          f"{behind[gate['name'], 'macro']:,}",
                          f"{clock[0]:.4g}", f"{gated[0]:.4g}", f"{gate['open']:.4f}", simulated_text,
                          f"{micro(gate['total']):.2f}"])
    write(table(["Gate", "Flip-flops", "SRAMs", "CLK toggles (1/s)", "GCLK toggles (1/s)", "Open (sign-off)",
                 "Open (simulation)", "Power (uW)"], gate_rows, numeric=(1, 2, 3, 4, 5, 6, 7)))
    write("\n")
    gate_power = sum(row["total"] for row in gates) / len(gates) if gates else 0.0

    # 5 Enable groups
    write(heading("5. Register groups on the ungated core clock", "="))
    write("\n")
    base_names = {}
    for row in rows:
        if row["kind"] in ("register", "latch"):
            base_names[row["name"].split("$")[0]] = row
    results = []
    missing_bits = 0
    for group in enable_groups["groups"]:
        members, absent = [], 0
        for aliases in group["registers"]:
            match = next((base_names[CORE + alias] for alias in aliases if CORE + alias in base_names), None)
            if match is None:
                absent += 1
            else:
                members.append(match)
        missing_bits += absent
        load = loads[group["index"]] / edges
        power = sum(row["total"] for row in members)
        pins = sum(row["clock_pin"] for row in members)
        leaf = sum(by_name[row["leaf"]]["total"] / row["leaf_sinks"] for row in members
                   if row.get("leaf") in by_name and by_name[row["leaf"]]["kind"] == "clock buffer"
                   and row["leaf_sinks"])
        gates_needed = math.ceil(len(members) / SINKS_PER_GATE) if members else 0
        own = gates_needed * gate_power
        results.append({
            "group": group, "members": members, "absent": absent, "load": load, "power": power,
            "saving": power * (1 - load) - own, "pin_saving": pins * (1 - load) - own,
            "leaf_saving": leaf * (1 - load), "gates": gates_needed,
            "units": sorted({row["unit"] for row in members}) or ["removed"],
            "names": vectors([row["name"][len(CORE):].split("$")[0] for row in members])
            or vectors([aliases[0] for aliases in group["registers"]]),
            "roots": {row.get("root") for row in members}})
    results.sort(key=lambda result: -result["saving"])
    for rank, result in enumerate(results, 1):
        result["rank"] = rank
    off_core = [result for result in results if result["roots"] - {f"u_pad_{CORE_CLOCK}"}]
    enabled_bits = sum(len(group["registers"]) for group in enable_groups["groups"])
    write(paragraph(
        f"The groups were found in the patched RTL of 1.1 (the files of its design description) as elaborated "
        f"for synthesis, flattened under {literal('badlands_core')}, with the processes turned into registers "
        f"and every feedback multiplexer into a register enable ({literal('opt_dff -nosdff')}). Each register "
        f"with an enable whose clock is the {literal(CORE_CLOCK)} port itself joins the group of its enable "
        f"signal and polarity: {len(results)} groups of {enabled_bits:,} bits. The load fraction is the "
        f"number of {CORE_CLOCK} edges at which the group's enable is active over all edges of the run. It "
        f"was counted in a simulation of the chip bench's workload run (the run of sign-off's power check) "
        f"in which the core is the elaborated netlist written back as Verilog, with a counting cell added "
        f"that reads each group's enable bit, whether that is a named wire or not "
        f"({os.path.relpath(enables_log)}). The run passed the bench and counted {edges:,} edges. "
        + (f"{missing_bits} register bits of the groups have no flip-flop in the final netlist, because "
           f"synthesis found them constant or equal to another, and count with no power."
           if missing_bits else "Every register bit of the groups has its flip-flop in the final netlist.")))
    write("\n")
    clock_rows = []
    gate_labels = {gate["instance"]: gate["instance"].rsplit(".", 1)[0] for gate in enable_groups["gates"]}
    plain_bits = len(enable_groups["plain"])
    for clock, bits in enable_groups["clocks"].items():
        if clock == CORE_CLOCK:
            clock_rows.append([literal(CORE_CLOCK) + ", with an enable", f"{enabled_bits:,}"])
            clock_rows.append([literal(CORE_CLOCK) + ", without an enable", f"{plain_bits:,}"])
        elif clock.endswith(".GCLK") and clock[:-5] in gate_labels:
            clock_rows.append(["behind " + literal(gate_labels[clock[:-5]]), f"{bits:,}"])
        else:
            clock_rows.append([literal(clock), f"{bits:,}"])
    write(paragraph("The register bits of the elaborated core fall on its clocks as follows."))
    write("\n")
    write(table(["Clock", "Register bits"], clock_rows, numeric=(1,)))
    write("\n")
    write(paragraph(
        f"The table below ranks the groups by the power that gating could save. The register power is the "
        f"sum of the total power of the group's flip-flops in the per-instance table. The saving is that "
        f"power times the fraction of cycles without a load, less the power of the gates it needs: one gate "
        f"for every {SINKS_PER_GATE} bits, at the mean power of the three gates of section 4 "
        f"({micro(gate_power):.2f} uW). The clock pin saving puts the clock pin estimate of section 3 in "
        f"place of the register power, since a gate saves the clock pin's power but not that of the loads "
        f"themselves. The leaf saving is the share of the clock tree's leaf buffers of section 7."))
    write("\n")
    group_rows = []
    for result in results:
        group = result["group"]
        group_rows.append([f"{result['rank']}", f"G{group['index']}", ", ".join(result["units"]),
                           f"{len(group['registers'])}", f"{result['load']:.4f}", f"{micro(result['power']):.1f}",
                           f"{result['gates']}", f"{micro(result['saving']):.1f}",
                           f"{micro(result['pin_saving']):.1f}", f"{micro(result['leaf_saving']):.1f}"])
    write(table(["Rank", "Group", "Unit", "Bits", "Load", "Power (uW)", "Gates", "Saving (uW)",
                 "Clock pin saving (uW)", "Leaf saving (uW)"], group_rows, numeric=(0, 3, 4, 5, 6, 7, 8, 9)))
    write("\n")
    write(paragraph(
        "Each group and the condition on which it loads are listed below. Conditions are written with the "
        "names of the elaborated core, relative to it, and one too long to read is given by the signals it "
        "reads."))
    write("\n")
    for result in sorted(results, key=lambda result: result["group"]["index"]):
        group = result["group"]
        condition = group["enable"]
        if condition.startswith(SUMMARY):
            condition = SUMMARY + ", ".join(literal(name) for name in condition[len(SUMMARY):].split(", "))
        else:
            condition = literal(condition)
        item = paragraph(f"G{group['index']} loads " + ", ".join(literal(name) for name in result["names"])
                         + f" when {condition}.")
        write("- " + item.replace("\n", "\n  ").rstrip() + "\n")
    write("\n")
    if off_core:
        write(paragraph(
            f"{len(off_core)} groups have flip-flops whose clock tree in the netlist does not start at the "
            f"{CORE_CLOCK} pad: " + ", ".join(f"G{result['group']['index']}" for result in off_core) + "."))
        write("\n")
    plain_units = Counter()
    plain_power = defaultdict(float)
    absent_label = "no flip-flop in the final netlist"
    for aliases in enable_groups["plain"]:
        match = next((base_names[CORE + alias] for alias in aliases if CORE + alias in base_names), None)
        unit = match["unit"] if match else absent_label
        plain_units[unit] += 1
        plain_power[unit] += match["total"] if match else 0.0
    write(paragraph(
        f"The {plain_bits:,} register bits on {literal(CORE_CLOCK)} without an enable load in every cycle. "
        f"They are counted by unit below, by the flip-flop of the final netlist that each bit became, with "
        f"the total power of those flip-flops."))
    write("\n")
    write(table(["Unit", "Bits without an enable", "Power (mW)"],
                [[literal(CORE + unit) if unit != absent_label else unit, f"{count:,}",
                  f"{milli(plain_power[unit]):.3f}"]
                 for unit, count in sorted(plain_units.items(), key=lambda item: (-item[1], item[0]))],
                numeric=(1, 2)))
    write("\n")

    # 6 Trial
    write(heading("6. Synthesis trial with clock gate inference", "="))
    write("\n")
    existing = {row["name"] for row in gates}
    if trial is None:
        write(paragraph(
            "The trial synthesis with clock gate inference was not read, since no trial folder was given "
            "to the breakdown, so its count of gated register bits is not reported here."))
        write("\n")
    else:
        new_gates = {gate: bits for gate, bits in trial["gated"].items() if gate not in existing}
        inferred = (f"The trial inferred {len(new_gates)} gates of its own, behind which "
                    f"{sum(new_gates.values()):,} bits stand." if new_gates else
                    "The trial inferred no gate of its own, so 0 bits are gated by inference, and every gated "
                    "bit stands behind one of the three gates of the RTL.")
        write(paragraph(
            f"The trial synthesis with clock gate inference was read from {os.path.relpath(trial['path'])} and "
            f"{os.path.relpath(trial['log'])}. Of its {trial['kept']:,} kept register bits, "
            f"{sum(trial['gated'].values()):,} stand behind a clock gate. {inferred}"))
        write("\n")
        trial_rows = [[literal(gate), "RTL" if gate in existing else "inferred", f"{bits:,}"]
                      for gate, bits in sorted(trial["gated"].items())]
        write(paragraph("The register bits behind each gate of the trial are as follows."))
        write("\n")
        write(table(["Gate", "Origin", "Bits"], trial_rows or [["none", "-", "0"]], numeric=(2,)))
        write("\n")
        # The log's own words stay with the tools, so its lines are counted here.
        write(paragraph(
            f"The synthesis log has {len(trial['marked'])} "
            f"{'line' if len(trial['marked']) == 1 else 'lines'} with the note on clock gate inference that "
            f"the 1.2 tool settings name" + (f" ({', '.join(f'line {number}' for number in trial['marked'])})."
                                       if trial["marked"] else ".")))
        write("\n")
    trial_gated = sum(bits for gate, bits in trial["gated"].items() if gate not in existing) if trial else None

    # 7 Levers
    write(heading("7. Levers of the power recovery", "="))
    write("\n")
    taken = [result for result in results if result["saving"] > 0]
    gating = sum(result["saving"] for result in taken)
    gating_pins = sum(max(result["pin_saving"], 0) for result in taken)
    leaves = sum(result["leaf_saving"] for result in taken)
    upsized = [row for row in rows if row["kind"] in ("logic", "repair")
               and DRIVE.search(row["cell"]) and int(DRIVE.search(row["cell"]).group(1)) > 1]
    sizing = sum(row["total"] for row in upsized)
    holds = [row for row in rows if row["kind"] == "hold"]
    top = results[:15]
    top_saving = sum(max(result["saving"], 0) for result in top)
    write(paragraph(
        f"The target asks for {target:.3f} mW. The table gives the part of it that each lever can reach, in "
        f"the order of the plan, as far as this report bounds it."))
    write("\n")
    whole = target / 1e3
    lever_rows = [
        [f"Clock gating of the {len(taken)} groups with a saving", f"{milli(gating):.3f}", share(gating, whole)],
        [f"Clock gating of the first {len(top)} groups", f"{milli(top_saving):.3f}", share(top_saving, whole)],
        [f"Clock gating of the {len(taken)} groups, clock pins only", f"{milli(gating_pins):.3f}",
         share(gating_pins, whole)],
        [f"Clock tree leaves of the {len(taken)} groups", f"{milli(leaves):.3f}", share(leaves, whole)],
        ["Sizing recovery, bound from the table", f"{milli(sizing):.3f}", share(sizing, whole)],
    ]
    write(table(["Lever", "Reachable (mW)", "Share of the target"], lever_rows, numeric=(1, 2)))
    write("\n")
    write(paragraph(
        f"Clock gating counts the {len(taken)} groups of section 5 whose saving is positive, each at its "
        f"register power times the fraction of cycles without a load, less its gates. By the clock pin "
        f"estimate alone, which leaves out the power of the loads that still happen, the same groups give "
        f"{milli(gating_pins):.3f} mW. The highest ranked groups are "
        + ", ".join(f"G{result['group']['index']} ({micro(result['saving']):.1f} uW)" for result in top[:5])
        + f". With the leaves of their clock tree, the {len(taken)} groups reach "
        + f"{milli(gating + leaves):.3f} mW, {share(gating + leaves, whole)} of the target, by these estimates. "
        + "The trial synthesis "
        + (f"gated {trial_gated:,} bits by inference." if trial else "was not read.")))
    write("\n")
    write(paragraph(
        "The clock tree share counts, for every flip-flop of those groups, the total power of the leaf buffer "
        "that drives its clock pin divided by the number of pins on that buffer's net, times the fraction of "
        "cycles without a load. It is reached only where those leaves stand behind the new gates, so that the "
        "ungated wire stops at the gate. Buffers above the leaves are not counted."))
    write("\n")
    write(paragraph(
        f"The report gives no slack, so it cannot pick the cells on paths with large setup slack, and the "
        f"saving of sizing recovery on such paths is not bounded here. The figure in the table is a looser "
        f"bound from the table alone: the total power of the {len(upsized):,} logic and repair cells above "
        f"the smallest drive, which is more than downsizing them can save. The {len(holds):,} hold buffers "
        f"take {milli(sum(row['total'] for row in holds)):.3f} mW, against which the hold buffers of 1.2 are "
        f"counted."))
    return "".join(text)


if __name__ == "__main__":
    main()
