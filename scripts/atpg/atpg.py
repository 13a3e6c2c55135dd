# -----------------------------------------------------------------------------
# atpg.py : stuck-at patterns of a full-scan netlist
# -----------------------------------------------------------------------------

# python3 scripts/atpg/atpg.py --netlist FINAL.v --def FINAL.def --liberty LIB ... --library LIBFAULTSIM.so
#                              --out DIR [--chain-report TSV] [--mask PATTERN ...] [--seed N] [--threads N]

import argparse
import fnmatch
import json
import multiprocessing
import os
import re
import sys
import time

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import faults as faultlib
import liberty
import model as modellib
import netlist
import patterns as patternlib
from engine import FREE_MODE, FREE_TIES, OPEN_MACROS, UNMASK, Engine

CHECK = "atpg"


def fail(message):
    print(f"{CHECK}: FAIL, {message}")
    sys.exit(1)


class Clock:
    def __init__(self):
        self.start = time.time()
        self.last = self.start
        self.phases = []

    def mark(self, name):
        now = time.time()
        self.phases.append((name, now - self.last))
        print(f"{name}: {now - self.last:.1f} s", flush=True)
        self.last = now

    def total(self):
        return time.time() - self.start


# -----------------------------------------------------------------------------
# Search of one fault
# -----------------------------------------------------------------------------

def solve(engine, fault, mode, conflicts, solver_name, assumptions=None):
    """'sat' with the cube as {free net: bit}, 'unsat', 'abort' or 'none'
    (no observed point in reach)."""
    from pysat.solvers import Solver
    built = engine.cnf(fault, mode)
    if built is None:
        return "none", None
    clauses, sources, variables = built
    ends = numpy.flatnonzero(clauses == 0)
    flat = clauses.tolist()
    with Solver(name=solver_name) as solver:
        start = 0
        for end in ends.tolist():
            solver.add_clause(flat[start:end])
            start = end + 1
        solver.conf_budget(conflicts)
        literals = []
        if assumptions:
            for net, variable in sources.tolist():
                bit = assumptions.get(net)
                if bit is not None:
                    literals.append(variable if bit else -variable)
        verdict = solver.solve_limited(assumptions=literals)
        if verdict is None:
            return "abort", None
        if not verdict:
            return "unsat", None
        values = solver.get_model()
        cube = {}
        for net, variable in sources.tolist():
            cube[net] = 1 if values[variable - 1] > 0 else 0
        return "sat", cube


def classify_untestable(engine, fault, masks, conflicts, solver_name, reach=None):
    """The class of a fault that no capture in the test mode can show."""
    steps = [(OPEN_MACROS, faultlib.BLOCKED)]
    if masks:
        steps.append((OPEN_MACROS | UNMASK, faultlib.MASKED))
    steps.append((OPEN_MACROS | UNMASK | FREE_MODE, faultlib.TIED_MODE))
    steps.append((OPEN_MACROS | UNMASK | FREE_MODE | FREE_TIES, faultlib.TIED_CELL))
    reachable = False
    for mode, name in steps:
        if reach is not None and mode & FREE_MODE and not mode & FREE_TIES:
            # Where the constants alone stop the effect, the class follows
            # without a search of the whole circuit that they no longer cut.
            site = engine.faults[fault]
            if reach.reaches(site, {}) is False:
                return faultlib.REDUNDANT, "structure"
            if reach.reaches(site, reach.tie_constants) is False:
                return faultlib.TIED_CELL, None
            if reach.reaches(site, engine.model.constants) is False:
                return faultlib.TIED_MODE, None
        verdict, cube = solve(engine, fault, mode, conflicts, solver_name)
        if verdict == "sat":
            return name, None
        if verdict == "abort":
            return faultlib.ABORTED, None
        if verdict == "unsat":
            reachable = True
    # No observed point, SRAM input or masked flip-flop in its fan-out is a
    # proof as good as the solver's.
    return faultlib.REDUNDANT, "search" if reachable else "structure"


