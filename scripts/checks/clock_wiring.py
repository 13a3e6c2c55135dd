# -----------------------------------------------------------------------------
# clock_wiring.py : clock net wiring of a DEF against its start
# -----------------------------------------------------------------------------

# python3 scripts/checks/clock_wiring.py START.def FINAL.def REPORT.txt TIMER_NETS...
#
# The clock nets are those marked USE CLOCK in either DEF. Each TIMER_NETS
# file lists the clock network nets that the timer found in one mode on one
# of the two DEFs, and every one of them must be marked.

import collections
import re
import sys

WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"}
SPECIAL_WIRE_OPTIONS = {"SHAPE", "STYLE", "MASK"}
SHOWN = 10


class Unparsed(Exception):
    pass


def fail(text):
    print(f"clock-wiring: FAIL, {text}")
    sys.exit(1)


def is_clock(statement):
    words = [word for _, part in statement for word in part]
    return any(words[index - 1:index + 2] == ["+", "USE", "CLOCK"] for index in range(1, len(words) - 1))


# -----------------------------------------------------------------------------
# Reading a DEF
# -----------------------------------------------------------------------------

class Design:
    """Names of every net, the statements of the clock nets, the units and
    the via and rule definitions of one DEF."""

    def __init__(self, path):
        self.path = path
        self.units = None
        self.names = {"NETS": set(), "SPECIALNETS": set()}
        self.clock = {}
        self.definitions = {"VIAS": {}, "NONDEFAULTRULES": {}}
        self.read(wanted=None)

    def read(self, wanted):
        """Reads the DEF. With wanted, keeps only the statements of the nets
        named there, whether marked or not."""
        section = None
        declared = 0
        count = 0
        statement = []
        start = 0
        try:
            handle = open(self.path, encoding="ascii", errors="strict")
        except OSError as error:
            fail(f"{self.path} cannot be read ({error.strerror})")
        with handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if section is None:
                    if not words:
                        continue
                    if words[0] in ("NETS", "SPECIALNETS", "VIAS", "NONDEFAULTRULES") and len(words) == 3 \
                            and words[2] == ";":
                        section = words[0]
                        declared = int(words[1]) if words[1].isdigit() else -1
                        if declared < 0:
                            raise Unparsed(f"line {number}: {line.strip()}")
                        count = 0
                    elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                        self.units = " ".join(words)
                    continue
                if words == ["END", section]:
                    if statement:
                        raise Unparsed(f"line {start}: statement of {section} without its ';'")
                    if count != declared:
                        raise Unparsed(f"line {number}: {section} declares {declared} entries and holds {count}")
                    section = None
                    continue
                if not words:
                    continue
                if not statement:
                    if words[0] != "-" or len(words) < 2:
                        raise Unparsed(f"line {number}: {line.strip()}")
                    start = number
                statement.append((number, words))
                if words[-1] != ";":
                    continue
                count += 1
                name = statement[0][1][1]
                if section in self.definitions:
                    if wanted is None:
                        self.definitions[section][name] = " ".join(" ".join(part) for _, part in statement)
                elif wanted is None:
                    self.names[section].add(name)
                    if any("CLOCK" in part for _, part in statement) and is_clock(statement):
                        self.clock.setdefault(name, {})[section] = statement
                elif name in wanted:
                    self.clock.setdefault(name, {})[section] = statement
                statement = []
        if section is not None:
            raise Unparsed(f"the file ends inside {section}")
        if self.units is None and wanted is None:
            raise Unparsed("the file has no UNITS DISTANCE MICRONS line")


# -----------------------------------------------------------------------------
# One net's statement as pins, attributes and wiring elements
# -----------------------------------------------------------------------------

def is_number(word):
    return re.fullmatch(r"-?[0-9]+", word) is not None


def tokens(statement):
    return [(number, word) for number, words in statement for word in words]


