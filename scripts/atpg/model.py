# -----------------------------------------------------------------------------
# model.py : full-scan capture model, scan chains and fault list
# -----------------------------------------------------------------------------

import fnmatch
import re

import liberty

# -----------------------------------------------------------------------------
# Settings of the test mode
# -----------------------------------------------------------------------------


class TestMode:
    """Ports and values that the tester holds. constants hold in capture and
    shift alike, except the scan enable, which is 0 in capture and 1 in shift.
    held ports are clocks and scan inputs that stay at their value in capture."""

    def __init__(self):
        self.test_clock = "core_clk"
        self.scan_enable = "scan_en"
        self.constants = {"test_mode": 1, "rst_n": 1}
        # the chain test starts with this pin at the other value for a cycle
        self.reset = "rst_n"
        self.held = {"adc_clk": 0, "host_clk": 0}
        self.scan_ins = ["scan_in[0]", "scan_in[1]"]
        self.scan_outs = ["scan_out[0]", "scan_out[1]"]
        self.pads = "sg13g2_IOPad*"
        self.masks = []


class ModelError(Exception):
    pass


# -----------------------------------------------------------------------------
# Functions as node types
# -----------------------------------------------------------------------------

class NodeType:
    """A single-output function of up to eight inputs, kept as its prime
    implicants for the value 1 and for the value 0, which give its
    three-valued behaviour exactly."""

    def __init__(self, name, tree, inputs):
        if len(inputs) > 8:
            raise ModelError(f"{name}: {len(inputs)} inputs are more than the model takes")
        self.name = name
        self.inputs = list(inputs)
        self.table = liberty.truth_table(tree, self.inputs)
        count = len(self.inputs)
        full = (1 << (1 << count)) - 1
        self.ones = liberty.primes(self.table, count)
        self.zeros = liberty.primes(full & ~self.table, count)

    def value(self, values):
        """Three-valued output for input values 0, 1 or None."""
        for prime in self.ones:
            if all(values[index] == bit for index, bit in prime):
                return 1
        for prime in self.zeros:
            if all(values[index] == bit for index, bit in prime):
                return 0
        return None

    def constant_under(self, index, bit):
        """The output when input index is held at bit, if that fixes it."""
        count = len(self.inputs)
        outputs = {(self.table >> minterm) & 1 for minterm in range(1 << count) if (minterm >> index) & 1 == bit}
        return outputs.pop() if len(outputs) == 1 else None


def _tree(text):
    return liberty.parse_function(text)


def _mux_select(cell):
    """For a two-input multiplexer cell: (select, input at 0, input at 1)."""
    if len(cell.outputs) != 1 or len(cell.inputs) != 3:
        return None
    tree = _tree(cell.functions[cell.outputs[0]])
    names = liberty.variables(tree)
    if sorted(names) != sorted(cell.inputs):
        return None
    for select in names:
        others = [name for name in names if name != select]
        picks = []
        for bit in (0, 1):
            picked = None
            for other in others:
                match = True
                for values in range(4):
                    assignment = {select: bit, others[0]: values & 1, others[1]: values >> 1}
                    if liberty.evaluate(tree, assignment) != assignment[other]:
                        match = False
                        break
                if match:
                    picked = other
            picks.append(picked)
        if picks[0] and picks[1] and picks[0] != picks[1]:
            return select, picks[0], picks[1]
    return None


def _through(cell):
    """For a buffer or inverter cell: (input, output, inversion)."""
    if cell.kind != "comb" or len(cell.inputs) != 1 or len(cell.outputs) != 1:
        return None
    function = cell.functions.get(cell.outputs[0])
    if function is None:
        return None
    tree = _tree(function)
    table = liberty.truth_table(tree, cell.inputs)
    if table == 0b10:
        return cell.inputs[0], cell.outputs[0], 0
    if table == 0b01:
        return cell.inputs[0], cell.outputs[0], 1
    return None


def data_pin(cell):
    """The data input of a scan flip-flop: the input that the next state
    takes when the scan enable is 0."""
    tree = _tree(f"({cell.flop['next_state']})")
    names = liberty.variables(tree)
    enable = cell.flop["scan_enable"]
    for name in names:
        if name in (enable, cell.flop["scan_in"]):
            continue
        ok = True
        for values in range(1 << len(names)):
            assignment = {item: (values >> k) & 1 for k, item in enumerate(names)}
            assignment[enable] = 0
            if liberty.evaluate(tree, assignment) != assignment[name]:
                ok = False
                break
        if ok:
            return name
    return None


