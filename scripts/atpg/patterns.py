# -----------------------------------------------------------------------------
# patterns.py : the pattern file and the generator's report
# -----------------------------------------------------------------------------

import faults as faultlib
from model import FREE, OBSERVE_FLOP, OBSERVE_MASKED, OBSERVE_PORT

FORMAT = "scan-patterns 1"


def _inputs(model):
    """Free primary inputs, in the netlist's port order."""
    result = []
    for port in model.design.port_order:
        if model.design.ports.get(port) != "input":
            continue
        net = model.net_index.get(model.design.port_nets.get(port))
        if net is not None and model.sources.get(net) == FREE:
            result.append((port, net))
    return result


def _outputs(engine):
    return [(label, index) for index, (net, kind, label) in enumerate(engine.observed) if kind == OBSERVE_PORT]


def tail_parity(chain, position):
    return chain.parity[-1] ^ chain.parity[position] ^ chain.out_parity


def write(path, name, model, engine, final, responses, mode, reset):
    inputs = _inputs(model)
    outputs = _outputs(engine)
    observed_of = {label: index for index, (net, kind, label) in enumerate(engine.observed)
                   if kind in (OBSERVE_FLOP, OBSERVE_MASKED)}
    masked = {label for net, kind, label in engine.observed if kind == OBSERVE_MASKED}
    states = {}
    for chain in model.chains:
        states[chain.index] = [engine.free_position[model.net_index[f"{flop}/state"]] for flop in chain.flops]
    accounted = len(inputs) + sum(len(value) for value in states.values())
    if accounted != len(engine.free_nets):
        raise RuntimeError(f"{len(engine.free_nets)} free inputs, of which {accounted} are ports or chain positions")
    held = dict(mode.constants)
    held.update(mode.held)
    held.update({port: 0 for port in mode.scan_ins})

    def bit(one, zero, index):
        if one[index]:
            return "1"
        if zero[index]:
            return "0"
        return "X"

    with open(path, "w") as handle:
        handle.write(f"FORMAT {FORMAT}\n")
        handle.write(f"DESIGN {name}\n")
        handle.write(f"CLOCK {mode.test_clock}\n")
        handle.write(f"SCAN_ENABLE {mode.scan_enable} shift=1 capture=0\n")
        handle.write("HOLD " + " ".join(f"{port}={value}" for port, value in held.items()) + "\n")
        for chain in model.chains:
            handle.write(f"CHAIN {chain.index} {chain.scan_in} {chain.scan_out} {len(chain.flops)} "
                         f"{tail_parity(chain, 0) ^ chain.parity[0]}\n")
        handle.write(f"CHAIN_TEST 0011 {mode.reset}={1 - held.get(mode.reset, 1)}\n")
        for chain in model.chains:
            characters = []
            for k, flop in enumerate(chain.flops):
                value = reset.get(flop)
                characters.append("X" if value is None else str(value ^ tail_parity(chain, k)))
            handle.write(f"RESET_UNLOAD {chain.index} {''.join(characters)}\n")
        handle.write(f"INPUTS {len(inputs)} " + " ".join(port for port, net in inputs) + "\n")
        handle.write(f"OUTPUTS {len(outputs)} " + " ".join(label for label, index in outputs) + "\n")
        handle.write(f"PATTERNS {len(final)}\n")
        for number, (bits, (one, zero)) in enumerate(zip(final, responses)):
            handle.write(f"PATTERN {number}\n")
            for chain in model.chains:
                text = "".join(str(int(bits[position]) ^ chain.parity[k]) for k, position in enumerate(states[chain.index]))
                handle.write(f"LOAD {chain.index} {text}\n")
            handle.write("INPUT " + "".join(str(int(bits[engine.free_position[net]])) for port, net in inputs) + "\n")
            handle.write("OUTPUT " + "".join(bit(one, zero, index) for label, index in outputs) + "\n")
            for chain in model.chains:
                characters = []
                for k, flop in enumerate(chain.flops):
                    value = "X" if flop in masked else bit(one, zero, observed_of[flop])
                    if value != "X" and tail_parity(chain, k):
                        value = "1" if value == "0" else "0"
                    characters.append(value)
                handle.write(f"UNLOAD {chain.index} {''.join(characters)}\n")
        handle.write("END\n")


def read(path):
    """The header and patterns of a pattern file."""
    header = {"chains": [], "hold": {}, "reset_unload": {}}
    patterns = []
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            try:
                current = _read_line(fields, header, patterns, current)
            except (IndexError, ValueError) as error:
                raise ValueError(f"{path}:{number}: unparsed line '{line.strip()[:80]}' ({error})")
            if current == "END":
                break
    if "patterns" not in header or len(patterns) != header["patterns"]:
        raise ValueError(f"{path}: the file holds {len(patterns)} patterns, its header {header.get('patterns')}")
    for chain in header["chains"]:
        if len(header["reset_unload"].get(chain["index"], "")) != chain["length"]:
            raise ValueError(f"{path}: the reset unload of chain {chain['index']} is not {chain['length']} bits long")
    for pattern in patterns:
        for chain in header["chains"]:
            for key in ("load", "unload"):
                if len(pattern[key].get(chain["index"], "")) != chain["length"]:
                    raise ValueError(f"{path}: pattern {pattern['number']} {key} of chain {chain['index']} "
                                     f"is not {chain['length']} bits long")
        if len(pattern["input"]) != len(header["inputs"]) or len(pattern["output"]) != len(header["outputs"]):
            raise ValueError(f"{path}: pattern {pattern['number']} has the wrong number of input or output bits")
    return header, patterns