def point(items, index, last):
    """( x y [ext] ) at index, with '*' taken from the last point."""
    if items[index][1] != "(":
        raise Unparsed(f"line {items[index][0]}: a point was expected at '{items[index][1]}'")
    end = index + 1
    while end < len(items) and items[end][1] != ")":
        end += 1
    values = [word for _, word in items[index + 1:end]]
    if end == len(items) or len(values) not in (2, 3):
        raise Unparsed(f"line {items[index][0]}: unparsed point")
    resolved = []
    for axis, word in enumerate(values[:2]):
        if word == "*":
            if last is None:
                raise Unparsed(f"line {items[index][0]}: '*' without an earlier point")
            resolved.append(last[axis])
        elif is_number(word):
            resolved.append(int(word))
        else:
            raise Unparsed(f"line {items[index][0]}: unparsed coordinate '{word}'")
    if len(values) == 3:
        if not (values[2] == "*" or is_number(values[2])):
            raise Unparsed(f"line {items[index][0]}: unparsed extension '{values[2]}'")
        resolved.append(values[2])
    return tuple(resolved), end + 1


def element(kind, items, special):
    """One wire from its layer to the next NEW, with every coordinate made
    absolute. A via or patch stands at the last point before it."""
    if not items:
        raise Unparsed("an empty wire")
    layer = items[0][1]
    parts = [kind, layer]
    index = 1
    if special:
        if index >= len(items) or not is_number(items[index][1]):
            raise Unparsed(f"line {items[0][0]}: special wire without a width")
        parts.append(f"width {items[index][1]}")
        index += 1
    last = None
    while index < len(items):
        number, word = items[index]
        following = items[index + 1][1] if index + 1 < len(items) else None
        if word == "(":
            last, index = point(items, index, last)
            parts.append(("point",) + last)
        elif word == "+" and special and following in SPECIAL_WIRE_OPTIONS and index + 2 < len(items):
            parts.append(f"{following} {items[index + 2][1]}")
            index += 3
        elif word in ("TAPER",):
            parts.append(word)
            index += 1
        elif word in ("TAPERRULE", "STYLE", "MASK") and following is not None:
            parts.append(f"{word} {following}")
            index += 2
        elif word == "RECT" and following == "(":
            end = index + 2
            values = []
            while end < len(items) and items[end][1] != ")":
                values.append(items[end][1])
                end += 1
            if end == len(items) or len(values) != 4 or not all(is_number(value) for value in values):
                raise Unparsed(f"line {number}: unparsed patch")
            if last is None:
                raise Unparsed(f"line {number}: a patch before any point")
            parts.append(("rect", last) + tuple(int(value) for value in values))
            index = end + 1
        elif word == "VIRTUAL" and following == "(":
            last, index = point(items, index + 1, last)
            parts.append(("virtual",) + last)
        elif word == "DO" and special and index + 6 < len(items) and items[index + 2][1] == "BY" \
                and items[index + 4][1] == "STEP":
            parts.append("DO " + " ".join(word for _, word in items[index + 1:index + 7]))
            index += 7
        elif re.fullmatch(r"[A-Za-z_][A-Za-z0-9_.\-\[\]]*", word) and word not in ("NEW",):
            if last is None:
                raise Unparsed(f"line {number}: via '{word}' before any point")
            orientation = None
            if following in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                orientation = following
            parts.append(("via", word, last, orientation))
            index += 2 if orientation else 1
            if index < len(items) and items[index][1] not in ("(", "MASK", "RECT", "VIRTUAL", "+"):
                raise Unparsed(f"line {items[index][0]}: unparsed word '{items[index][1]}' after via '{word}'")
        else:
            raise Unparsed(f"line {number}: unparsed word '{word}' in a wire of layer {layer}")
    return tuple(parts)