ASSIGN = liberty.Cell("assign")
ASSIGN.inputs = ["A"]
ASSIGN.outputs = ["X"]
ASSIGN.functions = {"X": "A"}


# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

class Chain:
    def __init__(self, index, scan_in, scan_out):
        self.index = index
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.flops = []
        self.parity = []
        self.out_parity = 0
        self.path = set()
        self.lockups = []


def trace_chains(design, cells, mode):
    """Scan chains from each scan input port through buffers, inverters,
    pads and lockup latches to the scan input pin of a scan flip-flop, and
    from its output on, to a scan output port. parity[k] is the inversion
    from the scan input port to position k."""
    loads = design.nets()
    port_of_net = {net: port for port, net in design.port_nets.items()}
    chains = []
    seen = {}
    for index, (scan_in, scan_out) in enumerate(zip(mode.scan_ins, mode.scan_outs)):
        if scan_in not in design.port_nets or scan_out not in design.port_nets:
            raise ModelError(f"the design has no port {scan_in if scan_in not in design.port_nets else scan_out}")
        chain = Chain(index, scan_in, scan_out)
        starts = [(design.port_nets[scan_in], 0)]
        cumulative = 0
        while True:
            # Every scan input pin and scan output port reachable through
            # transparent cells alone is a successor. A chain has one.
            found = []
            parents = {}
            queue = list(starts)
            visited = {net for net, parity in starts}
            while queue:
                net, parity = queue.pop()
                if port_of_net.get(net) == scan_out:
                    found.append(("port", scan_out, parity, net))
                for instance, pin in loads.get(net, []):
                    cell_name = design.instances[instance][0]
                    cell = ASSIGN if cell_name == "assign" else cells.get(cell_name)
                    if cell is None:
                        continue
                    if cell.kind == "flop" and pin == cell.flop["scan_in"]:
                        found.append(("flop", instance, parity, net))
                        continue
                    step = None
                    through = _through(cell)
                    if through and pin == through[0]:
                        step = (through[1], through[2])
                    elif cell.kind == "latch" and pin == cell.latch["data_in"]:
                        step = (next(iter(cell.outputs)), 0)
                    if step is None:
                        continue
                    output = design.instances[instance][1].get(step[0])
                    if output is None or output in visited:
                        continue
                    visited.add(output)
                    parents[output] = (net, instance, pin, step[0])
                    queue.append((output, parity ^ step[1]))
            if len(found) != 1:
                where = chain.flops[-1] if chain.flops else scan_in
                names = ", ".join(sorted(f"{kind} {name}" for kind, name, parity, net in found)) or "nothing"
                raise ModelError(f"chain {index} after {where} reaches {names}, not exactly one scan input")
            kind, name, parity, net = found[0]
            # The path from the start to the successor belongs to the chain.
            trail = net
            while trail in parents:
                previous, instance, pin, out_pin = parents[trail]
                chain.path.add((instance, pin))
                chain.path.add((instance, out_pin))
                if cells.get(design.instances[instance][0]) is not None and \
                        cells[design.instances[instance][0]].kind == "latch":
                    chain.lockups.append(instance)
                trail = previous
            if kind == "port":
                chain.out_parity = parity
                break
            if name in seen:
                raise ModelError(f"flip-flop {name} is reached twice, in chain {seen[name]} and chain {index}")
            seen[name] = index
            cumulative ^= parity
            chain.flops.append(name)
            chain.parity.append(cumulative)
            chain.path.add((name, cells[design.instances[name][0]].flop["scan_in"]))
            flop_cell = cells[design.instances[name][0]]
            pins = design.instances[name][1]
            starts = []
            for output in flop_cell.outputs:
                function = flop_cell.functions.get(output, "")
                if pins.get(output) is None:
                    continue
                if function == flop_cell.flop["state"]:
                    starts.append((pins[output], 0))
                elif function == flop_cell.flop["state_n"]:
                    starts.append((pins[output], 1))
                chain.path.add((name, output))
            if not starts:
                raise ModelError(f"flip-flop {name} of chain {index} drives nothing")
        chains.append(chain)
    flops = sorted(name for name, (cell, pins) in design.instances.items()
                   if cell in cells and cells[cell].kind == "flop" and cells[cell].flop["scan_in"])
    missing = [name for name in flops if name not in seen]
    if missing:
        raise ModelError(f"{len(missing)} scan flip-flops are on no chain, the first {missing[0]}")
    return chains


