# -----------------------------------------------------------------------------
# faults.py : stuck-at faults on cell pins, collapsed by equivalence
# -----------------------------------------------------------------------------

import fnmatch
import re

import liberty
from model import ASSIGN, _through, _tree, reset_state

# Classes of a fault
DETECTED = "detected by capture"
CHAIN = "detected by the chain test"
TIED_MODE = "tied by the test mode"
TIED_CELL = "tied by tie cells"
BLOCKED = "blocked by a black box"
REDUNDANT = "proven redundant"
UNUSED = "unobservable by structure"
ABORTED = "aborted"
MASKED = "masked"
UNDETECTED = "undetected"

CLASSES = [DETECTED, CHAIN, TIED_MODE, TIED_CELL, BLOCKED, MASKED, REDUNDANT, UNUSED, ABORTED, UNDETECTED]
SHORT = {DETECTED: "DT", CHAIN: "DC", TIED_MODE: "TM", TIED_CELL: "TC", BLOCKED: "BB", MASKED: "MK",
         REDUNDANT: "RE", UNUSED: "UU", ABORTED: "AB", UNDETECTED: "UD"}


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
    faults on the scan enable network that hold a scan enable at 0 in shift,
    which only its simulation can credit. Returns the set of the first and,
    for each of the second, the flip-flops that it turns back to their
    function: 0 where the flip-flop's own scan enable falls, 1 where its
    clock gate's test enable does, 2 where both do."""
    design = model.design
    cells = model.cells
    path = set()
    for chain in model.chains:
        path |= chain.path
    credited = set()

    # Scan enable network: from the port through buffers and inverters
    start = design.port_nets.get(model.mode.scan_enable)
    parity_of = {}
    stack = [(start, 0)] if start is not None else []
    while stack:
        net, parity = stack.pop()
        if net in parity_of:
            continue
        parity_of[net] = parity
        for instance, pin in model.loads.get(net, []):
            cell_name = design.instances[instance][0]
            cell = ASSIGN if cell_name == "assign" else cells[cell_name]
            through = _through(cell)
            if through and pin == through[0]:
                output = design.instances[instance][1].get(through[1])
                if output is not None:
                    stack.append((output, parity ^ through[2]))
    gated = {}
    for flop, gates in model.flop_gates.items():
        for gate in gates:
            gated.setdefault(gate, []).append(flop)

    def reached(instance, pin):
        """Flip-flops that a scan enable pin turns back, with their kind."""
        cell_name = design.instances[instance][0]
        cell = ASSIGN if cell_name == "assign" else cells[cell_name]
        if cell.kind == "flop" and pin == cell.flop["scan_enable"] and instance in model.flop_gates:
            return {instance: 0}
        if cell.kind == "clock_gate" and pin in cell.gate["test"]:
            return {flop: 1 for flop in gated.get(instance, [])}
        return {}

    below = {}

    def downstream(net):
        if net in below:
            return below[net]
        result = {}
        below[net] = result
        for instance, pin in model.loads.get(net, []):
            for flop, kind in reached(instance, pin).items():
                result[flop] = kind if flop not in result or result[flop] == kind else 2
            cell_name = design.instances[instance][0]
            cell = ASSIGN if cell_name == "assign" else cells[cell_name]
            through = _through(cell)
            if through and pin == through[0]:
                output = design.instances[instance][1].get(through[1])
                if output in parity_of:
                    for flop, kind in downstream(output).items():
                        result[flop] = kind if flop not in result or result[flop] == kind else 2
        return result

    enable_faults = {}
    for number, fault in enumerate(faults):
        key = (fault.instance, fault.pin)
        cell_name = design.instances[fault.instance][0]
        cell = cells[cell_name]
        pins = design.instances[fault.instance][1]
        if key in path:
            credited.add(number)
            continue
        net = pins.get(fault.pin)
        if net not in parity_of or fault.value ^ parity_of[net]:
            continue
        if fault.pin in cell.outputs:
            affected = downstream(net)
        else:
            affected = dict(reached(fault.instance, fault.pin))
            through = _through(cell)
            if through and fault.pin == through[0]:
                affected = downstream(pins.get(through[1]))
        if affected:
            enable_faults[number] = affected
    return credited, enable_faults


def credit_enable_faults(model, engine, enable_faults, threads):
    """The scan enable faults that the chain test shows: simulated from the
    state that its reset pulse leaves, for twice the longest chain, each must
    give a known wrong bit at the end of a chain."""
    if not enable_faults:
        return set(), 0
    cycles = 2 * max(len(chain.flops) for chain in model.chains)
    numbers = sorted(enable_faults)
    start = reset_state(model)
    found, first = engine.flush_faults(cycles, [enable_faults[number] for number in numbers], start, threads)
    return {number for number, hit in zip(numbers, found.tolist()) if hit}, cycles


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