def parse_net(statement, special):
    """Pins, attributes and wiring elements of one net statement, the pins
    and elements as sorted lists, since their order means nothing."""
    items = tokens(statement)
    if items[-1][1] != ";":
        raise Unparsed(f"line {items[0][0]}: no ';'")
    items = items[2:-1]
    pins = []
    attributes = []
    wires = []
    index = 0
    while index < len(items) and items[index][1] != "+":
        number, word = items[index]
        if word == "MUSTJOIN":
            attributes.append("MUSTJOIN")
            index += 1
            continue
        if word != "(":
            raise Unparsed(f"line {number}: unparsed word '{word}' in the pin list")
        end = index + 1
        while end < len(items) and items[end][1] != ")":
            end += 1
        if end == len(items) or end - index < 3:
            raise Unparsed(f"line {number}: unparsed pin")
        pins.append(" ".join(word for _, word in items[index + 1:end]))
        index = end + 1

    # clauses after '+', where a special wire keeps its own '+ SHAPE'
    clauses = []
    while index < len(items):
        number, word = items[index]
        if word != "+" or index + 1 == len(items):
            raise Unparsed(f"line {number}: unparsed word '{word}'")
        keyword = items[index + 1][1]
        end = index + 2
        while end < len(items):
            if items[end][1] == "+":
                nested = items[end + 1][1] if end + 1 < len(items) else None
                if not (special and keyword in WIRING and nested in SPECIAL_WIRE_OPTIONS):
                    break
                end += 3
                continue
            end += 1
        clauses.append((keyword, items[index + 2:end], number))
        index = end

    rules = set()
    vias = set()
    for keyword, body, number in clauses:
        if keyword not in WIRING:
            attributes.append(" ".join([keyword] + [word for _, word in body]))
            if keyword == "NONDEFAULTRULE" and body:
                rules.add(body[0][1])
            continue
        if keyword == "SHIELD" and body:
            kind = f"SHIELD {body[0][1]}"
            body = body[1:]
        else:
            kind = keyword
        current = []
        for item in body + [(number, "NEW")]:
            if item[1] == "NEW":
                wire = element(kind, current, special)
                wires.append(wire)
                for part in wire:
                    if isinstance(part, tuple) and part[0] == "via":
                        vias.add(part[1])
                    elif isinstance(part, str) and part.startswith("TAPERRULE "):
                        rules.add(part.split()[1])
                current = []
            else:
                current.append(item)
    return sorted(pins), sorted(attributes), sorted(wires, key=repr), rules, vias


def describe(wire):
    """A wire as DEF text again, with its points absolute."""
    words = [wire[1]]
    for part in wire[2:]:
        if isinstance(part, str):
            words.append(part)
        elif part[0] == "point":
            words.append("( " + " ".join(map(str, part[1:])) + " )")
        elif part[0] == "virtual":
            words.append("VIRTUAL ( " + " ".join(map(str, part[1:])) + " )")
        elif part[0] == "rect":
            words.append("RECT ( " + " ".join(map(str, part[2:])) + " )")
        else:
            words.append(part[1] + (f" {part[3]}" if part[3] else ""))
    return " ".join(words)


# -----------------------------------------------------------------------------
# Compare
# -----------------------------------------------------------------------------

if len(sys.argv) < 4:
    fail("clock_wiring.py takes the start DEF, the final DEF, a report and the timer's clock net lists")
start_path, final_path, report_path = sys.argv[1:4]
timer_paths = sys.argv[4:]
if not timer_paths:
    fail("no list of the timer's clock nets was given, so the marked nets cannot be checked against it")

designs = {}
for role, path in (("start", start_path), ("final", final_path)):
    try:
        designs[role] = Design(path)
    except Unparsed as error:
        fail(f"unparsed line in {path}, {error}")
    except UnicodeDecodeError:
        fail(f"{path} is not plain text")
start, final = designs["start"], designs["final"]
if start.units != final.units:
    fail(f"the units differ ({start.units} and {final.units})")

selected = set(start.clock) | set(final.clock)
if not selected:
    fail(f"no net is marked USE CLOCK in {start_path} or {final_path}")

# the timer's clock networks must all be marked
timer = set()
for path in timer_paths:
    try:
        with open(path) as handle:
            names = [line.strip() for line in handle if line.strip()]
    except OSError:
        fail(f"{path} is missing, so the timer's clock nets of one mode were not listed")
    if not names:
        fail(f"{path} lists no clock net")
    timer.update(names)
unmarked = sorted(timer - selected)
if unmarked:
    fail(f"{len(unmarked)} nets of the timer's clock networks are not marked USE CLOCK in either DEF: "
         + ", ".join(unmarked[:SHOWN]))

# statements of nets marked in one DEF only
for design in (start, final):
    missing = {name for name in selected if name not in design.clock
               and any(name in names for names in design.names.values())}
    if missing:
        try:
            design.read(wanted=missing)
        except Unparsed as error:
            fail(f"unparsed line in {design.path}, {error}")

