# -----------------------------------------------------------------------------
# faults.py : stuck-at faults on cell pins, collapsed by equivalence
# -----------------------------------------------------------------------------

import fnmatch
import heapq
import re

import liberty
from model import _tree, held_values, reset_state

# Classes of a fault
DETECTED = "detected by capture"
CHAIN = "detected by the chain test"
TIED_MODE = "tied by the test mode"
TIED_CELL = "tied by tie cells"
BLOCKED = "blocked by a black box"
REDUNDANT = "proven redundant"
ABORTED = "aborted"
MASKED = "masked"
UNDETECTED = "undetected"

CLASSES = [DETECTED, CHAIN, TIED_MODE, TIED_CELL, BLOCKED, MASKED, REDUNDANT, ABORTED, UNDETECTED]
SHORT = {DETECTED: "DT", CHAIN: "DC", TIED_MODE: "TM", TIED_CELL: "TC", BLOCKED: "BB", MASKED: "MK",
         REDUNDANT: "RE", ABORTED: "AB", UNDETECTED: "UD"}


class Fault:
    __slots__ = ("instance", "pin", "value", "kind", "net", "aliases", "pins", "rule", "representative", "members")

    def __init__(self, instance, pin, value):
        self.instance = instance
        self.pin = pin
        self.value = value
        self.kind = None        # stem, pin, clock or none
        self.net = None
        self.aliases = []
        self.pins = []
        self.rule = None
        self.representative = None
        self.members = 1

    def name(self):
        return f"{self.instance}/{self.pin} sa{self.value}"


class UnionFind:
    def __init__(self, count):
        self.parent = list(range(count))

    def find(self, item):
        while self.parent[item] != item:
            self.parent[item] = self.parent[self.parent[item]]
            item = self.parent[item]
        return item

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[max(first, second)] = min(first, second)


def enumerate_faults(model):
    """Two faults on every pin of every standard cell. Pads keep their core
    side only, and cells without pins of function (fill, taps, diodes) and the
    SRAM macros have none."""
    design = model.design
    cells = model.cells
    pad_pattern = re.compile(fnmatch.translate(model.mode.pads))
    port_nets = set(design.port_nets.values())
    faults = []
    for instance, (cell_name, pins) in design.instances.items():
        if cell_name == "assign":
            continue
        cell = cells[cell_name]
        if cell.kind in ("physical", "macro"):
            continue
        pad = bool(pad_pattern.match(cell_name))
        for pin in cell.inputs + cell.outputs:
            if pad and pins.get(pin) in port_nets:
                continue
            for value in (0, 1):
                faults.append(Fault(instance, pin, value))
    return faults


def place_faults(model, faults):
    """Where each fault acts in the capture model."""
    design = model.design
    cells = model.cells
    for fault in faults:
        cell_name, pins = design.instances[fault.instance]
        cell = cells[cell_name]
        net = pins.get(fault.pin)
        if fault.pin in cell.outputs:
            if net is not None and net in model.clock_nets:
                fault.kind = "clock"
            else:
                name = net if net is not None else f"{fault.instance}/{fault.pin}"
                fault.kind = "stem"
                fault.net = model.net_index[name]
                fault.aliases = model.aliases.get(fault.net, [])
        else:
            nodes = model.pin_nodes.get((fault.instance, fault.pin))
            if nodes:
                fault.kind = "pin"
                fault.pins = nodes
            elif fault.instance in model.clock_cells or (net is not None and net in model.clock_nets):
                fault.kind = "clock"
            else:
                fault.kind = "none"


# -----------------------------------------------------------------------------
# Equivalence
# -----------------------------------------------------------------------------