def _read_line(fields, header, patterns, current):
    """One line into the header or the current pattern; the pattern that
    follows it, or END."""
    key = fields[0]
    if key == "FORMAT":
        if " ".join(fields[1:]) != FORMAT:
            raise ValueError(f"format {' '.join(fields[1:])} is not {FORMAT}")
        header["format"] = FORMAT
    elif key in ("DESIGN", "CLOCK", "SCAN_ENABLE"):
        header[key.lower()] = fields[1]
    elif key == "HOLD":
        header["hold"] = {item.split("=")[0]: int(item.split("=")[1]) for item in fields[1:]}
    elif key == "CHAIN":
        header["chains"].append({"index": int(fields[1]), "scan_in": fields[2], "scan_out": fields[3],
                                 "length": int(fields[4]), "inversion": int(fields[5])})
    elif key == "CHAIN_TEST":
        if fields[1] != "0011" or len(fields) != 3:
            raise ValueError(f"chain test {' '.join(fields[1:])} is not 0011 with a reset pin")
        header["chain_test"] = fields[1]
        header["chain_reset"] = (fields[2].split("=")[0], int(fields[2].split("=")[1]))
    elif key == "RESET_UNLOAD":
        header["reset_unload"][int(fields[1])] = fields[2]
    elif key in ("INPUTS", "OUTPUTS"):
        header[key.lower()] = fields[2:]
        if len(fields) - 2 != int(fields[1]):
            raise ValueError(f"{key} counts {fields[1]} but names {len(fields) - 2}")
    elif key == "PATTERNS":
        header["patterns"] = int(fields[1])
    elif key == "PATTERN":
        current = {"number": int(fields[1]), "load": {}, "unload": {}, "input": "", "output": ""}
        patterns.append(current)
    elif key in ("LOAD", "UNLOAD"):
        current[key.lower()][int(fields[1])] = fields[2] if len(fields) > 2 else ""
    elif key in ("INPUT", "OUTPUT"):
        current[key.lower()] = fields[1] if len(fields) > 1 else ""
    elif key == "END":
        return "END"
    else:
        raise ValueError(f"no such key {key}")
    return current


def write_report(path, summary):
    rows = []
    for name in faultlib.CLASSES:
        collapsed, uncollapsed = summary["classes"][name]
        rows.append((name, collapsed, uncollapsed))
    with open(path, "w") as handle:
        handle.write(f"design                 {summary['name']}\n")
        handle.write(f"netlist                {summary['netlist']}\n")
        handle.write(f"chains                 {' and '.join(str(length) for length in summary['chains'])} "
                     f"flip-flops, {summary['lockups']} lockup latches\n")
        handle.write(f"masked flip-flops      {summary['masked_flops']}\n")
        handle.write(f"faults                 {summary['faults']} on cell pins, {summary['collapsed']} collapsed\n\n")
        handle.write(f"{'class':32s} {'collapsed':>10s} {'uncollapsed':>12s}\n")
        for name, collapsed, uncollapsed in rows:
            handle.write(f"{name:32s} {collapsed:10d} {uncollapsed:12d}\n")
        handle.write(f"{'all':32s} {summary['collapsed']:10d} {summary['faults']:12d}\n\n")
        proofs = summary["redundant_proofs"]
        handle.write("redundant by proof     " + ", ".join(f"{proofs[key][0]} by {key}" for key in sorted(proofs))
                     + " (collapsed)\n")
        enable = summary["enable_classes"]
        handle.write(f"scan enable faults     {summary['enable_faults']} acting in shift alone: {enable['shown']} shown "
                     f"by the chain test, {enable['blocked']} only with the SRAM outputs held, {enable['same inputs']} "
                     f"with data and scan inputs on one net, {enable['hidden']} not shown; {enable['outside']} "
                     f"acting on other pins in shift\n")
        search = summary["search"]
        handle.write(f"aborted searches       {search['retried']} at {summary['conflicts']} conflicts, retried at "
                     f"{summary['retry_conflicts']}: {search['retry_sat']} tests, {search['retry_unsat']} untestable, "
                     f"{summary['classes'][faultlib.ABORTED][0]} aborted again\n")
        if summary["preferred_bits"]:
            handle.write(f"preferred load bits    {summary['preferred_bits']}, held in "
                         f"{summary['patterns_with_preferred_bits']} of {summary['patterns']} patterns\n")
        handle.write(f"test coverage          {100 * summary['test_coverage_collapsed']:.2f}% collapsed, "
                     f"{100 * summary['test_coverage_uncollapsed']:.2f}% uncollapsed\n")
        handle.write(f"fault coverage         {100 * summary['fault_coverage_collapsed']:.2f}% collapsed, "
                     f"{100 * summary['fault_coverage_uncollapsed']:.2f}% uncollapsed\n")
        handle.write(f"patterns               {summary['patterns']} (random {summary['random_patterns']} tried, "
                     f"{summary['random_kept']} kept before compaction)\n")
        handle.write(f"tester time            {1000 * summary['tester_seconds']:.2f} ms at 25 MHz shift, "
                     f"with the chain test\n")
        handle.write(f"run time               {summary['run_seconds']:.1f} s\n")