differences = collections.OrderedDict()
segments = 0
rules = set()
vias = set()
for name in sorted(selected):
    found = {}
    for role, design in (("start", start), ("final", final)):
        if name not in design.clock:
            differences.setdefault(name, []).append(f"missing from the {role} DEF")
            continue
        found[role] = {}
        for section, statement in design.clock[name].items():
            try:
                found[role][section] = parse_net(statement, section == "SPECIALNETS")
            except Unparsed as error:
                fail(f"unparsed line in {design.path}, net {name}, {error}")
    if len(found) < 2:
        continue
    for section in sorted(set(found["start"]) | set(found["final"])):
        if section not in found["start"] or section not in found["final"]:
            where = "start" if section in found["start"] else "final"
            differences.setdefault(name, []).append(f"in {section} of the {where} DEF only")
            continue
        pins_start, attributes_start, wires_start, rules_start, vias_start = found["start"][section]
        pins_final, attributes_final, wires_final, rules_final, vias_final = found["final"][section]
        rules |= rules_start | rules_final
        vias |= vias_start | vias_final
        segments += len(wires_start)
        if pins_start != pins_final:
            gone = sorted(set(pins_start) - set(pins_final))
            added = sorted(set(pins_final) - set(pins_start))
            differences.setdefault(name, []).append(
                f"pins differ (start only: {', '.join(gone) or 'none'}; final only: {', '.join(added) or 'none'})")
        if attributes_start != attributes_final:
            differences.setdefault(name, []).append(
                f"attributes differ ({' + '.join(attributes_start)} against {' + '.join(attributes_final)})")
        if wires_start != wires_final:
            counted_start = collections.Counter(wires_start)
            counted_final = collections.Counter(wires_final)
            gone = list((counted_start - counted_final).elements())
            added = list((counted_final - counted_start).elements())
            text = f"wiring differs, {len(gone)} of {len(wires_start)} segments only in the start DEF and " \
                   f"{len(added)} of {len(wires_final)} only in the final DEF"
            if gone:
                text += f", first of the start: {describe(gone[0])}"
            if added:
                text += f", first of the final: {describe(added[0])}"
            differences.setdefault(name, []).append(text)

# rules and DEF vias that the clock wiring names
definitions = 0
for section, names in (("NONDEFAULTRULES", rules), ("VIAS", vias)):
    for name in sorted(names):
        texts = [design.definitions[section].get(name) for design in (start, final)]
        if section == "NONDEFAULTRULES" and None in texts:
            differences.setdefault(f"rule {name}", []).append("not defined in both DEFs")
        elif texts[0] != texts[1]:
            differences.setdefault(f"{section.lower()[:-1]} {name}", []).append("defined differently")
        elif texts[0] is not None:
            definitions += 1

# -----------------------------------------------------------------------------
# Report and verdict
# -----------------------------------------------------------------------------

special = sum(1 for name in selected if "SPECIALNETS" in start.clock.get(name, {}))
with open(report_path, "w") as handle:
    handle.write(f"start {start_path}\nfinal {final_path}\n")
    handle.write(f"clock nets {len(selected)}, of them {special} special, the timer's {len(timer)}\n")
    handle.write(f"wiring segments compared {segments}, rules and DEF vias compared {definitions}\n")
    for name, texts in differences.items():
        for text in texts:
            handle.write(f"differs {name}: {text}\n")

if differences:
    named = list(differences)
    shown = "; ".join(f"{name} ({differences[name][0]})" for name in named[:3])
    more = f", and {len(named) - 3} more in {report_path}" if len(named) > 3 else ""
    print(f"clock-wiring: FAIL, {len(named)} of {len(selected)} clock nets or their rules differ from the start DEF: "
          f"{shown}{more}")
    sys.exit(1)
print(f"clock-wiring: PASS, {len(selected)} clock nets ({special} special), the timer's {len(timer)} of both modes among "
      f"them, with {segments} wiring segments, their pins and attributes and {definitions} rule or via definitions "
      f"equal to those of the start DEF")
sys.exit(0)