def compare_chains(first, second, first_name, second_name):
    for one, other in zip(first, second):
        if one.flops != other.flops:
            for position, (a, b) in enumerate(zip(one.flops, other.flops)):
                if a != b:
                    raise ModelError(f"chain {one.index} differs at position {position}: {a} in {first_name}, {b} in {second_name}")
            raise ModelError(f"chain {one.index} has {len(one.flops)} flip-flops in {first_name}, {len(other.flops)} in {second_name}")
        if one.parity != other.parity or one.out_parity != other.out_parity:
            raise ModelError(f"chain {one.index} inverts differently in {first_name} and {second_name}")


def read_chain_report(path):
    """The stitching report: chain, position, instance, clock."""
    chains = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:3] != ["chain", "position", "instance"]:
            raise ModelError(f"{path} does not begin with the chain, position and instance columns")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            chain, position = int(fields[0]), int(fields[1])
            items = chains.setdefault(chain, [])
            if position != len(items):
                raise ModelError(f"{path}: chain {chain} jumps to position {position}")
            items.append(re.sub(r"\\(.)", r"\1", fields[2]))
    return chains


# -----------------------------------------------------------------------------
# Capture model
# -----------------------------------------------------------------------------

# Source kinds, as the engine reads them
FREE, CONSTANT_0, CONSTANT_1, UNKNOWN, MODE_0, MODE_1, MACRO_OUT = range(7)
# Observed point kinds
OBSERVE_FLOP, OBSERVE_PORT, OBSERVE_MASKED, OBSERVE_MACRO = range(4)


class Model:
    def __init__(self):
        self.net_names = []
        self.net_index = {}
        self.types = []
        self.type_index = {}
        self.nodes = []
        self.sources = {}
        self.observed = []
        self.flops = []
        self.faults = []
        self.clock_nets = set()
        self.flop_gates = {}
        self.notes = []

    def net(self, name):
        index = self.net_index.get(name)
        if index is None:
            index = len(self.net_names)
            self.net_index[name] = index
            self.net_names.append(name)
        return index

    def node_type(self, key, tree, inputs):
        index = self.type_index.get(key)
        if index is None:
            index = len(self.types)
            self.type_index[key] = index
            self.types.append(NodeType(key, tree, inputs))
        return index

    def add_node(self, type_index, inputs, output, instance, pins):
        self.nodes.append({"type": type_index, "inputs": inputs, "output": output,
                           "instance": instance, "pins": pins})
        return len(self.nodes) - 1


def _instance_cell(cells, cell_name):
    if cell_name == "assign":
        return ASSIGN
    cell = cells.get(cell_name)
    if cell is None:
        raise ModelError(f"cell {cell_name} has no Liberty view")
    return cell


