# -----------------------------------------------------------------------------
# spares.py : spare cells of a final DEF against the spare plan
# -----------------------------------------------------------------------------

# python3 scripts/checks/spares.py FINAL.def [--used NAMES] [--eco] [--chains N]
#                                  [--groups TABLE] [--spare-config MK] [--flow-config MK] [--lef LEF]...
#
# --used takes instance names, comma-separated or in a file of one a line,
# and --eco lets every spare be used. A spare that may not be used must be
# as the base layout leaves it.

import argparse
import collections
import glob
import os
import re
import sys

CHECK = "spares"
SHOWN = 20

SCAN_FLOP = re.compile(r"^sg13g2_sdf")
TIE_CELL = re.compile(r"^sg13g2_tie(lo|hi)$")
BUFFER = re.compile(r"^sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"^sg13g2_inv_")
LATCH = re.compile(r"^sg13g2_dl[lh]")
PAD = re.compile(r"^sg13g2_IOPad")

# Cells that a scan chain passes through, as (master, input pin, output pin).
THROUGH = [(BUFFER, "A", "X"), (INVERTER, "A", "Y"), (LATCH, "D", "Q"), (PAD, "pad", "p2c"), (PAD, "c2p", "pad")]

PHYSICAL_CLASSES = {"SPACER", "ANTENNACELL", "WELLTAP", "ENDCAP"}


class Failure(Exception):
    pass


def fail(text):
    print(f"{CHECK}: FAIL, {text}")
    sys.exit(1)


def plural(count, word):
    return f"{count} {word}" if count == 1 else f"{count} {word}s"


# -----------------------------------------------------------------------------
# Settings and tables
# -----------------------------------------------------------------------------

def read_make(path):
    values = {}
    try:
        with open(path) as handle:
            text = handle.read().replace("\\\n", " ")
    except OSError as error:
        fail(f"{path} cannot be read ({error.strerror})")
    for line in text.splitlines():
        match = re.match(r"^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)
    return values


def expand(value, values):
    def one(match):
        name = match.group(1)
        if name in values:
            return expand(values[name], values)
        if name in os.environ:
            return os.environ[name]
        raise Failure(f"$({name}) is set neither in the settings nor in the environment")
    return re.sub(r"\$\((\w+)\)", one, value)


def read_groups(path):
    roles = {}
    try:
        with open(path) as handle:
            lines = [line.split() for line in handle if line.strip() and not line.startswith("#")]
    except OSError as error:
        fail(f"{path} cannot be read ({error.strerror})")
    if not lines or lines[0] != ["role", "master", "count"]:
        fail(f"{path} does not begin with the header 'role master count'")
    for fields in lines[1:]:
        if len(fields) != 3 or not fields[2].isdigit() or not re.fullmatch(r"[a-z0-9]+", fields[0]):
            fail(f"unparsed line in {path}: {' '.join(fields)}")
        if fields[0] in roles:
            fail(f"{path} lists role {fields[0]} twice")
        roles[fields[0]] = (fields[1], int(fields[2]))
    if not roles:
        fail(f"{path} lists no role")
    return roles


def read_used(text):
    if not text:
        return set()
    if os.path.isfile(text):
        with open(text) as handle:
            return {line.strip() for line in handle if line.strip() and not line.startswith("#")}
    return {name for name in text.split(",") if name}


# -----------------------------------------------------------------------------
# LEF
# -----------------------------------------------------------------------------

def read_lef(path, masters):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"{path} cannot be read ({error.strerror})")
    for match in re.finditer(r"^\s*MACRO\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.groups()
        size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
        kind = re.search(r"^\s*CLASS\s+(\w+)(?:\s+(\w+))?\s*;", body, re.M)
        pins = {}
        for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
            direction = re.search(r"^\s*DIRECTION\s+(\w+)", pin.group(2), re.M)
            use = re.search(r"^\s*USE\s+(\w+)", pin.group(2), re.M)
            pins[pin.group(1)] = (direction.group(1) if direction else "", use.group(1) if use else "SIGNAL")
        if not size or not kind:
            fail(f"MACRO {name} of {path} has no SIZE or CLASS")
        masters[name] = {"size": (float(size.group(1)), float(size.group(2))), "class": kind.group(1),
                         "subclass": kind.group(2) or "", "pins": pins}


# -----------------------------------------------------------------------------
# DEF
# -----------------------------------------------------------------------------

def section(text, name, path):
    start = re.search(rf"^{name} (\d+) ;", text, re.M)
    if not start:
        fail(f"{path} has no {name} section")
    end = text.find(f"\nEND {name}", start.end())
    if end < 0:
        fail(f"{path} has no END {name}")
    records = [" ".join(part.split()) for part in text[start.end():end].split(";") if part.strip()]
    if len(records) != int(start.group(1)):
        fail(f"{path} declares {start.group(1)} {name} and holds {len(records)}")
    return records


def read_def(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"{path} cannot be read ({error.strerror})")

    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        fail(f"{path} has no units")

    components = {}
    for record in section(text, "COMPONENTS", path):
        match = re.match(r"- (\S+) (\S+)(.*)$", record)
        if not match:
            fail(f"unparsed component in {path}: {record[:80]}")
        name, master, rest = match.groups()
        place = re.search(r"\+ (FIXED|PLACED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        if place:
            components[name] = (master, place.group(1), int(place.group(2)), int(place.group(3)), place.group(4))
        else:
            components[name] = (master, "UNPLACED", 0, 0, "N")

    ports = {}
    for record in section(text, "PINS", path):
        match = re.match(r"- (\S+) \+ NET (\S+)", record)
        direction = re.search(r"\+ DIRECTION (\w+)", record)
        if not match or not direction:
            fail(f"unparsed pin in {path}: {record[:80]}")
        ports[match.group(1)] = (direction.group(1), match.group(2))

    nets = {}
    for name in ("SPECIALNETS", "NETS"):
        for record in section(text, name, path):
            head, _, tail = record.partition(" + ")
            match = re.match(r"- (\S+)((?: \( \S+ \S+ \))*)$", head)
            if not match:
                fail(f"unparsed net in {path}: {record[:80]}")
            use = re.match(r"(?:.*? )?USE (\w+)", tail[:200]) if tail else None
            connections = [tuple(pair) for pair in re.findall(r"\( (\S+) (\S+) \)", match.group(2))]
            net = nets.setdefault(match.group(1), {"connections": [], "use": "SIGNAL"})
            net["connections"] += [pair for pair in connections if pair[0] != "*"]
            if use and (name == "NETS" or net["use"] == "SIGNAL"):
                net["use"] = use.group(1)

    return {"units": int(units.group(1)), "components": components, "ports": ports, "nets": nets}


# -----------------------------------------------------------------------------
# Netlist queries
# -----------------------------------------------------------------------------

class Design:
    def __init__(self, layout, masters):
        self.components = layout["components"]
        self.ports = {port: direction for port, (direction, _) in layout["ports"].items()}
        self.port_nets = {port: net for port, (_, net) in layout["ports"].items()}
        self.nets = layout["nets"]
        self.units = layout["units"]
        self.masters = masters
        self.net_of = {}
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        missing = sorted({record[0] for record in self.components.values()} - set(masters))
        if missing:
            fail(f"{len(missing)} masters of the DEF are in no LEF read: {' '.join(missing[:SHOWN])}")
        for net, record in self.nets.items():
            for instance, pin in record["connections"]:
                if instance == "PIN":
                    if pin not in self.ports:
                        fail(f"net {net} names pin {pin}, which the PINS section lacks")
                    if self.ports[pin] == "INPUT":
                        self.drivers.setdefault(net, []).append(("PIN", pin))
                    else:
                        self.loads[net].append(("PIN", pin))
                    continue
                if instance not in self.components:
                    fail(f"net {net} names {instance}, which the COMPONENTS section lacks")
                self.net_of[(instance, pin)] = net
                direction = self.pin_direction(instance, pin)
                if direction == "OUTPUT":
                    self.drivers.setdefault(net, []).append((instance, pin))
                elif direction == "INPUT":
                    self.loads[net].append((instance, pin))

    def master(self, instance):
        return self.components[instance][0]

    def pin_direction(self, instance, pin):
        pins = self.masters[self.master(instance)]["pins"]
        if pin not in pins:
            fail(f"{instance} ({self.master(instance)}) has no pin {pin} in its LEF")
        return pins[pin][0]

    def signal_pins(self, instance, direction):
        pins = self.masters[self.master(instance)]["pins"]
        return sorted(pin for pin, (way, use) in pins.items() if way == direction and use in ("SIGNAL", "CLOCK"))

    def driver(self, net):
        drivers = self.drivers.get(net, [])
        return drivers[0] if len(drivers) == 1 else None

    def is_tie(self, instance):
        return instance != "PIN" and TIE_CELL.match(self.master(instance)) is not None

    def is_flop(self, instance):
        return SCAN_FLOP.match(self.master(instance)) is not None

    def box(self, instance):
        master, _, x, y, orient = self.components[instance]
        width, height = (round(value * self.units) for value in self.masters[master]["size"])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (x, y, x + width, y + height)

    def describe(self, net):
        driver = self.driver(net)
        if driver is None:
            count = len(self.drivers.get(net, []))
            return f"net {net}, which has {count} drivers"
        if driver[0] == "PIN":
            return f"net {net}, driven by port {driver[1]}"
        return f"net {net}, driven by {driver[0]} ({self.master(driver[0])})"

    # A net's source through buffers, delay cells and inverters, with the
    # number of inversions on the way.
    def source(self, net, inverted=False, seen=None):
        seen = seen or set()
        driver = self.driver(net)
        if driver is None:
            return None
        if driver[0] == "PIN" or net in seen:
            return (driver[0], driver[1], inverted)
        master = self.master(driver[0])
        if BUFFER.match(master) or INVERTER.match(master):
            upstream = self.net_of.get((driver[0], "A"))
            if upstream:
                return self.source(upstream, inverted != bool(INVERTER.match(master)), seen | {net})
        return (driver[0], driver[1], inverted)

    # The cells with no clock input that a clock net comes from, named by
    # the port behind each pad.
    def clock_roots(self, net, memo):
        if net in memo:
            return memo[net]
        memo[net] = frozenset()
        driver = self.driver(net)
        roots = set()
        if driver is None:
            roots.add(f"undriven {net}")
        elif driver[0] == "PIN":
            roots.add(driver[1])
        else:
            inputs = [self.net_of.get((driver[0], pin)) for pin in self.signal_pins(driver[0], "INPUT")]
            clocks = [upstream for upstream in inputs if upstream and self.nets[upstream]["use"] == "CLOCK"]
            for upstream in clocks:
                roots |= self.clock_roots(upstream, memo)
            if not clocks:
                roots.add(self.pad_port(driver[0]) or driver[0])
        memo[net] = frozenset(roots)
        return memo[net]

    def pad_port(self, instance):
        net = self.net_of.get((instance, "pad"))
        if not net:
            return None
        names = [pin for inst, pin in self.nets[net]["connections"] if inst == "PIN"]
        return names[0] if names else None

    # -------------------------------------------------------------------------
    # Scan chains
    # -------------------------------------------------------------------------

    # Scan inputs and output ports reached from a net through the cells that
    # a chain passes.
    def reach(self, net):
        flops, ports, queue, seen = [], [], [net], {net}
        while queue:
            current = queue.pop()
            for instance, pin in self.nets[current]["connections"]:
                if instance == "PIN":
                    if self.ports[pin] == "OUTPUT":
                        ports.append(pin)
                    continue
                master = self.master(instance)
                if pin == "SCD" and SCAN_FLOP.match(master):
                    flops.append(instance)
                    continue
                for kind, entry, exit_pin in THROUGH:
                    if pin == entry and kind.match(master):
                        onward = self.net_of.get((instance, exit_pin))
                        if onward and onward not in seen:
                            seen.add(onward)
                            queue.append(onward)
        return flops, ports

    def chains(self):
        heads = []
        for port, direction in sorted(self.ports.items()):
            if direction != "INPUT":
                continue
            net = self.port_nets[port]
            if net not in self.nets:
                continue
            flops, _ = self.reach(net)
            if len(flops) > 1:
                raise Failure(f"scan input {port} reaches {len(flops)} scan inputs ({', '.join(sorted(flops)[:4])})")
            if flops:
                heads.append((port, flops[0]))

        chains, member = [], {}
        for port, first in heads:
            order, current = [], first
            while True:
                if current in member:
                    raise Failure(f"the chain from {port} runs into {current}, which is already on a chain")
                member[current] = len(chains)
                order.append(current)
                net = self.net_of.get((current, "Q"))
                if not net:
                    raise Failure(f"the chain from {port} stops at {current}, whose Q is open")
                flops, ports = self.reach(net)
                if len(flops) > 1:
                    raise Failure(f"the chain from {port} forks after {current} into {', '.join(sorted(flops)[:4])}")
                if flops:
                    current = flops[0]
                    continue
                if not ports:
                    raise Failure(f"the chain from {port} stops at {current}, which reaches no scan input "
                                  f"and no output port")
                chains.append((port, " or ".join(sorted(ports)), order))
                break
        return chains, member


# -----------------------------------------------------------------------------
# Rules
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(prog="spares.py")
    parser.add_argument("def_path", metavar="FINAL.def")
    parser.add_argument("--used", default="")
    parser.add_argument("--eco", action="store_true")
    parser.add_argument("--chains", type=int, default=2)
    parser.add_argument("--groups", default="flow/spare/group.tsv")
    parser.add_argument("--spare-config", default="flow/spare/config.mk")
    parser.add_argument("--flow-config", default="flow/config.mk")
    parser.add_argument("--lef", action="append", default=[])
    options = parser.parse_args()

    try:
        run(options)
    except Failure as error:
        fail(str(error))


def run(options):
    roles = read_groups(options.groups)
    spare_settings = read_make(options.spare_config)
    if not re.fullmatch(r"\d+", spare_settings.get("SPARE_GROUPS", "")):
        fail(f"{options.spare_config} sets no number SPARE_GROUPS")
    groups = int(spare_settings["SPARE_GROUPS"])
    flow_settings = read_make(options.flow_config)
    if not re.fullmatch(r"[\d.]+", flow_settings.get("MACRO_HALO", "")):
        fail(f"{options.flow_config} sets no number MACRO_HALO")
    halo_um = float(flow_settings["MACRO_HALO"])
    if "PDK_ROOT" not in os.environ:
        fail("PDK_ROOT is not set, so the kit's LEFs cannot be found")

    # Kit views
    lefs = sorted(glob.glob(os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/*.lef")))
    if not lefs:
        fail("the kit's standard-cell LEF folder holds no LEF")
    lefs += expand(flow_settings.get("ADDITIONAL_LEFS", ""), flow_settings).split()
    lefs += options.lef
    masters = {}
    for path in lefs:
        read_lef(path, masters)

    design = Design(read_def(options.def_path), masters)
    unit = design.units
    used_names = read_used(options.used)

    # Spares by group and role
    tie_roles = [role for role, (master, _) in roles.items() if TIE_CELL.match(master)]
    flop_roles = [role for role, (master, _) in roles.items() if SCAN_FLOP.match(master)]
    logic_roles = [role for role in roles if role not in tie_roles and role not in flop_roles]
    violations = collections.defaultdict(list)
    spares = {}
    for name, record in design.components.items():
        match = re.match(r"^(.*?)spare_(\d+)_([a-z0-9]+)$", name)
        if not match:
            continue
        prefix, group, role = match.groups()
        spares[name] = (prefix + f"spare_{group}_", int(group), role)
        if role not in roles:
            violations["kind"].append(f"{name} has role {role}, which the group table lacks")
        elif record[0] != roles[role][0]:
            violations["kind"].append(f"{name} is {record[0]}, the group table gives {roles[role][0]}")
        if int(group) >= groups:
            violations["kind"].append(f"{name} is in group {group}, beyond the {groups} groups of the plan")
        if record[1] == "UNPLACED":
            violations["place"].append(f"{name} is not placed")
    unknown = sorted(used_names - set(spares))
    if unknown:
        fail(f"--used names {len(unknown)} instances that are not spares: {' '.join(unknown[:SHOWN])}")

    counts = collections.Counter(role for _, _, role in spares.values())
    print(f"{CHECK}: {len(spares)} spare cells in {groups} planned groups")
    print(f"  {'role':8} {'master':20} {'plan':>6} {'found':>6}")
    for role, (master, count) in roles.items():
        planned = groups * count
        print(f"  {role:8} {master:20} {planned:6} {counts[role]:6}")
        if counts[role] != planned:
            violations["count"].append(f"role {role} has {plural(counts[role], 'cell')}, the plan has {planned} "
                                       f"({groups} groups of {count})")

    # Area against the standard cells
    def area(instances):
        return sum(masters[design.master(name)]["size"][0] * masters[design.master(name)]["size"][1]
                   for name in instances)
    cells = [name for name, record in design.components.items()
             if masters[record[0]]["class"] == "CORE" and masters[record[0]]["subclass"] not in PHYSICAL_CLASSES]
    cell_area = area(cells)
    spare_area = area(spares)
    share = 100 * spare_area / cell_area if cell_area else 0
    print(f"  spare area {spare_area:.2f} um2 in {len(spares)} cells, {share:.2f}% of the "
          f"{cell_area:.0f} um2 of {len(cells)} standard cells")

    # Logic spares
    used = []
    for name, (group_prefix, group, role) in sorted(spares.items()):
        if role not in logic_roles:
            continue
        ties = {group_prefix + role_name for role_name in tie_roles}
        untied, loads = [], []
        for pin in design.signal_pins(name, "INPUT"):
            net = design.net_of.get((name, pin))
            driver = design.driver(net) if net else None
            if driver is None or driver[0] not in ties:
                untied.append((pin, net))
        for pin in design.signal_pins(name, "OUTPUT"):
            net = design.net_of.get((name, pin))
            if net:
                loads += [(pin, net, load) for load in design.loads[net]]
        allowed = options.eco or name in used_names
        if not untied and not loads:
            continue
        if allowed and untied and loads:
            used.append(name)
            continue
        if allowed and loads:
            violations["used"].append(f"{name} drives {plural(len(loads), 'load')} with every input still on "
                                      f"its ties")
        elif allowed:
            violations["used"].append(f"{name} has input {untied[0][0]} off its ties but its output is open")
        else:
            for pin, net in untied:
                where = design.describe(net) if net else "no net"
                violations["tie"].append(f"input {pin} of {name} is on {where}, not on a tie cell of its group")
            for pin, net, load in loads[:1]:
                violations["open"].append(f"output {pin} of {name} drives {plural(len(loads), 'load')} on net {net} "
                                          f"({load[0]} {load[1]})")

    # Flip-flops: ordinary sinks of the clock, reset and scan trees
    try:
        chains, member = design.chains()
    except Failure as error:
        chains, member = [], {}
        violations["chain"].append(str(error))
    heads = [port for port, _, _ in chains]
    if len(chains) != options.chains and not violations["chain"]:
        violations["chain"].append(f"{len(chains)} scan chains start at input ports ({', '.join(heads)}), "
                                   f"the design has {options.chains}")
    for index, (port, tail, order) in enumerate(chains):
        on_chain = sum(1 for name in order if name in spares)
        print(f"  chain {index}: {port} to {tail}, {len(order)} flip-flops, {on_chain} of them spares")

    flops = [name for name in design.components if design.is_flop(name)]
    ordinary = [name for name in flops if name not in spares]
    roots_memo = {}
    domain = {}
    for name in flops:
        net = design.net_of.get((name, "CLK"))
        domain[name] = design.clock_roots(net, roots_memo) if net else frozenset()

    def leaf_fault(net):
        if net is None:
            return "no net"
        if design.nets[net]["use"] != "CLOCK":
            return f"net {net}, which is not a clock net"
        driver = design.driver(net)
        if driver is None or driver[0] == "PIN" or not BUFFER.match(design.master(driver[0])):
            return design.describe(net) + ", not by a clock buffer"
        upstream = design.net_of.get((driver[0], "A"))
        if not upstream or design.nets[upstream]["use"] != "CLOCK":
            return design.describe(net) + ", a buffer outside the clock tree"
        # A leaf clocks registers alone. A leaf of spares only is still a
        # leaf of its domain's tree.
        trunk = [load for load in design.loads[net] if load[0] != "PIN" and BUFFER.match(design.master(load[0]))]
        if trunk:
            return design.describe(net) + f", which drives the clock buffer {trunk[0][0]}"
        return None

    def named(source):
        name = source[1] if source[0] == "PIN" else f"{source[0]} {source[1]}"
        return f"{name} inverted" if source[2] else name

    def pin_source(name, pin):
        net = design.net_of.get((name, pin))
        return design.source(net) if net else None

    # Reset synchronizer stages: the flip-flops behind a reset source, and
    # those feeding their D. Their own resets come straight from the pad,
    # so they do not count as a domain's synchronized reset.
    raw_sources = {pin_source(name, "RESET_B") for name in ordinary} - {None}
    stages = set()
    for instance, _, _ in raw_sources:
        if instance == "PIN" or design.is_tie(instance):
            continue
        for pin in design.signal_pins(instance, "INPUT"):
            source = pin_source(instance, pin)
            if source and source[0] != "PIN" and design.is_flop(source[0]):
                stages.add(source[0])
    while True:
        earlier = {pin_source(name, "D") for name in stages} - {None}
        earlier = {source[0] for source in earlier if source[0] != "PIN" and design.is_flop(source[0])}
        if earlier <= stages:
            break
        stages |= earlier

    reset_sources = collections.defaultdict(collections.Counter)
    enable_sources = set()
    on_leaf = 0
    for name in ordinary:
        on_leaf += leaf_fault(design.net_of.get((name, "CLK"))) is None
        source = pin_source(name, "RESET_B")
        if source and not design.is_tie(source[0]) and name not in stages:
            reset_sources[domain[name]][source] += 1
        source = pin_source(name, "SCE")
        if source and not design.is_tie(source[0]):
            enable_sources.add(source)
    on_chains = sum(1 for name in ordinary if name in member)
    print(f"  ordinary flip-flops: {len(ordinary)}, {on_leaf} on clock tree leaves, {on_chains} on the chains, "
          f"{len(stages)} reset synchronizer stages, scan enable from "
          + (", ".join(sorted(named(source) for source in enable_sources)) or "no source"))
    for clock, sources in sorted(reset_sources.items(), key=lambda item: sorted(item[0])):
        print(f"  resets of the flip-flops clocked from {' or '.join(sorted(clock))}: "
              + ", ".join(f"{named(source)} ({count})" for source, count in sources.most_common()))

    used_flops = []
    by_domain = collections.Counter()
    for name, (group_prefix, group, role) in sorted(spares.items()):
        if role not in flop_roles:
            continue
        clock = " or ".join(sorted(domain[name])) or "no clock"
        by_domain[clock] += 1

        net = design.net_of.get((name, "CLK"))
        fault = leaf_fault(net)
        if fault:
            violations["clock"].append(f"CLK of {name} is on {fault}, not on a clock tree leaf")

        net = design.net_of.get((name, "RESET_B"))
        source = design.source(net) if net else None
        sources = reset_sources.get(domain[name], set())
        if source is None:
            where = design.describe(net) if net else "no net"
            violations["reset"].append(f"{name} has no reset: RESET_B is on {where}")
        elif design.is_tie(source[0]):
            violations["reset"].append(f"{name} has no reset: RESET_B is tied by {source[0]}")
        elif source not in sources:
            known = ", ".join(sorted(named(item) for item in sources)) or "none"
            violations["reset"].append(f"RESET_B of {name} comes from {named(source)}, not from a reset of the "
                                       f"ordinary flip-flops clocked from {clock} ({known})")

        net = design.net_of.get((name, "SCE"))
        source = design.source(net) if net else None
        if source not in enable_sources:
            violations["enable"].append(f"SCE of {name} is on {design.describe(net) if net else 'no net'}, "
                                        f"not on the scan enable tree of the ordinary flip-flops")

        net = design.net_of.get((name, "D"))
        driver = design.driver(net) if net else None
        if driver is None or not design.is_tie(driver[0]):
            if options.eco or name in used_names:
                used_flops.append(name)
            else:
                violations["tie"].append(f"D of {name} is on {design.describe(net) if net else 'no net'}, "
                                         f"not on a tie cell")

        if name not in member:
            violations["chain"].append(f"{name} is on no scan chain")

    spare_flops = sum(counts[role] for role in flop_roles)
    if spare_flops:
        print("  spare flip-flops by clock: " + ", ".join(f"{count} from {clock}" for clock, count in
                                                          sorted(by_domain.items())))
    logic_count = sum(counts[role] for role in logic_roles)
    print(f"  used: {len(used)} of {logic_count} logic spares, {len(used_flops)} of {spare_flops} flip-flops"
          + (f" ({' '.join(used + used_flops)})" if used or used_flops else ""))

    # Macro halos
    halo = round(halo_um * unit)
    macros = [(name, design.box(name)) for name, record in design.components.items()
              if masters[record[0]]["class"] == "BLOCK"]
    for name in sorted(spares):
        if design.components[name][1] == "UNPLACED":
            continue
        x0, y0, x1, y1 = design.box(name)
        for macro, (mx0, my0, mx1, my1) in macros:
            if x0 < mx1 + halo and mx0 - halo < x1 and y0 < my1 + halo and my0 - halo < y1:
                violations["halo"].append(f"{name} at ({x0 / unit:.3f}, {y0 / unit:.3f}) lies within the "
                                          f"{halo_um:g} um halo of {macro}")
    print(f"  {len(macros)} macros with a {halo_um:g} um halo")

    # Verdict
    order = ["kind", "count", "place", "tie", "open", "used", "clock", "reset", "enable", "chain", "halo"]
    total = sum(len(items) for items in violations.values())
    if total:
        for rule in order:
            for text in violations[rule][:SHOWN]:
                print(f"{CHECK}: FAIL, {text}")
            if len(violations[rule]) > SHOWN:
                print(f"{CHECK}: FAIL, and {len(violations[rule]) - SHOWN} more of rule {rule}")
        rules = ", ".join(f"{rule} {len(violations[rule])}" for rule in order if violations[rule])
        print(f"{CHECK}: FAIL, {plural(total, 'violation')} ({rules}) in {options.def_path}")
        sys.exit(1)
    print(f"{CHECK}: PASS, {len(spares)} spare cells in {groups} groups ({spare_area:.2f} um2), "
          f"{spare_flops} spare flip-flops on the chains, {len(used) + len(used_flops)} used, in {options.def_path}")


if __name__ == "__main__":
    main()