def collapse(model, faults):
    """Faults of one equivalence class share a representative: an input
    held at a value that fixes its cell's output is the output held there,
    and the driver and the single load of a net without fanout are one."""
    design = model.design
    cells = model.cells
    index = {(fault.instance, fault.pin, fault.value): number for number, fault in enumerate(faults)}
    sets = UnionFind(len(faults))
    loads = model.loads
    port_nets = set(design.port_nets.values())

    # Gate rule, for cells with one output that the model holds as a node
    for instance, (cell_name, pins) in design.instances.items():
        if cell_name == "assign":
            continue
        cell = cells[cell_name]
        if cell.kind == "comb" and len(cell.outputs) == 1:
            output = cell.outputs[0]
            if pins.get(output) in model.clock_nets:
                continue
            nodes = [item for pin in cell.inputs for item in model.pin_nodes.get((instance, pin), [])]
            if not nodes:
                continue
            node_type = model.types[model.nodes[nodes[0][0]]["type"]]
            for position, pin in enumerate(node_type.inputs):
                for bit in (0, 1):
                    fixed = node_type.constant_under(position, bit)
                    if fixed is None:
                        continue
                    first = index.get((instance, pin, bit))
                    second = index.get((instance, output, fixed))
                    if first is not None and second is not None:
                        sets.union(first, second)
        elif cell.kind == "latch":
            nodes = model.pin_nodes.get((instance, cell.latch["data_in"]))
            outputs = [pin for pin in cell.outputs if cell.functions.get(pin) == cell.latch["state"]]
            if not nodes or len(outputs) != 1:
                continue
            node_type = model.types[model.nodes[nodes[0][0]]["type"]]
            for position, pin in enumerate(node_type.inputs):
                for bit in (0, 1):
                    fixed = node_type.constant_under(position, bit)
                    if fixed is None:
                        continue
                    first = index.get((instance, pin, bit))
                    second = index.get((instance, outputs[0], fixed))
                    if first is not None and second is not None:
                        sets.union(first, second)
        elif cell.kind == "clock_gate":
            # Either enable held at 1 opens the gate for good.
            names = [cell.gate["enable"]] + cell.gate["test"]
            for other in names[1:]:
                first = index.get((instance, names[0], 1))
                second = index.get((instance, other, 1))
                if first is not None and second is not None:
                    sets.union(first, second)

    # Nets with one driver pin and one load pin
    for net, connections in loads.items():
        if net in port_nets or net in model.clock_nets:
            continue
        drivers = []
        receivers = []
        for instance, pin in connections:
            cell_name = design.instances[instance][0]
            if cell_name == "assign":
                drivers = []
                break
            cell = cells[cell_name]
            if cell.kind == "macro":
                receivers.append(None)
                continue
            if pin in cell.outputs:
                drivers.append((instance, pin))
            else:
                receivers.append((instance, pin))
        if len(drivers) == 1 and len(receivers) == 1 and receivers[0] is not None:
            for bit in (0, 1):
                first = index.get((*drivers[0], bit))
                second = index.get((*receivers[0], bit))
                if first is not None and second is not None:
                    sets.union(first, second)

    # An output pin is the preferred representative, since its net can be
    # forced in simulation.
    classes = {}
    for number, fault in enumerate(faults):
        classes.setdefault(sets.find(number), []).append(number)
    representatives = []
    for members in classes.values():
        chosen = None
        for number in members:
            fault = faults[number]
            if fault.kind == "stem":
                chosen = number
                break
        if chosen is None:
            chosen = members[0]
        for number in members:
            faults[number].representative = chosen
        faults[chosen].members = len(members)
        representatives.append(chosen)
    representatives.sort()
    return representatives


# -----------------------------------------------------------------------------
# Rules outside the capture cycle
# -----------------------------------------------------------------------------