def build(design, cells, mode, chains):
    """The capture cycle of the full-scan design in the test mode."""
    model = Model()
    loads = design.nets()
    port_of_net = {net: port for port, net in design.port_nets.items()}

    # -------------------------------------------------------------------------
    # Drivers
    # -------------------------------------------------------------------------
    driver = {}
    for port, direction in design.ports.items():
        if direction == "input" and port in design.port_nets:
            driver[design.port_nets[port]] = ("PORT", port)
    for instance, (cell_name, pins) in design.instances.items():
        cell = _instance_cell(cells, cell_name)
        outputs = list(cell.outputs)
        for bus, (direction, width) in cell.buses.items():
            if direction == "output":
                outputs.extend(f"{bus}[{bit}]" for bit in range(width))
        for pin in outputs:
            net = pins.get(pin)
            if net is None:
                continue
            if net in driver:
                raise ModelError(f"net {net} has two drivers, {driver[net][0]} and {instance}")
            driver[net] = (instance, pin)

    # -------------------------------------------------------------------------
    # Clock network
    # -------------------------------------------------------------------------
    clock_cells = {}
    clock_pins = []
    for instance, (cell_name, pins) in design.instances.items():
        cell = _instance_cell(cells, cell_name)
        names = set()
        if cell.kind == "flop":
            names = set(liberty.variables(_tree(cell.flop["clocked_on"])))
        elif cell.kind == "latch":
            names = set(liberty.variables(_tree(cell.latch["enable"])))
        elif cell.kind == "clock_gate":
            names = {cell.gate["clock"]}
        elif cell.kind == "macro":
            names = set(cell.clock_pins)
        for pin in names:
            if pins.get(pin) is not None:
                clock_pins.append((instance, pin))
    # A clock pin is on the clock network where buffers, inverters, clock
    # multiplexers and clock gates lead back to a port. A macro's clock pin
    # that a constant or logic drives is a data pin of the black box.
    traced = {}

    def trace(net):
        if net in traced:
            return traced[net]
        traced[net] = False
        source = driver.get(net)
        if source is None:
            return False
        if source[0] == "PORT":
            traced[net] = True
            return True
        instance, pin = source
        cell = _instance_cell(cells, design.instances[instance][0])
        pins = design.instances[instance][1]
        through = _through(cell)
        select = _mux_select(cell) if cell.kind == "comb" else None
        if through:
            result = trace(pins[through[0]])
            if result:
                clock_cells[instance] = ("buffer", through)
        elif select:
            result = trace(pins[select[1]]) and trace(pins[select[2]])
            if result:
                clock_cells[instance] = ("mux", select)
        elif cell.kind == "clock_gate":
            result = trace(pins[cell.gate["clock"]])
            if result:
                clock_cells[instance] = ("gate", None)
        else:
            result = False
        traced[net] = result
        return result

    kept = []
    for instance, pin in clock_pins:
        net = design.instances[instance][1][pin]
        if trace(net):
            kept.append((instance, pin))
        elif _instance_cell(cells, design.instances[instance][0]).kind != "macro":
            raise ModelError(f"clock pin {instance}/{pin} does not lead back to a clock port through clock cells")
    clock_pins = kept
    pending = [design.instances[instance][1][pin] for instance, pin in clock_pins]
    while pending:
        net = pending.pop()
        if net in model.clock_nets:
            continue
        model.clock_nets.add(net)
        source = driver[net]
        if source[0] == "PORT":
            continue
        instance, pin = source
        kind, detail = clock_cells[instance]
        pins = design.instances[instance][1]
        if kind == "buffer":
            pending.append(pins[detail[0]])
        elif kind == "mux":
            pending.extend([pins[detail[1]], pins[detail[2]]])
        else:
            pending.append(pins[_instance_cell(cells, design.instances[instance][0]).gate["clock"]])

    # -------------------------------------------------------------------------
    # Sources and data nodes
    # -------------------------------------------------------------------------
    constant_0 = model.net("1'b0")
    constant_1 = model.net("1'b1")
    model.sources[constant_0] = CONSTANT_0
    model.sources[constant_1] = CONSTANT_1
    unknown = model.net("<clock as data>")
    model.sources[unknown] = UNKNOWN
    clock_data_loads = 0

    def data_net(name):
        nonlocal clock_data_loads
        if name is None:
            return None
        if name in model.clock_nets:
            clock_data_loads += 1
            return unknown
        return model.net(name)

    for port, direction in design.ports.items():
        if direction != "input" or port not in design.port_nets:
            continue
        net = design.port_nets[port]
        if net in model.clock_nets and port != mode.scan_enable and port not in mode.constants:
            continue
        index = model.net(net)
        if port in mode.constants:
            model.sources[index] = MODE_1 if mode.constants[port] else MODE_0
        elif port == mode.scan_enable:
            model.sources[index] = MODE_0
        elif port in mode.held or port in mode.scan_ins:
            model.sources[index] = CONSTANT_1 if mode.held.get(port, 0) else CONSTANT_0
        elif port == mode.test_clock:
            model.sources[index] = UNKNOWN
        else:
            model.sources[index] = FREE

    enables = {}
    flop_cells = {}
    on_chain = {flop for chain in chains for flop in chain.flops}
    black_box_inputs = []

    for instance, (cell_name, pins) in design.instances.items():
        cell = _instance_cell(cells, cell_name)
        if instance in clock_cells and clock_cells[instance][0] != "gate":
            continue
        if cell.kind == "physical":
            continue
        if cell.kind == "macro":
            for bus, (direction, width) in cell.buses.items():
                for bit in range(width):
                    pin = f"{bus}[{bit}]"
                    net = pins.get(pin)
                    if net is None:
                        continue
                    if direction == "output":
                        model.sources[model.net(net)] = MACRO_OUT
                    elif net not in model.clock_nets:
                        black_box_inputs.append((instance, pin, model.net(net)))
            for pin in cell.inputs:
                net = pins.get(pin)
                if net is not None and net not in model.clock_nets:
                    black_box_inputs.append((instance, pin, model.net(net)))
            for pin in cell.outputs:
                net = pins.get(pin)
                if net is not None:
                    model.sources[model.net(net)] = MACRO_OUT
            continue
        if cell.kind == "comb":
            for output in cell.outputs:
                function = cell.functions.get(output)
                if function is None:
                    raise ModelError(f"{cell.name} output {output} has no function")
                tree = _tree(function)
                names = [name for name in cell.inputs if name in liberty.variables(tree)]
                type_index = model.node_type(f"{cell.name}/{output}", tree, names)
                inputs = []
                for name in names:
                    net = data_net(pins.get(name))
                    if net is None:
                        net = model.net(f"{instance}/{name}")
                        model.sources[net] = UNKNOWN
                    inputs.append(net)
                out_net = pins.get(output)
                output_index = model.net(out_net if out_net is not None else f"{instance}/{output}")
                node = model.add_node(type_index, inputs, output_index, instance, names)
        elif cell.kind == "clock_gate":
            names = [cell.gate["enable"]] + cell.gate["test"]
            tree = _tree("+".join(names))
            type_index = model.node_type(f"{cell.name}/enable", tree, names)
            inputs = []
            for name in names:
                net = data_net(pins.get(name))
                if net is None:
                    net = model.net(f"{instance}/{name}")
                    model.sources[net] = UNKNOWN
                inputs.append(net)
            enable = model.net(f"{instance}/enable")
            node = model.add_node(type_index, inputs, enable, instance, names)
            enables[instance] = enable
        elif cell.kind == "latch":
            latch = cell.latch
            enable_names = liberty.variables(_tree(latch["enable"]))
            transparent_low = len(enable_names) == 1 and liberty.truth_table(_tree(latch["enable"]), enable_names) == 0b01
            output_pins = [pin for pin in cell.outputs if pins.get(pin) is not None]
            if not transparent_low:
                for pin in output_pins:
                    model.sources[model.net(pins[pin])] = UNKNOWN
                model.notes.append(f"latch {instance} is open while its clock is high, so its output is unknown")
                continue
            # A latch open while the clock is low passes its input before the
            # capture edge.
            parts = [f"({latch['data_in']})"]
            if latch["preset"]:
                parts = [f"(({latch['preset']})+{parts[0]})"]
            if latch["clear"]:
                parts = [f"(!({latch['clear']})*{parts[0]})"]
            state_tree = _tree(parts[0])
            names = [name for name in cell.inputs if name in liberty.variables(state_tree)]
            for output in cell.outputs:
                function = cell.functions.get(output)
                inverted = function == latch["state_n"]
                tree = ("not", state_tree) if inverted else state_tree
                type_index = model.node_type(f"{cell.name}/{output}", tree, names)
                inputs = [data_net(pins.get(name)) for name in names]
                for position, net in enumerate(inputs):
                    if net is None:
                        inputs[position] = model.net(f"{instance}/{names[position]}")
                        model.sources[inputs[position]] = UNKNOWN
                out_net = pins.get(output)
                node = model.add_node(type_index, inputs, model.net(out_net if out_net is not None else f"{instance}/{output}"),
                                      instance, names)
        elif cell.kind == "flop":
            state = model.net(f"{instance}/state")
            if instance in on_chain:
                flop_cells[instance] = cell
                model.sources[state] = FREE
            else:
                model.sources[state] = UNKNOWN
                model.notes.append(f"flip-flop {instance} is on no scan chain, so its state is unknown")
            # An asynchronous clear or preset acts on the output at once, not
            # only at the capture edge.
            seen = ("var", "state")
            if cell.flop["preset"]:
                seen = ("or", _tree(f"({cell.flop['preset']})"), seen)
            if cell.flop["clear"]:
                seen = ("and", ("not", _tree(f"({cell.flop['clear']})")), seen)
            names = [name for name in cell.inputs if name in liberty.variables(seen)] + ["state"]
            for output in cell.outputs:
                function = cell.functions.get(output)
                if function == cell.flop["state"]:
                    tree = seen
                elif function == cell.flop["state_n"]:
                    tree = ("not", seen)
                else:
                    raise ModelError(f"{cell.name} output {output} is neither the state nor its inverse")
                type_index = model.node_type(f"{cell.name}/{output}", tree, names)
                inputs = []
                for name in names[:-1]:
                    net = data_net(pins.get(name))
                    if net is None:
                        net = model.net(f"{instance}/{name}")
                        model.sources[net] = UNKNOWN
                    inputs.append(net)
                out_net = pins.get(output)
                model.add_node(type_index, inputs + [state],
                               model.net(out_net if out_net is not None else f"{instance}/{output}"),
                               instance, names[:-1] + [None])

    if clock_data_loads:
        model.notes.append(f"{clock_data_loads} data pins read a clock net and are taken as unknown")

    # -------------------------------------------------------------------------
    # Order and constants
    # -------------------------------------------------------------------------
    order_nodes(model)
    constants = propagate(model, {MODE_0: 0, MODE_1: 1})

    # -------------------------------------------------------------------------
    # Capture of each flip-flop
    # -------------------------------------------------------------------------
    live = set()
    live_cells = set()

    def clock_path(instance, pin):
        """Clock gates on the way from a clock pin to the test clock port, or
        None where the test mode gives the pin another clock or none."""
        gates = []
        net = design.instances[instance][1].get(pin)
        inverted = 0
        trail = []
        while True:
            if net is None:
                return None, trail
            trail.append(net)
            source = driver[net]
            if source[0] == "PORT":
                if source[1] != mode.test_clock:
                    return None, trail
                if inverted:
                    raise ModelError(f"{instance} is clocked on the falling edge of {mode.test_clock}, which the model does not take")
                return gates, trail
            cell_instance, out_pin = source
            kind, detail = clock_cells[cell_instance]
            pins = design.instances[cell_instance][1]
            trail.append(cell_instance)
            if kind == "buffer":
                inverted ^= detail[2]
                net = pins[detail[0]]
            elif kind == "mux":
                value = constants.get(model.net_index.get(pins[detail[0]]))
                if value is None:
                    raise ModelError(f"clock multiplexer {cell_instance} has no constant select in the test mode")
                net = pins[detail[2] if value else detail[1]]
            else:
                gates.append(cell_instance)
                net = pins[_instance_cell(cells, design.instances[cell_instance][0]).gate["clock"]]

    for instance, pin in clock_pins:
        gates, trail = clock_path(instance, pin)
        if gates is not None:
            for item in trail:
                if item in clock_cells:
                    live_cells.add(item)
                else:
                    live.add(item)

    masks = [re.compile(fnmatch.translate(pattern)) for pattern in mode.masks]
    masked_count = 0
    for instance, cell in flop_cells.items():
        pins = design.instances[instance][1]
        clock = liberty.variables(_tree(cell.flop["clocked_on"]))[0]
        gates, trail = clock_path(instance, clock)
        if gates is None:
            raise ModelError(f"flip-flop {instance} is not clocked from {mode.test_clock} in the test mode")
        model.flop_gates[instance] = gates
        if not gates:
            enable = constant_1
        elif len(gates) == 1:
            enable = enables[gates[0]]
        else:
            names = [f"E{index}" for index in range(len(gates))]
            tree = _tree("*".join(names))
            enable = model.net(f"{instance}/enable")
            model.add_node(model.node_type(f"and{len(names)}", tree, names), [enables[gate] for gate in gates],
                           enable, instance, [None] * len(names))
        state_tree = _tree(f"({cell.flop['next_state']})")
        hold = ("or", ("and", ("var", "CE"), state_tree), ("and", ("not", ("var", "CE")), ("var", "IQ")))
        if cell.flop["preset"]:
            hold = ("or", _tree(f"({cell.flop['preset']})"), hold)
        if cell.flop["clear"]:
            hold = ("and", ("not", _tree(f"({cell.flop['clear']})")), hold)
        used = set(liberty.variables(hold))
        names = [name for name in cell.inputs if name in used] + ["CE", "IQ"]
        type_index = model.node_type(f"{cell.name}/capture", hold, names)
        inputs = []
        for name in names[:-2]:
            net = data_net(pins.get(name))
            if net is None:
                net = model.net(f"{instance}/{name}")
                model.sources[net] = UNKNOWN
            inputs.append(net)
        inputs += [enable, model.net(f"{instance}/state")]
        captured = model.net(f"{instance}/captured")
        node = model.add_node(type_index, inputs, captured, instance, names[:-2] + [None, None])
        masked = any(pattern.match(instance) for pattern in masks)
        masked_count += masked
        model.observed.append((captured, OBSERVE_MASKED if masked else OBSERVE_FLOP, instance))
        model.flops.append(instance)
    # -------------------------------------------------------------------------
    # Clears after the capture edge
    # -------------------------------------------------------------------------
    # A clear or preset that depends on flip-flops acts again once they have
    # captured: a fault that lets a captured value reach a reset clears its
    # flip-flops before the unload. Such cones are copied with every state
    # replaced by its captured value, and the unload sees the clear of the
    # copy. A fault on a net of the cone acts on the copy too.
    producer = {node["output"]: index for index, node in enumerate(model.nodes)}
    captured_of = {model.net_index[f"{instance}/state"]: model.net_index[f"{instance}/captured"]
                   for instance in flop_cells}
    copies = {}

    def after_capture(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in copies:
                stack.pop()
                continue
            if current in captured_of:
                copies[current] = captured_of[current]
                stack.pop()
                continue
            index = producer.get(current)
            if index is None:
                copies[current] = current
                stack.pop()
                continue
            missing = [item for item in model.nodes[index]["inputs"] if item not in copies]
            if missing:
                stack.extend(missing)
                continue
            node = model.nodes[index]
            inputs = [copies[item] for item in node["inputs"]]
            if inputs == node["inputs"]:
                copies[current] = current
            else:
                copy = model.net(f"{model.net_names[current]}/after capture")
                model.nodes.append({"type": node["type"], "inputs": inputs, "output": copy,
                                    "instance": node["instance"], "pins": node["pins"]})
                copies[current] = copy
            stack.pop()
        return copies[net]

    observed_net = {}
    for instance, cell in flop_cells.items():
        pins = design.instances[instance][1]
        controls = [cell.flop[key] for key in ("clear", "preset") if cell.flop[key]]
        names = [name for name in cell.inputs if any(name in liberty.variables(_tree(text)) for text in controls)]
        nets = [data_net(pins.get(name)) for name in names]
        if not names or any(net is None for net in nets):
            continue
        later = [after_capture(net) for net in nets]
        if later == nets:
            continue
        unload = ("var", "CAPTURED")
        if cell.flop["preset"]:
            unload = ("or", _tree(f"({cell.flop['preset']})"), unload)
        if cell.flop["clear"]:
            unload = ("and", ("not", _tree(f"({cell.flop['clear']})")), unload)
        type_index = model.node_type(f"{cell.name}/unload", unload, names + ["CAPTURED"])
        output = model.net(f"{instance}/unloaded")
        captured = model.net_index[f"{instance}/captured"]
        model.add_node(type_index, later + [captured], output, instance, names + [None])
        observed_net[captured] = output
    model.observed = [(observed_net.get(net, net), kind, label) for net, kind, label in model.observed]
    model.aliases = {}
    for net, copy in copies.items():
        if copy != net and net not in captured_of:
            model.aliases.setdefault(net, []).append(copy)

    if mode.masks and masked_count == 0:
        raise ModelError(f"the mask patterns {' '.join(mode.masks)} match no flip-flop")
    model.masked = masked_count

    for port, direction in design.ports.items():
        if direction == "output" and port not in mode.scan_outs and port in design.port_nets:
            net = design.port_nets[port]
            if net in model.net_index:
                model.observed.append((model.net_index[net], OBSERVE_PORT, port))
            else:
                model.notes.append(f"output {port} is driven by nothing that the model holds")
    # The kit's SRAM models take a port's BIST inputs in place of its own
    # while that port's BIST_EN is 1, so each side is observed only under
    # its value of BIST_EN. The delay select and BIST_EN itself always are.
    enables = {(instance, pin): net for instance, pin, net in black_box_inputs if pin.endswith("BIST_EN")}
    for instance, pin, net in black_box_inputs:
        name = re.sub(r"\[\d+\]$", "", pin)
        port = name.split("BIST_")[0] if "BIST_" in name else name.split("_")[0] + "_"
        enable = enables.get((instance, f"{port}BIST_EN"))
        if enable is not None and not name.endswith("BIST_EN") and not name.endswith("DLY"):
            tree = _tree("A*B" if "BIST_" in name else "A*!B")
            key = "observe_bist" if "BIST_" in name else "observe_function"
            observed = model.net(f"{instance}/{pin}/observed")
            model.add_node(model.node_type(key, tree, ["A", "B"]), [net, enable], observed, instance, [None, None])
            net = observed
        model.observed.append((net, OBSERVE_MACRO, f"{instance}/{pin}"))

    # Undriven nets read by nodes are unknown.
    driven = {node["output"] for node in model.nodes} | set(model.sources)
    for node in model.nodes:
        for net in node["inputs"]:
            if net not in driven:
                model.sources[net] = UNKNOWN
                driven.add(net)
                model.notes.append(f"net {model.net_names[net]} has no driver in the model and is unknown")
    order_nodes(model)
    model.constants = propagate(model, {MODE_0: 0, MODE_1: 1})
    model.tie_constants = propagate(model, {})
    model.live_clock_nets = live
    model.live_clock_cells = live_cells
    model.clock_cells = clock_cells
    model.clock_pins = clock_pins
    pin_nodes = {}
    for index, node in enumerate(model.nodes):
        for position, pin in enumerate(node["pins"]):
            if pin is not None:
                pin_nodes.setdefault((node["instance"], pin), []).append((index, position))
    model.pin_nodes = pin_nodes
    model.driver = driver
    model.loads = loads
    model.port_of_net = port_of_net
    model.design = design
    model.cells = cells
    model.chains = chains
    model.mode = mode
    return model


def order_nodes(model):
    """Nodes in an order where every node follows the drivers of its inputs."""
    producer = {}
    for index, node in enumerate(model.nodes):
        if node["output"] in producer:
            raise ModelError(f"net {model.net_names[node['output']]} is driven twice in the model")
        producer[node["output"]] = index
    readers = {}
    waiting = []
    for index, node in enumerate(model.nodes):
        count = 0
        for net in node["inputs"]:
            if net in producer:
                readers.setdefault(producer[net], []).append(index)
                count += 1
        waiting.append(count)
    ready = [index for index, count in enumerate(waiting) if count == 0]
    order = []
    while ready:
        index = ready.pop()
        order.append(index)
        for reader in readers.get(index, []):
            waiting[reader] -= 1
            if waiting[reader] == 0:
                ready.append(reader)
    if len(order) != len(model.nodes):
        stuck = next(index for index, count in enumerate(waiting) if count > 0)
        raise ModelError(f"combinational loop through {model.nodes[stuck]['instance']}")
    model.nodes = [model.nodes[index] for index in order]


def propagate(model, mode_values):
    """Constant nets of the capture model, with the test mode's ports at
    mode_values (or unknown where that is empty) and every free input
    unknown."""
    values = {}
    for net, kind in model.sources.items():
        if kind == CONSTANT_0:
            values[net] = 0
        elif kind == CONSTANT_1:
            values[net] = 1
        elif kind in mode_values:
            values[net] = mode_values[kind]
    for node in model.nodes:
        node_type = model.types[node["type"]]
        output = node_type.value([values.get(net) for net in node["inputs"]])
        if output is not None:
            values[node["output"]] = output
    return values


def held_values(model, ports):
    """Constant nets of the model with the given ports ({port: 0 or 1}) held
    in place of their test-mode values."""
    sources = dict(model.sources)
    for port, value in ports.items():
        net = model.net_index.get(model.design.port_nets.get(port))
        if net is not None:
            sources[net] = CONSTANT_1 if value else CONSTANT_0
    saved = model.sources
    model.sources = sources
    try:
        return propagate(model, {MODE_0: 0, MODE_1: 1})
    finally:
        model.sources = saved


def reset_state(model):
    """The state that the chain test's reset pulse leaves: for each chain
    flip-flop 0 or 1 where its output is then known, else None."""
    values = held_values(model, {model.mode.reset: 1 - model.mode.constants.get(model.mode.reset, 1)})
    start = {}
    for chain in model.chains:
        for flop in chain.flops:
            cell = model.cells[model.design.instances[flop][0]]
            pins = model.design.instances[flop][1]
            output = next(pin for pin in cell.outputs if cell.functions.get(pin) == cell.flop["state"])
            net = model.net_index.get(pins.get(output) or f"{flop}/{output}")
            start[flop] = values.get(net)
    return start