def prepare(netlist_path, def_path, liberty_paths, macros, masks, chain_report):
    """The design, its chains from the DEF checked against the netlist (and
    the stitching report, where one is given), and its capture model."""
    cells = liberty.read_cells(liberty_paths, macros=[macros])
    design = netlist.read_verilog(netlist_path, cells)
    layout = netlist.read_def(def_path, cells)
    mode = modellib.TestMode()
    mode.masks = list(masks)
    chains = modellib.trace_chains(layout, cells, mode)
    netlist_chains = modellib.trace_chains(design, cells, mode)
    modellib.compare_chains(chains, netlist_chains, "the DEF", "the netlist")
    if chain_report:
        report = modellib.read_chain_report(chain_report)
        for chain in chains:
            if report.get(chain.index) != chain.flops:
                raise modellib.ModelError(f"chain {chain.index} of the DEF differs from {chain_report}")
    model = modellib.build(design, cells, mode, chains)
    return design, cells, chains, model, mode


def fault_list(model):
    """Every fault, the collapsed representatives and the faults that the
    chain test is credited with."""
    every = faultlib.enumerate_faults(model)
    faultlib.place_faults(model, every)
    representatives = faultlib.collapse(model, every)
    faultlib.clock_rules(model, every)
    credited, enable_faults, opaque = faultlib.scan_rules(model, every)
    return every, representatives, credited, enable_faults, opaque


_search = None