def clock_rules(model, faults):
    """Classes of faults on the clock network. A stuck clock that reaches a
    scan flip-flop in the test mode stops its chain, which the chain test
    sees. One that reaches only SRAMs is blocked by them, and one on a branch
    that the test mode does not select is tied."""
    design = model.design
    cells = model.cells
    sinks = {}
    for instance, pin in model.clock_pins:
        cell = cells[design.instances[instance][0]]
        kind = "macro" if cell.kind == "macro" else "flop"
        net = design.instances[instance][1][pin]
        sinks.setdefault(net, set()).add(kind)
    # Sinks reached from each live clock net in the test mode.
    reach = {}

    def reached(net, trail):
        if net in reach:
            return reach[net]
        if net in trail:
            return set()
        trail.add(net)
        result = set(sinks.get(net, ()))
        for instance, pin in model.loads.get(net, []):
            if instance not in model.live_clock_cells:
                continue
            kind, detail = model.clock_cells[instance]
            pins = design.instances[instance][1]
            output = None
            if kind == "buffer" and pin == detail[0]:
                output = pins.get(detail[1])
            elif kind == "mux":
                select = model.constants.get(model.net_index.get(pins[detail[0]]))
                if pin == (detail[2] if select else detail[1]):
                    output = pins.get(next(iter(cells[design.instances[instance][0]].outputs)))
            elif kind == "gate" and pin == cells[design.instances[instance][0]].gate["clock"]:
                output = pins.get(cells[design.instances[instance][0]].gate["output"])
            if output is not None:
                result |= reached(output, trail)
        reach[net] = result
        return result

    for fault in faults:
        if fault.kind != "clock":
            continue
        cell_name, pins = design.instances[fault.instance]
        cell = cells[cell_name]
        net = pins.get(fault.pin)
        if cell.kind == "latch":
            enable = _tree(cell.latch["enable"])
            opens = liberty.evaluate(enable, {fault.pin: fault.value})
            fault.rule = CHAIN if not opens else REDUNDANT
            continue
        if cell.kind == "flop":
            fault.rule = CHAIN
            continue
        clock_cell = model.clock_cells.get(fault.instance)
        if clock_cell and clock_cell[0] == "mux" and fault.pin == clock_cell[1][0]:
            # The select of a clock multiplexer
            select = model.constants.get(model.net_index.get(net)) if net in model.net_index else None
            if select is None or fault.value == select:
                fault.rule = TIED_MODE
                continue
            other = pins.get(clock_cell[1][2] if fault.value else clock_cell[1][1])
            output = pins.get(next(iter(cell.outputs)))
            if other in model.live_clock_nets:
                fault.rule = REDUNDANT
            else:
                kinds = reached(output, set()) if fault.instance in model.live_clock_cells else set()
                fault.rule = CHAIN if "flop" in kinds else BLOCKED if kinds else TIED_MODE
            continue
        live = fault.instance in model.live_clock_cells and net in model.live_clock_nets
        if live and clock_cell and clock_cell[0] == "mux" and fault.pin not in cell.outputs:
            select = model.constants.get(model.net_index.get(pins[clock_cell[1][0]]))
            live = fault.pin == (clock_cell[1][2] if select else clock_cell[1][1])
        if live and clock_cell and clock_cell[0] == "gate" and fault.pin not in cell.outputs:
            live = fault.pin == cell.gate["clock"]
        if not live:
            fault.rule = TIED_MODE
            continue
        if fault.pin in cell.outputs:
            kinds = reached(net, set())
        else:
            if clock_cell[0] == "buffer":
                kinds = reached(pins.get(clock_cell[1][1]), set())
            elif clock_cell[0] == "gate":
                kinds = reached(pins.get(cell.gate["output"]), set())
            else:
                kinds = reached(pins.get(next(iter(cell.outputs))), set())
        fault.rule = CHAIN if "flop" in kinds else BLOCKED if kinds else REDUNDANT


