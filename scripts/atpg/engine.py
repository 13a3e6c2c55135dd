# -----------------------------------------------------------------------------
# engine.py : the fault simulator library, called from Python
# -----------------------------------------------------------------------------

import ctypes
import os

import numpy

from model import FREE

OPEN_MACROS, FREE_MODE, UNMASK, FREE_TIES, SHIFT = 1, 2, 4, 8, 16

_INT = ctypes.POINTER(ctypes.c_int)
_WORD = ctypes.POINTER(ctypes.c_uint64)
_BYTE = ctypes.POINTER(ctypes.c_uint8)


def _pointer(array, kind):
    return array.ctypes.data_as(kind)


def _ints(values):
    return numpy.ascontiguousarray(numpy.array(values, dtype=numpy.int32))


class Engine:
    def __init__(self, model, faults, library, threads):
        if not os.path.exists(library):
            raise FileNotFoundError(f"{library} does not exist; build it first")
        self.library = ctypes.CDLL(library)
        self.model = model
        self.faults = faults
        self._declare()

        # Node types as prime implicants, ones before zeros
        prime_start = [0]
        literal_start = [0]
        literals = []
        for node_type in model.types:
            for primes in (node_type.ones, node_type.zeros):
                for prime in primes:
                    for index, bit in prime:
                        literals.append(2 * index + bit)
                    literal_start.append(len(literals))
                prime_start.append(len(literal_start) - 1)
        input_start = [0]
        input_net = []
        for node in model.nodes:
            input_net.extend(node["inputs"])
            input_start.append(len(input_net))
        nets = len(model.net_names)
        source_kind = numpy.full(nets, 255, dtype=numpy.uint8)
        for net, kind in model.sources.items():
            source_kind[net] = kind
        # Observed points sorted by net, as the library looks them up
        self.observed = sorted(model.observed, key=lambda item: item[0])
        enable = model.design.port_nets.get(model.mode.scan_enable)
        scan_enables = [model.net_index[enable]] if enable in model.net_index else []

        self._keep = [_ints([node["type"] for node in model.nodes]), _ints(input_start), _ints(input_net),
                      _ints([node["output"] for node in model.nodes]), _ints(prime_start), _ints(literal_start),
                      _ints(literals if literals else [0]), source_kind,
                      _ints([item[0] for item in self.observed]), _ints([item[1] for item in self.observed]),
                      _ints(scan_enables if scan_enables else [0])]
        keep = self._keep
        self.handle = self.library.atpg_create(
            nets, len(model.nodes), _pointer(keep[0], _INT), _pointer(keep[1], _INT), _pointer(keep[2], _INT),
            _pointer(keep[3], _INT), len(model.types), _pointer(keep[4], _INT), _pointer(keep[5], _INT),
            _pointer(keep[6], _INT), _pointer(keep[7], _BYTE), len(self.observed), _pointer(keep[8], _INT),
            _pointer(keep[9], _INT), len(scan_enables), _pointer(keep[10], _INT), threads)
        self.free_nets = [net for net in range(nets) if source_kind[net] == FREE]
        if self.library.atpg_free_count(self.handle) != len(self.free_nets):
            raise RuntimeError("the library counts other free inputs than the model")
        self.free_position = {net: index for index, net in enumerate(self.free_nets)}

        # Faults: a stem is a net held at a value, a pin is one or more node
        # inputs held at it.
        kind, net, value, pin_start, pin_node, pin_position = [], [], [], [0], [], []
        alias_start, alias_net = [0], []
        for fault in faults:
            kind.append(0 if fault.kind == "stem" else 1)
            net.append(fault.net if fault.kind == "stem" else -1)
            value.append(fault.value)
            if fault.kind == "stem":
                alias_net.extend(fault.aliases)
            alias_start.append(len(alias_net))
            if fault.kind == "pin":
                for node, position in fault.pins:
                    pin_node.append(node)
                    pin_position.append(position)
            pin_start.append(len(pin_node))
        self._faults = [_ints(kind), _ints(net), _ints(value), _ints(pin_start), _ints(pin_node or [0]),
                        _ints(pin_position or [0]), _ints(alias_start), _ints(alias_net or [0])]
        f = self._faults
        self.library.atpg_faults(self.handle, len(faults), *[_pointer(item, _INT) for item in f])

        # The library numbers nodes in model order, which order_nodes fixed.
        self.capacity = 1 << 22
        self.buffer = numpy.zeros(self.capacity, dtype=numpy.int32)
        self.source_capacity = 1 << 18
        self.sources = numpy.zeros(2 * self.source_capacity, dtype=numpy.int32)

    def _declare(self):
        library = self.library
        library.atpg_create.restype = ctypes.c_void_p
        library.atpg_create.argtypes = [ctypes.c_int, ctypes.c_int, _INT, _INT, _INT, _INT, ctypes.c_int, _INT, _INT,
                                        _INT, _BYTE, ctypes.c_int, _INT, _INT, ctypes.c_int, _INT, ctypes.c_int]
        library.atpg_free_count.argtypes = [ctypes.c_void_p]
        library.atpg_faults.argtypes = [ctypes.c_void_p, ctypes.c_int] + [_INT] * 8
        library.atpg_simulate.argtypes = [ctypes.c_void_p, _WORD, ctypes.c_uint64, ctypes.c_int, _BYTE, _WORD,
                                          ctypes.c_int, _WORD, _WORD]
        library.atpg_fault_detail.argtypes = [ctypes.c_void_p, ctypes.c_int, ctypes.c_uint64, ctypes.c_int, _WORD]
        library.atpg_net_values.argtypes = [ctypes.c_void_p, _WORD, _WORD]
        library.atpg_cnf.argtypes = [ctypes.c_void_p, ctypes.c_int, ctypes.c_int, _INT, ctypes.c_int, _INT,
                                     ctypes.c_int, _INT]
        library.atpg_flush_faults.argtypes = [ctypes.c_void_p, ctypes.c_int, ctypes.c_int, _INT, _INT, _INT, _BYTE,
                                              _BYTE, ctypes.c_int] + [_INT] * 4 + \
            [ctypes.c_int, _INT, _INT, _INT, ctypes.c_int, ctypes.c_int, _BYTE, _INT]
        library.atpg_whole.argtypes = [ctypes.c_void_p, ctypes.c_int, _INT, ctypes.c_int, _INT]
        library.atpg_increment.argtypes = [ctypes.c_void_p, ctypes.c_int, ctypes.c_int, ctypes.c_int, _INT,
                                           ctypes.c_int, _INT, ctypes.c_int, _INT]

    # -------------------------------------------------------------------------
    # Simulation
    # -------------------------------------------------------------------------

    @staticmethod
    def pack(bits):
        """Up to 64 patterns of free input bits (patterns x inputs, 0 or 1)
        as one word an input."""
        count = bits.shape[0]
        padded = numpy.zeros((64, bits.shape[1]), dtype=numpy.uint8)
        padded[:count] = bits
        packed = numpy.packbits(padded, axis=0, bitorder="little")
        words = numpy.ascontiguousarray(packed.T).view(numpy.uint64).reshape(-1)
        valid = (1 << count) - 1 if count < 64 else (1 << 64) - 1
        return words, valid

    def simulate(self, bits, alive, dropping=True, mode=0):
        """Good and fault simulation of up to 64 patterns. Returns the
        pattern mask of every fault found (0 elsewhere) and the good one and
        zero words of each observed point."""
        words, valid = self.pack(bits)
        values = numpy.empty(2 * len(words), dtype=numpy.uint64)
        values[0::2] = words & numpy.uint64(valid)
        values[1::2] = ~words & numpy.uint64(valid)
        detected = numpy.zeros(len(self.faults), dtype=numpy.uint64)
        one = numpy.zeros(len(self.observed), dtype=numpy.uint64)
        zero = numpy.zeros(len(self.observed), dtype=numpy.uint64)
        self.library.atpg_simulate(self.handle, _pointer(values, _WORD), valid, mode, _pointer(alive, _BYTE),
                                   _pointer(detected, _WORD), 1 if dropping else 0, _pointer(one, _WORD),
                                   _pointer(zero, _WORD))
        self.valid = valid
        return detected, one, zero

    def detail(self, fault, mode=0):
        """Differences of one fault at every observed point, for the patterns
        of the last simulation."""
        result = numpy.zeros(len(self.observed), dtype=numpy.uint64)
        self.library.atpg_fault_detail(self.handle, fault, self.valid, mode, _pointer(result, _WORD))
        return result

    def net_values(self):
        nets = len(self.model.net_names)
        one = numpy.zeros(nets, dtype=numpy.uint64)
        zero = numpy.zeros(nets, dtype=numpy.uint64)
        self.library.atpg_net_values(self.handle, _pointer(one, _WORD), _pointer(zero, _WORD))
        return one, zero

    # -------------------------------------------------------------------------
    # Search
    # -------------------------------------------------------------------------

    def cnf(self, fault, mode):
        """Clauses of one fault's cone, as one flat array of zero-terminated
        clauses, and its free inputs as (net, variable) pairs. None where the
        fault reaches no observed point in this mode."""
        counts = numpy.zeros(3, dtype=numpy.int32)
        while True:
            length = self.library.atpg_cnf(self.handle, fault, mode, _pointer(self.buffer, _INT), self.capacity,
                                           _pointer(self.sources, _INT), self.source_capacity,
                                           _pointer(counts, _INT))
            if length == -1:
                return None
            if length == -2:
                self.capacity = max(self.capacity * 2, int(counts[2]) + 1)
                self.buffer = numpy.zeros(self.capacity, dtype=numpy.int32)
                self.source_capacity = max(self.source_capacity, int(counts[1]) + 1)
                self.sources = numpy.zeros(2 * self.source_capacity, dtype=numpy.int32)
                continue
            break
        sources = self.sources[:2 * counts[1]].reshape(-1, 2).copy()
        return self.buffer[:length].copy(), sources, int(counts[0])

    def whole(self, mode):
        """Clauses of the whole good circuit in a mode, and its variable
        count. atpg_increment builds on them."""
        counts = numpy.zeros(3, dtype=numpy.int32)
        while True:
            length = self.library.atpg_whole(self.handle, mode, _pointer(self.buffer, _INT), self.capacity,
                                             _pointer(counts, _INT))
            if length == -2:
                self.capacity = int(counts[2]) + 1
                self.buffer = numpy.zeros(self.capacity, dtype=numpy.int32)
                continue
            return self.buffer[:length].copy(), int(counts[0])

    def increment(self, fault, first_variable, act):
        """The faulty cone of a fault over the whole circuit, guarded by act:
        clauses, the free inputs in reach and the last variable used. None
        where no observed point lies in the cone."""
        counts = numpy.zeros(3, dtype=numpy.int32)
        while True:
            length = self.library.atpg_increment(self.handle, fault, first_variable, act,
                                                 _pointer(self.buffer, _INT), self.capacity,
                                                 _pointer(self.sources, _INT), self.source_capacity,
                                                 _pointer(counts, _INT))
            if length == -1:
                return None
            if length == -2:
                self.capacity = max(self.capacity, int(counts[2]) + 1)
                self.buffer = numpy.zeros(self.capacity, dtype=numpy.int32)
                self.source_capacity = max(self.source_capacity, int(counts[1]) + 1)
                self.sources = numpy.zeros(2 * self.source_capacity, dtype=numpy.int32)
                continue
            sources = self.sources[:2 * counts[1]].reshape(-1, 2).copy()
            return self.buffer[:length].copy(), sources, int(counts[0])

    def flush_faults(self, cycles, faults, fault_sets, start, threads, macro_value=-1):
        """The chain test run with each fault (an index of the engine's
        faults) placed, from the start state given for each flip-flop (0, 1
        or None), with the SRAM outputs unknown (macro_value -1) or held at 0
        or 1. fault_sets gives the flip-flops that each fault reaches in
        shift. Returns whether the end of a chain shows a known wrong bit,
        and the cycle of the first."""
        model = self.model
        output_of = {node["output"]: index for index, node in enumerate(model.nodes)}
        flops = [flop for chain in model.chains for flop in chain.flops]
        number = {flop: index for index, flop in enumerate(flops)}
        predecessor, inversion = [], []
        for chain in model.chains:
            for position, flop in enumerate(chain.flops):
                predecessor.append(number[chain.flops[position - 1]] if position else -1)
                inversion.append(chain.parity[position] ^ (chain.parity[position - 1] if position else 0))
        input_of = numpy.full(len(model.net_names), -1, dtype=numpy.int32)
        for chain in model.chains:
            net = model.net_index.get(model.design.port_nets[chain.scan_in])
            if net is not None:
                input_of[net] = chain.index
        capture, state, scan = [], [], []
        for flop in flops:
            node_index = output_of[model.net_index[f"{flop}/captured"]]
            node = model.nodes[node_index]
            cell = model.cells[model.design.instances[flop][0]]
            capture.append(node_index)
            state.append(model.net_index[f"{flop}/state"])
            scan.append(node["pins"].index(cell.flop["scan_in"]))
        start_one = numpy.array([1 if start.get(flop) == 1 else 0 for flop in flops], dtype=numpy.uint8)
        start_zero = numpy.array([1 if start.get(flop) == 0 else 0 for flop in flops], dtype=numpy.uint8)
        last = [number[chain.flops[-1]] for chain in model.chains]
        members, starts = [], [0]
        for affected in fault_sets:
            members.extend(number[flop] for flop in affected)
            starts.append(len(members))
        keep = [_ints(predecessor), _ints(inversion), input_of, start_one, start_zero, _ints(last), _ints(capture),
                _ints(state), _ints(scan), _ints(faults or [0]), _ints(starts), _ints(members or [0])]
        found = numpy.zeros(len(faults), dtype=numpy.uint8)
        first = numpy.zeros(len(faults), dtype=numpy.int32)
        self.library.atpg_flush_faults(
            self.handle, cycles, len(flops), _pointer(keep[0], _INT), _pointer(keep[1], _INT), _pointer(keep[2], _INT),
            _pointer(keep[3], _BYTE), _pointer(keep[4], _BYTE), len(model.chains),
            *[_pointer(item, _INT) for item in keep[5:9]], len(faults),
            *[_pointer(item, _INT) for item in keep[9:12]], macro_value, threads, _pointer(found, _BYTE),
            _pointer(first, _INT))
        return found, first