def _search_fault(index, conflicts):
    """One fault in a worker: ('sat', cube) or (verdict, (class, proof)).
    The preferred load bits are asked for first and dropped where the fault
    needs another value."""
    engine, masks, solver_name, preferred, reach = _search
    site = engine.faults[index]
    if reach.reaches(site, engine.model.constants) is False:
        if reach.reaches(site, {}) is False:
            return "unsat", (faultlib.REDUNDANT, "structure")
        if reach.reaches(site, reach.tie_constants) is False:
            return "unsat", (faultlib.TIED_CELL, None)
        return "unsat", (faultlib.TIED_MODE, None)
    result, cube = solve(engine, index, 0, conflicts, solver_name, preferred)
    if result == "unsat" and preferred:
        result, cube = solve(engine, index, 0, conflicts, solver_name)
    if result == "sat":
        return result, cube
    if result == "abort":
        return result, (faultlib.ABORTED, None)
    return result, classify_untestable(engine, index, masks, conflicts, solver_name, reach)


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--macros", default="RM_.*")
    parser.add_argument("--library", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--chain-report")
    parser.add_argument("--mask", nargs="*", default=[])
    parser.add_argument("--prefer", nargs="*", default=[])
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--conflicts", type=int, default=20000)
    parser.add_argument("--retry-conflicts", type=int, default=200000)
    parser.add_argument("--random-stop", type=float, default=0.0001)
    parser.add_argument("--random-limit", type=int, default=128)
    parser.add_argument("--solver", default="cd19")
    parser.add_argument("--shift-ns", type=float, default=40.0)
    parser.add_argument("--name", default=None)
    arguments = parser.parse_args()
    clock = Clock()
    os.makedirs(arguments.out, exist_ok=True)
    for path in [arguments.netlist, arguments.def_file, arguments.library] + arguments.liberty + \
            ([arguments.chain_report] if arguments.chain_report else []):
        if not os.path.exists(path):
            fail(f"{path} does not exist, so the generator cannot run")

    # -------------------------------------------------------------------------
    # Netlist, chains and model
    # -------------------------------------------------------------------------
    try:
        design, cells, chains, model, mode = prepare(arguments.netlist, arguments.def_file, arguments.liberty,
                                                     arguments.macros, arguments.mask, arguments.chain_report)
    except (ValueError, OSError, modellib.ModelError) as error:
        fail(str(error))
    clock.mark("model")

    # -------------------------------------------------------------------------
    # Faults
    # -------------------------------------------------------------------------
    every, representatives, credited, enable_faults, opaque = fault_list(model)
    collapsed = [every[number] for number in representatives]
    verdict = {}
    proof = {}
    # A fault that the chain test finds is credited there even where the
    # capture cycle's constants hold its site, as for a scan enable pin at 0.
    for number in representatives:
        fault = every[number]
        if fault.kind == "clock":
            verdict[number] = fault.rule
            if fault.rule == faultlib.REDUNDANT:
                proof[number] = "rule"
        elif fault.kind == "none":
            # an input pin that no function of its cell reads
            verdict[number] = faultlib.REDUNDANT
            proof[number] = "structure"
        elif number not in credited and number not in enable_faults and number not in opaque:
            tied = faultlib.tied_by_constant(model, fault)
            if tied:
                verdict[number] = tied
    data = [number for number in representatives if every[number].kind in ("stem", "pin")]
    data_position = {number: index for index, number in enumerate(data)}
    clock.mark("faults")
    print(f"faults: {len(every)} on cell pins, {len(collapsed)} after collapsing, "
          f"{len(data)} in the capture model", flush=True)

    engine = Engine(model, [every[number] for number in data], arguments.library, arguments.threads)
    inputs = len(engine.free_nets)
    alive = numpy.array([0 if number in verdict else 1 for number in data], dtype=numpy.uint8)
    rng = numpy.random.default_rng(arguments.seed)
    kept = []

    # Load bits that every pattern takes unless its test needs the other
    # value, as a flip-flop that keeps the SRAM read registers holding.
    preferred = {}
    for item in " ".join(arguments.prefer).split():
        pattern, _, value = item.rpartition("=")
        if value not in ("0", "1") or not pattern:
            fail(f"the preferred load bit '{item}' is not PATTERN=0 or PATTERN=1")
        matcher = re.compile(fnmatch.translate(pattern))
        found = [flop for chain in chains for flop in chain.flops if matcher.match(flop)]
        if not found:
            fail(f"the preferred load bit pattern {pattern} matches no flip-flop of the chains")
        for flop in found:
            preferred[model.net_index[f"{flop}/state"]] = int(value)
    preferred_positions = {engine.free_position[net]: value for net, value in preferred.items()}

    def prefer(bits):
        for position, value in preferred_positions.items():
            bits[:, position] = value

    def run(bits):
        detected, one, zero = engine.simulate(bits, alive, dropping=True)
        useful = set()
        for index in numpy.flatnonzero(detected).tolist():
            word = int(detected[index])
            pattern = (word & -word).bit_length() - 1
            useful.add(pattern)
            verdict[data[index]] = faultlib.DETECTED
        for pattern in sorted(useful):
            kept.append(bits[pattern].copy())
        return len(numpy.flatnonzero(detected)), len(useful)

    # -------------------------------------------------------------------------
    # Random patterns
    # -------------------------------------------------------------------------
    random_batches = 0
    total = len(collapsed)
    while random_batches < arguments.random_limit:
        bits = rng.integers(0, 2, size=(64, inputs), dtype=numpy.uint8)
        prefer(bits)
        found, useful = run(bits)
        random_batches += 1
        if found < max(1, arguments.random_stop * total):
            break
    random_kept = len(kept)
    clock.mark("random")
    print(f"random: {random_batches * 64} patterns, {random_kept} kept, "
          f"{sum(1 for v in verdict.values() if v == faultlib.DETECTED)} faults detected", flush=True)

    # -------------------------------------------------------------------------
    # Chain test credit
    # -------------------------------------------------------------------------
    # A fault that holds a scan enable at its capture value changes no
    # capture, and is credited only where the chain test's simulation shows
    # it. One that the simulation shows only with the SRAM outputs held at 0
    # or 1 is blocked by them.
    enabled = {number: enable_faults[number] for number in representatives if number in enable_faults}

    def same_inputs(affected):
        """Flip-flops whose data and scan inputs share a net (a synchronizer's
        second stage, a pipeline stitched in its own order) shift alike with
        their scan enables at 0."""
        for flop, kind in affected.items():
            cell = cells[design.instances[flop][0]]
            pins = design.instances[flop][1]
            if kind != 0 or pins.get(modellib.data_pin(cell)) != pins.get(cell.flop["scan_in"]):
                return False
        return True
    shown, blocked, flush_cycles = faultlib.credit_enable_faults(model, engine, enabled, data_position,
                                                                 arguments.threads)
    enable_classes = {"shown": 0, "same inputs": 0, "blocked": 0, "hidden": 0, "outside": 0}
    for number in data:
        if not alive[data_position[number]]:
            continue
        if number in credited or number in shown:
            verdict[number] = faultlib.CHAIN
            enable_classes["shown"] += number in shown
        elif number in enabled:
            if same_inputs(enabled[number]):
                verdict[number] = faultlib.REDUNDANT
                proof[number] = "rule"
                enable_classes["same inputs"] += 1
            elif number in blocked:
                verdict[number] = faultlib.BLOCKED
                enable_classes["blocked"] += 1
            else:
                verdict[number] = faultlib.UNDETECTED
                enable_classes["hidden"] += 1
        elif number in opaque:
            verdict[number] = faultlib.UNDETECTED
            enable_classes["outside"] += 1
        else:
            continue
        alive[data_position[number]] = 0
    clock.mark("chain test")
    print(f"chain test: {len(shown)} of {len(enabled)} scan enable faults shown in {flush_cycles} cycles, "
          f"{len(blocked - shown)} only with the SRAM outputs held, {len(opaque)} acting on other pins in shift",
          flush=True)
    for number in representatives:
        if every[number].kind == "clock":
            continue
        if number in credited and number not in verdict:
            verdict[number] = faultlib.CHAIN

    # -------------------------------------------------------------------------
    # Deterministic search
    # -------------------------------------------------------------------------
    # Workers share the library's model through fork and search a round of
    # faults each time. Tests are merged into patterns where their inputs
    # agree, random-filled, and simulated against every fault still open.
    global _search
    reach = faultlib.Reach(model, [net for net, kind, label in engine.observed])
    _search = (engine, bool(mode.masks), arguments.solver, preferred, reach)
    pool = multiprocessing.get_context("fork").Pool(arguments.threads)
    partial = []
    status = {"sat": 0, "unsat": 0, "abort": 0, "none": 0, "missed": 0, "searched": 0,
              "retried": 0, "retry_sat": 0, "retry_unsat": 0}

    def flush():
        if not partial:
            return
        bits = rng.integers(0, 2, size=(len(partial), inputs), dtype=numpy.uint8)
        for row, (assigned, faults_of_row) in enumerate(partial):
            for position, bit in assigned.items():
                bits[row, position] = bit
            for position, value in preferred_positions.items():
                if position not in assigned:
                    bits[row, position] = value
            for number in faults_of_row:
                alive[data_position[number]] = 1
        run(bits)
        for assigned, faults_of_row in partial:
            for number in faults_of_row:
                if verdict.get(number) != faultlib.DETECTED:
                    status["missed"] += 1
                    verdict[number] = faultlib.UNDETECTED
                    alive[data_position[number]] = 0
        partial.clear()

    def search(queue, conflicts, counts):
        """Searches of the faults of queue still open, a window of them in
        flight so that one slow search holds up nothing else. Faults that a
        flushed pattern finds are not sent."""
        cursor = 0
        flight = {}
        window = 8 * arguments.threads
        while cursor < len(queue) or flight:
            while cursor < len(queue) and len(flight) < window:
                number = queue[cursor]
                cursor += 1
                if alive[data_position[number]]:
                    flight[number] = pool.apply_async(_search_fault, (data_position[number], conflicts))
            done = [number for number, task in flight.items() if task.ready()]
            if not done:
                next(iter(flight.values())).wait(0.01)
                continue
            for number in done:
                result, found = flight.pop(number).get()
                index = data_position[number]
                status["searched"] += 1
                counts[result] += 1
                alive[index] = 0
                if result != "sat":
                    verdict[number], proof[number] = found
                    continue
                assigned = {engine.free_position[net]: bit for net, bit in found.items()}
                placed = False
                for row in partial:
                    if all(row[0].get(position, bit) == bit for position, bit in assigned.items()):
                        row[0].update(assigned)
                        row[1].append(number)
                        placed = True
                        break
                if not placed:
                    if len(partial) == 64:
                        flush()
                    partial.append((dict(assigned), [number]))
        flush()

    search([number for number in data if alive[data_position[number]]], arguments.conflicts, status)
    clock.mark("search")
    print(f"search: {status['searched']} faults, {status['sat']} tests, {status['unsat']} untestable, "
          f"{status['abort']} aborted, {status['none']} out of reach, {status['missed']} tests that missed",
          flush=True)

    # An aborted fault is searched once more with a far larger limit.
    retry = [number for number in data if verdict.get(number) == faultlib.ABORTED]
    for number in retry:
        del verdict[number]
        proof.pop(number, None)
        alive[data_position[number]] = 1
    retry_counts = {"sat": 0, "unsat": 0, "abort": 0, "none": 0}
    search(retry, arguments.retry_conflicts, retry_counts)
    status["retried"] = len(retry)
    status["retry_sat"] = retry_counts["sat"]
    status["retry_unsat"] = retry_counts["unsat"] + retry_counts["none"]
    pool.close()
    pool.join()
    clock.mark("retry")
    print(f"retry: {len(retry)} aborted faults with {arguments.retry_conflicts} conflicts, {retry_counts['sat']} tests, "
          f"{retry_counts['unsat'] + retry_counts['none']} untestable, {retry_counts['abort']} aborted again",
          flush=True)

    # -------------------------------------------------------------------------
    # Compaction
    # -------------------------------------------------------------------------
    detected_faults = [data_position[number] for number in data if verdict.get(number) == faultlib.DETECTED]
    alive[:] = 0
    alive[detected_faults] = 1
    order = list(range(len(kept)))[::-1]
    needed = set()
    for start in range(0, len(order), 64):
        chunk = order[start:start + 64]
        bits = numpy.array([kept[index] for index in chunk], dtype=numpy.uint8)
        detected, one, zero = engine.simulate(bits, alive, dropping=True)
        for index in numpy.flatnonzero(detected).tolist():
            word = int(detected[index])
            needed.add(chunk[(word & -word).bit_length() - 1])
    lost = int(alive.sum())
    if lost:
        fail(f"{lost} faults that the patterns detected were not found again in compaction")
    final = [kept[index] for index in sorted(needed)]
    clock.mark("compaction")

    # -------------------------------------------------------------------------
    # Expected responses and the pattern file
    # -------------------------------------------------------------------------
    name = arguments.name or design.name
    responses = []
    for start in range(0, len(final), 64):
        bits = numpy.array(final[start:start + 64], dtype=numpy.uint8)
        alive[:] = 0
        detected, one, zero = engine.simulate(bits, alive, dropping=False)
        for row in range(len(bits)):
            responses.append(((one >> numpy.uint64(row)) & numpy.uint64(1), (zero >> numpy.uint64(row)) & numpy.uint64(1)))
    with open(os.path.join(arguments.out, "chains.tsv"), "w") as handle:
        handle.write("chain\tposition\tinstance\tload_inversion\tunload_inversion\tscan_pin\toutput_pin\n")
        for chain in chains:
            for position, flop in enumerate(chain.flops):
                cell = cells[design.instances[flop][0]]
                output = next(pin for pin in cell.outputs if cell.functions.get(pin) == cell.flop["state"])
                handle.write(f"{chain.index}\t{position}\t{flop}\t{chain.parity[position]}\t"
                             f"{patternlib.tail_parity(chain, position)}\t{cell.flop['scan_in']}\t{output}\n")
    pattern_path = os.path.join(arguments.out, "patterns.txt")
    patternlib.write(pattern_path, name, model, engine, final, responses, mode, modellib.reset_state(model))
    clock.mark("patterns")

    # -------------------------------------------------------------------------
    # Report
    # -------------------------------------------------------------------------
    for number in representatives:
        verdict.setdefault(number, faultlib.UNDETECTED)
    counts = {name: [0, 0] for name in faultlib.CLASSES}
    proofs = {}
    for number in representatives:
        counts[verdict[number]][0] += 1
        counts[verdict[number]][1] += every[number].members
        if verdict[number] == faultlib.REDUNDANT:
            item = proofs.setdefault(proof.get(number) or "search", [0, 0])
            item[0] += 1
            item[1] += every[number].members
    longest = max(len(chain.flops) for chain in chains)
    # Loads overlap unloads: each pattern takes a load and a capture cycle,
    # the last unload one load more, and the chain test twice the longest
    # chain.
    seconds = ((len(final) + 1) * (longest + 1) + 2 * longest) * arguments.shift_ns * 1e-9
    held = sum(1 for bits in final if all(bits[position] == value for position, value in preferred_positions.items()))
    summary = {"name": name, "netlist": os.path.abspath(arguments.netlist), "faults": len(every),
               "collapsed": len(collapsed), "classes": counts, "redundant_proofs": proofs, "patterns": len(final),
               "random_patterns": random_batches * 64, "random_kept": random_kept,
               "chains": [len(chain.flops) for chain in chains], "lockups": sum(len(c.lockups) for c in chains),
               "tester_seconds": seconds, "masked_flops": model.masked, "search": status,
               "enable_faults": len(enabled), "enable_faults_shown": len(shown), "enable_classes": enable_classes,
               "preferred_bits": len(preferred_positions), "patterns_with_preferred_bits": held,
               "run_seconds": clock.total(), "phases": clock.phases, "seed": arguments.seed,
               "conflicts": arguments.conflicts, "retry_conflicts": arguments.retry_conflicts}
    for index, weight in ((0, "collapsed"), (1, "uncollapsed")):
        everything = sum(value[index] for value in counts.values())
        detected = counts[faultlib.DETECTED][index] + counts[faultlib.CHAIN][index]
        untestable = sum(counts[name][index] for name in (faultlib.REDUNDANT, faultlib.TIED_MODE, faultlib.TIED_CELL))
        summary[f"test_coverage_{weight}"] = detected / max(1, everything - untestable)
        summary[f"fault_coverage_{weight}"] = detected / max(1, everything)
    with open(os.path.join(arguments.out, "summary.json"), "w") as handle:
        json.dump(summary, handle, indent=1)
    with open(os.path.join(arguments.out, "faults.txt"), "w") as handle:
        handle.write("class\tfault\tmembers\n")
        for number in representatives:
            fault = every[number]
            handle.write(f"{faultlib.SHORT[verdict[number]]}\t{fault.name()}\t{fault.members}\n")
    with open(os.path.join(arguments.out, "members.txt"), "w") as handle:
        handle.write("fault\trepresentative\n")
        for fault in every:
            handle.write(f"{fault.name()}\t{every[fault.representative].name()}\n")
    patternlib.write_report(os.path.join(arguments.out, "report.txt"), summary)
    print(open(os.path.join(arguments.out, "report.txt")).read(), end="")
    if status["missed"]:
        fail(f"{status['missed']} tests from the search did not detect their fault in simulation")
    print(f"{CHECK}: PASS, {len(final)} patterns, test coverage {100 * summary['test_coverage_collapsed']:.2f}% "
          f"and fault coverage {100 * summary['fault_coverage_collapsed']:.2f}% of {len(collapsed)} collapsed faults "
          f"in {clock.total():.0f} s")


if __name__ == "__main__":
    main()