def scan_rules(model, faults):
    """Faults on the shift path, which the chain test finds by rule, and
    faults that hold a net of the scan enable network at its capture value
    in shift, which only the chain test's simulation can credit. That
    network is every net that the shift and the capture hold at different
    constants, buffers, inverters and gates that merge scan_en with other
    controls alike. Returns the set of the first, for each of the second
    that the simulation can take, the flip-flops that it turns back to their
    function (0 where the flip-flop's own scan enable falls, 1 where its
    clock gate's test enable does, 2 where both do), and the set of the
    second that it cannot take, whose effect in shift reaches other pins."""
    path = set()
    for chain in model.chains:
        path |= chain.path
    credited = set()
    capture = model.constants
    shift = held_values(model, {model.mode.scan_enable: 1})

    readers = {}
    producer = {}
    for index, node in enumerate(model.nodes):
        producer[node["output"]] = index
        for position, net in enumerate(node["inputs"]):
            readers.setdefault(net, []).append((index, position))

    # Scan enable pins of the chain flip-flops and test enables of their
    # clock gates, and the nodes that hold them
    sinks = {}
    owner = {}
    gated = {}
    for flop, gates in model.flop_gates.items():
        for gate in gates:
            gated.setdefault(gate, []).append(flop)
    for flop in model.flop_gates:
        index = producer[model.net_index[f"{flop}/captured"]]
        cell = model.cells[model.design.instances[flop][0]]
        sinks[(index, model.nodes[index]["pins"].index(cell.flop["scan_enable"]))] = {flop: 0}
        owner[index] = [flop]
    for gate, flops in gated.items():
        index = producer[model.net_index[f"{gate}/enable"]]
        cell = model.cells[model.design.instances[gate][0]]
        for pin in cell.gate["test"]:
            sinks[(index, model.nodes[index]["pins"].index(pin))] = {flop: 1 for flop in flops}
        owner[index] = flops

    def effect(fault):
        """The flip-flops that the fault turns back in shift, or None where
        its effect reaches other pins than those above."""
        changed = {}
        forced = {}
        pending = []
        if fault.kind == "stem":
            changed[fault.net] = fault.value
            pending.extend(index for index, position in readers.get(fault.net, []))
        else:
            for index, position in fault.pins:
                forced.setdefault(index, {})[position] = fault.value
                pending.append(index)
        heapq.heapify(pending)
        turned = {}
        touched = set()
        done = set()
        while pending:
            index = heapq.heappop(pending)
            if index in done:
                continue
            done.add(index)
            node = model.nodes[index]
            values = [changed.get(net, shift.get(net)) for net in node["inputs"]]
            for position, value in forced.get(index, {}).items():
                values[position] = value
            differs = [position for position, net in enumerate(node["inputs"])
                       if values[position] != shift.get(net)]
            if index in owner:
                for position in differs:
                    flops = sinks.get((index, position))
                    net = node["inputs"][position]
                    if flops is None:
                        touched.update(owner[index])
                    elif values[position] == capture.get(net) and values[position] is not None:
                        for flop, kind in flops.items():
                            turned[flop] = kind if turned.get(flop, kind) == kind else 2
                    else:
                        return None
                continue
            output = model.types[node["type"]].value(values)
            if output == shift.get(node["output"]):
                continue
            if node["instance"] in model.flop_gates or node["output"] not in capture:
                # a flip-flop's output or a net that the capture does not
                # hold, so the shift no longer runs as simulated
                return None
            changed[node["output"]] = output
            for reader, position in readers.get(node["output"], []):
                heapq.heappush(pending, reader)
        if touched & set(turned):
            return None
        return turned

    enable_faults = {}
    opaque = set()
    for number, fault in enumerate(faults):
        if (fault.instance, fault.pin) in path:
            credited.add(number)
            continue
        if fault.kind == "stem":
            nets = [fault.net]
        elif fault.kind == "pin":
            nets = [model.nodes[index]["inputs"][position] for index, position in fault.pins]
        else:
            continue
        # Only a fault that holds a net at its capture value acts in shift
        # alone. The other value acts in capture, as a scan enable at 1.
        if not all(capture.get(net) == fault.value and shift.get(net) == 1 - fault.value for net in nets):
            continue
        affected = effect(fault)
        if affected is None:
            opaque.add(number)
        elif affected:
            enable_faults[number] = affected
    return credited, enable_faults, opaque


def credit_enable_faults(model, engine, enable_faults, positions, threads):
    """The scan enable faults that the chain test shows: simulated from the
    state that its reset pulse leaves, for twice the longest chain, each must
    give a known wrong bit at the end of a chain. positions gives each
    fault's index among the engine's faults. Returns those, those that it
    shows only with the SRAM outputs held at 0 or at 1, and the cycles."""
    if not enable_faults:
        return set(), set(), 0
    cycles = 2 * max(len(chain.flops) for chain in model.chains)
    start = reset_state(model)

    def shown(numbers, macro_value):
        found, first = engine.flush_faults(cycles, [positions[number] for number in numbers],
                                           [enable_faults[number] for number in numbers], start, threads,
                                           macro_value=macro_value)
        return {number for number, hit in zip(numbers, found.tolist()) if hit}

    numbers = sorted(enable_faults)
    found = shown(numbers, -1)
    blocked = set()
    for value in (0, 1):
        rest = [number for number in numbers if number not in found and number not in blocked]
        if rest:
            blocked |= shown(rest, value)
    return found, blocked, cycles


def tied_by_constant(model, fault):
    """The class of a fault whose site the constants hold at its value."""
    nets = []
    if fault.kind == "stem":
        nets = [fault.net]
    elif fault.kind == "pin":
        nets = [model.nodes[node]["inputs"][position] for node, position in fault.pins]
    if not nets:
        return None
    if all(model.constants.get(net) == fault.value for net in nets):
        if all(model.tie_constants.get(net) == fault.value for net in nets):
            return TIED_CELL
        return TIED_MODE
    return None


# -----------------------------------------------------------------------------
# Structural reach of a fault's effect
# -----------------------------------------------------------------------------

class Reach:
    """Whether a fault's effect can reach an observed point when the given
    constant nets hold their values: a cell passes it where its output, with
    the constant inputs at their values and the other inputs free, depends
    on the inputs that carry it. No reach is a proof that the fault is
    untestable under those constants, so no search is needed."""

    def __init__(self, model, observed_nets):
        self.model = model
        self.observed = set(observed_nets)
        self.readers = {}
        for index, node in enumerate(model.nodes):
            for position, net in enumerate(node["inputs"]):
                self.readers.setdefault(net, []).append((index, position))
        self.memo = {}
        # constants of the tie cells and constant nets alone, without the
        # test mode's ports
        values = {}
        for net, name in enumerate(model.net_names):
            if name in ("1'b0", "1'b1"):
                values[net] = int(name[-1])
        for node in model.nodes:
            output = model.types[node["type"]].value([values.get(net) for net in node["inputs"]])
            if output is not None:
                values[node["output"]] = output
        self.tie_constants = values

    def _passes(self, index, carried, constants):
        node = self.model.nodes[index]
        fixed = tuple((position, constants[net]) for position, net in enumerate(node["inputs"])
                      if position not in carried and net in constants)
        key = (node["type"], frozenset(carried), fixed)
        if key in self.memo:
            return self.memo[key]
        node_type = self.model.types[node["type"]]
        table = node_type.table
        count = len(node_type.inputs)
        mask = sum(1 << position for position in carried)
        passes = False
        for minterm in range(1 << count):
            if minterm & mask or any(((minterm >> position) & 1) != value for position, value in fixed):
                continue
            value = (table >> minterm) & 1
            part = mask
            while part:
                if (table >> (minterm | part)) & 1 != value:
                    passes = True
                    break
                part = (part - 1) & mask
            if passes:
                break
        self.memo[key] = passes
        return passes

    def reaches(self, fault, constants, limit=200000):
        """True, False, or None where the cone is too large to walk."""
        carried = {}
        pending = []
        if fault.kind == "stem":
            for net in [fault.net] + list(fault.aliases):
                if net in self.observed:
                    return True
                for index, position in self.readers.get(net, []):
                    carried.setdefault(index, set()).add(position)
        else:
            for index, position in fault.pins:
                carried.setdefault(index, set()).add(position)
        pending = list(carried)
        heapq.heapify(pending)
        done = set()
        while pending:
            index = heapq.heappop(pending)
            if index in done:
                continue
            done.add(index)
            if len(done) > limit:
                return None
            if not self._passes(index, carried[index], constants):
                continue
            output = self.model.nodes[index]["output"]
            if output in self.observed:
                return True
            for reader, position in self.readers.get(output, []):
                carried.setdefault(reader, set()).add(position)
                heapq.heappush(pending, reader)
        return False
