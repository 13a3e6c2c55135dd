# -----------------------------------------------------------------------------
# bench.py : simulator benches of the pattern file, and their verdicts
# -----------------------------------------------------------------------------

# python3 scripts/atpg/bench.py select PATTERNS --first N --drawn N --seed S --out FILE
# python3 scripts/atpg/bench.py serial PATTERNS NETLIST SELECTION DIR [--fault FAULT]
# python3 scripts/atpg/bench.py judge-serial CHECK DIR LOG [--expect-fail]
# python3 scripts/atpg/bench.py predict RUN_DIR SAMPLE SELECTION OUT --netlist ... (model arguments)
# python3 scripts/atpg/bench.py parallel PATTERNS CHAINS NETLIST PREDICTIONS DIR
# python3 scripts/atpg/bench.py judge-parallel CHECK PREDICTIONS LOG

import argparse
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import netlist as netlistlib
import patterns as patternlib

PERIOD_NS = 40.0


def fail(check, message):
    print(f"{check}: FAIL, {message}")
    sys.exit(1)


PORT_BITS = set()


def escaped(name):
    """A Verilog name, escaped where it is not a plain identifier. A bit of
    a port stays a bit select."""
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    if name in PORT_BITS:
        return name
    return f"\\{name} "


def port_groups(design):
    """Ports as (name, direction, msb, lsb or None) in declaration order."""
    groups = []
    seen = set()
    for bit in design.port_order:
        match = re.fullmatch(r"(.+)\[(\d+)\]", bit)
        base = match.group(1) if match else bit
        if base in seen:
            continue
        seen.add(base)
        bits = [int(re.fullmatch(r".+\[(\d+)\]", other).group(1)) for other in design.port_order
                if other.startswith(base + "[")]
        direction = design.ports[bit]
        groups.append((base, direction, max(bits) if bits else None, min(bits) if bits else None))
    return groups


def read_design(path):
    # Bus widths of cells do not matter for the ports; the kit's Liberty is
    # not needed to read the top's port list.
    design = netlistlib.read_verilog(path, {})
    PORT_BITS.update(bit for bit in design.port_order if "[" in bit)
    return design


def read_chains(path):
    chains = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["chain", "position", "instance", "load_inversion", "unload_inversion", "scan_pin", "output_pin"]:
            raise ValueError(f"{path} does not begin with the chain table's columns")
        for line in handle:
            chain, position, instance, load, unload, scan_pin, output_pin = line.rstrip("\n").split("\t")
            items = chains.setdefault(int(chain), [])
            if int(position) != len(items):
                raise ValueError(f"{path}: chain {chain} jumps to position {position}")
            items.append((instance, int(load), int(unload), scan_pin, output_pin))
    return chains


# -----------------------------------------------------------------------------
# Selection of patterns
# -----------------------------------------------------------------------------

def select(arguments):
    header, patterns = patternlib.read(arguments.patterns)
    count = len(patterns)
    first = list(range(min(arguments.first, count)))
    rest = list(range(len(first), count))
    drawn = sorted(random.Random(arguments.seed).sample(rest, min(arguments.drawn, len(rest))))
    with open(arguments.out, "w") as handle:
        handle.write(f"seed {arguments.seed}\n")
        handle.write("patterns " + " ".join(str(number) for number in first + drawn) + "\n")
    print(f"selected patterns {' '.join(str(number) for number in first + drawn)} of {count} (seed {arguments.seed})")


def read_selection(path):
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields and fields[0] == "patterns":
                return [int(item) for item in fields[1:]]
    raise ValueError(f"{path} names no patterns")


# -----------------------------------------------------------------------------
# Ports of the bench
# -----------------------------------------------------------------------------

def port_wiring(design, header, reset=False):
    """Declarations and drivers of the top's ports. With reset, the chain
    test's reset pin follows the bench's reset_now."""
    lines = []
    inputs = {name: index for index, name in enumerate(header["inputs"])}
    chains_in = {chain["scan_in"]: chain["index"] for chain in header["chains"]}
    hold = header["hold"]
    connections = []
    for base, direction, msb, lsb in port_groups(design):
        width = f"[{msb}:{lsb}] " if msb is not None else ""
        lines.append(f"  wire {width}{escaped(base)};")
        connections.append(f"    .{base}({escaped(base)})")
        if direction != "input":
            continue
        bits = [f"{base}[{bit}]" for bit in range(lsb, msb + 1)] if msb is not None else [base]
        for bit in bits:
            target = bit if msb is not None else escaped(base)
            if reset and bit == header["chain_reset"][0]:
                source = "reset_now"
            elif bit == header["clock"]:
                source = "clock"
            elif bit == header["scan_enable"]:
                source = "scan_enable"
            elif bit in chains_in:
                source = f"scan_bits[{chains_in[bit]}]"
            elif bit in inputs:
                source = f"inputs_now[{len(header['inputs']) - 1 - inputs[bit]}]"
            elif bit in hold:
                source = f"1'b{hold[bit]}"
            else:
                raise ValueError(f"input {bit} is neither held, free, a clock nor a scan input in the pattern file")
            lines.append(f"  assign {target} = {source};")
    outputs = ", ".join(escaped(name) for name in header["outputs"]) if header["outputs"] else "1'b0"
    lines.append(f"  wire [{max(1, len(header['outputs'])) - 1}:0] outputs_now = {{{outputs}}};")
    return lines, connections


def write_memories(directory, header, patterns, selection):
    """One file a field, one line a selected pattern, bits most significant
    first: chain strings are written with position 0 as the least
    significant bit, the input and output strings with their first name as
    the most significant."""
    def bits(text):
        return text[::-1]

    def care(text):
        return "".join("0" if char == "X" else "1" for char in text)

    def value(text):
        return text.replace("X", "0")

    files = {}
    for chain in header["chains"]:
        index = chain["index"]
        files[f"load{index}"] = [bits(patterns[number]["load"][index]) for number in selection]
        files[f"unload{index}"] = [bits(value(patterns[number]["unload"][index])) for number in selection]
        files[f"unload_care{index}"] = [bits(care(patterns[number]["unload"][index])) for number in selection]
    files["inputs"] = [patterns[number]["input"] or "0" for number in selection]
    files["outputs"] = [value(patterns[number]["output"]) or "0" for number in selection]
    files["outputs_care"] = [care(patterns[number]["output"]) or "0" for number in selection]
    for name, rows in files.items():
        with open(os.path.join(directory, f"{name}.mem"), "w") as handle:
            handle.write("".join(f"{row}\n" for row in rows))


# -----------------------------------------------------------------------------
# Serial bench: load, capture and unload through the chains
# -----------------------------------------------------------------------------

SERIAL = r"""`timescale 1ns/1ps
module atpg_bench;

  localparam int PATTERNS = @PATTERNS@;
  localparam int CHAINS   = @CHAINS@;
  localparam int SHIFTS   = @SHIFTS@;
  localparam int INPUTS   = @INPUTS@;
  localparam int OUTPUTS  = @OUTPUTS@;
  localparam real PERIOD_NS = @PERIOD@;

  logic clock = 1'b0;
  logic scan_enable = 1'b1;
  logic [CHAINS-1:0] scan_bits = '0;
  logic [INPUTS-1:0] inputs_now = '0;

@DECLARATIONS@

  @TOP@ dut (
@CONNECTIONS@
  );

@FAULT@

  always #(PERIOD_NS / 2.0) clock = ~clock;

  // ===========================================================================
  // Pattern data
  // ===========================================================================

@MEMORIES@
  logic [INPUTS-1:0]  inputs_mem   [PATTERNS];
  logic [OUTPUTS-1:0] outputs_mem  [PATTERNS];
  logic [OUTPUTS-1:0] outputs_care [PATTERNS];
  int numbers [PATTERNS] = '{@NUMBERS@};

  int mismatches = 0;
  int compared = 0;

  task automatic report(input int number, input string where, input int position, input logic expected, input logic seen);
    mismatches++;
    if (mismatches <= 20)
      $display("MISMATCH pattern %0d %s position %0d expected %b seen %b", number, where, position, expected, seen);
  endtask

  // ===========================================================================
  // Load, capture and unload
  // ===========================================================================

  // scan_in is driven and scan_out sampled at falling edges. After the
  // capture edge the last position of each chain is at scan_out, and each
  // shift brings the one before it. The next pattern's load goes in while
  // the last one's capture comes out.
  initial begin
    int position;
@READMEM@
    inputs_now = '0;
    for (int pattern = 0; pattern <= PATTERNS; pattern++) begin
      for (int shift = 0; shift < SHIFTS; shift++) begin
        @(negedge clock);
        scan_enable = 1'b1;
@SHIFT_BODY@
      end
      if (pattern == PATTERNS)
        break;
      @(negedge clock);
      scan_enable = 1'b0;
      inputs_now = inputs_mem[pattern];
      #(PERIOD_NS / 4.0);
      for (int bit_index = 0; bit_index < OUTPUTS; bit_index++)
        if (outputs_care[pattern][bit_index]) begin
          compared++;
          if (outputs_now[bit_index] !== outputs_mem[pattern][bit_index])
            report(numbers[pattern], "output", OUTPUTS - 1 - bit_index, outputs_mem[pattern][bit_index], outputs_now[bit_index]);
        end
      @(posedge clock);
    end
    $display("SUMMARY patterns %0d compared %0d mismatches %0d", PATTERNS, compared, mismatches);
    $finish;
  end

endmodule
"""


def serial(arguments):
    header, patterns = patternlib.read(arguments.patterns)
    design = read_design(arguments.netlist)
    selection = read_selection(arguments.selection)
    for number in selection:
        if number >= len(patterns):
            raise ValueError(f"pattern {number} is not in {arguments.patterns}")
    os.makedirs(arguments.dir, exist_ok=True)
    write_memories(arguments.dir, header, patterns, selection)
    declarations, connections = port_wiring(design, header)
    shifts = max(chain["length"] for chain in header["chains"])
    memories = []
    readmem = []
    body = []
    for chain in header["chains"]:
        index, length = chain["index"], chain["length"]
        memories.append(f"  logic [{length - 1}:0] load{index}_mem [PATTERNS];")
        memories.append(f"  logic [{length - 1}:0] unload{index}_mem [PATTERNS];")
        memories.append(f"  logic [{length - 1}:0] unload{index}_care [PATTERNS];")
        for name in (f"load{index}", f"unload{index}", f"unload_care{index}"):
            target = name.replace("unload_care", "unload") + ("_care" if "care" in name else "_mem")
            readmem.append(f'    $readmemb("{os.path.abspath(os.path.join(arguments.dir, name + ".mem"))}", {target});')
        scan_out = escaped(chain["scan_out"])
        # A shorter chain unloads in the first shifts and loads in the last.
        body.append(f"        if (shift < {length}) begin")
        body.append(f"          position = {length} - 1 - shift;")
        body.append(f"          if (pattern > 0 && unload{index}_care[pattern - 1][position]) begin")
        body.append("            compared++;")
        body.append(f"            if ({scan_out} !== unload{index}_mem[pattern - 1][position])")
        body.append(f"              report(numbers[pattern - 1], \"unload {index}\", position, unload{index}_mem[pattern - 1][position], {scan_out});")
        body.append("          end")
        body.append("        end")
        body.append(f"        if (shift >= SHIFTS - {length})")
        body.append(f"          scan_bits[{index}] = pattern < PATTERNS ? load{index}_mem[pattern][SHIFTS - 1 - shift] : 1'b0;")
        body.append("        else")
        body.append(f"          scan_bits[{index}] = 1'b0;")
    for name, target in (("inputs", "inputs_mem"), ("outputs", "outputs_mem"), ("outputs_care", "outputs_care")):
        readmem.append(f'    $readmemb("{os.path.abspath(os.path.join(arguments.dir, name + ".mem"))}", {target});')
    fault = ""
    if arguments.fault:
        net, value = arguments.fault.rsplit("=", 1)
        fault = f"  initial force dut.{hierarchical(net)} = 1'b{value};"
    text = SERIAL
    for key, value in {"PATTERNS": str(len(selection)), "CHAINS": str(len(header["chains"])), "SHIFTS": str(shifts),
                       "INPUTS": str(max(1, len(header["inputs"]))), "OUTPUTS": str(max(1, len(header["outputs"]))),
                       "PERIOD": f"{PERIOD_NS:.1f}", "DECLARATIONS": "\n".join(declarations), "TOP": design.name,
                       "CONNECTIONS": ",\n".join(connections), "FAULT": fault, "MEMORIES": "\n".join(memories),
                       "NUMBERS": ", ".join(str(number) for number in selection), "READMEM": "\n".join(readmem),
                       "SHIFT_BODY": "\n".join(body)}.items():
        text = text.replace(f"@{key}@", value)
    with open(os.path.join(arguments.dir, "atpg_bench.sv"), "w") as handle:
        handle.write(text)


def hierarchical(net):
    return escaped(net).rstrip() + " " if escaped(net).startswith("\\") else escaped(net)


def judge_serial(arguments):
    check = arguments.check
    if not os.path.exists(arguments.log):
        fail(check, f"{arguments.log} does not exist, so the check cannot run")
    summary = None
    mismatches = []
    with open(arguments.log) as handle:
        for line in handle:
            if line.startswith("SUMMARY "):
                summary = [int(item) for item in re.findall(r"\d+", line)]
            elif line.startswith("MISMATCH "):
                mismatches.append(line.strip())
    if summary is None:
        fail(check, f"the simulation ended without its summary, see {arguments.log}")
    patterns, compared, count = summary
    if compared == 0:
        fail(check, "no bit was compared")
    if count:
        first = mismatches[0][len("MISMATCH "):] if mismatches else "not shown"
        fail(check, f"{count} of {compared} compared bits differ in {patterns} patterns (first: {first})")
    print(f"{check}: PASS, {patterns} patterns loaded, captured and unloaded, {compared} bits compared, no mismatch")


# -----------------------------------------------------------------------------
# Fault sample and predictions
# -----------------------------------------------------------------------------

def predict(arguments):
    """The fault simulator's differences for a sample of faults: for each,
    the pattern that first finds it (if any) and the selected patterns."""
    import numpy
    import atpg
    from engine import Engine

    check = arguments.check
    design, cells, chains, model, mode = atpg.prepare(arguments.netlist, arguments.def_file, arguments.liberty,
                                                      arguments.macros, arguments.mask, None)
    every, representatives, credited, enable_faults, opaque = atpg.fault_list(model)
    by_name = {every[number].name(): number for number in representatives}
    classes = {}
    with open(os.path.join(arguments.run, "faults.txt")) as handle:
        handle.readline()
        for line in handle:
            short, name, members = line.rstrip("\n").split("\t")
            classes[name] = short
    if set(classes) != set(by_name):
        fail(check, "the fault list of the run differs from the one rebuilt from its netlist")
    header, patterns = patternlib.read(os.path.join(arguments.run, "patterns.txt"))
    selection = read_selection(arguments.selection)

    # A sample of faults that can be forced: stems on a named net, or pins.
    rng = random.Random(arguments.seed)
    detected = sorted(name for name, short in classes.items() if short == "DT")
    others = sorted(name for name, short in classes.items() if short != "DT")
    def usable(name):
        # A stem must be a net of the netlist: an open output has none.
        fault = every[by_name[name]]
        return fault.kind == "pin" or (fault.kind == "stem" and model.net_names[fault.net] in model.loads)
    detected = [name for name in detected if usable(name)]
    others = [name for name in others if usable(name)]
    half = arguments.count // 2
    sample = rng.sample(detected, min(half, len(detected))) + rng.sample(others, min(arguments.count - half, len(others)))
    numbers = [by_name[name] for name in sample]
    engine = Engine(model, [every[number] for number in numbers], arguments.library, 1)

    # The patterns back as free input bits
    inputs = {net: index for index, net in enumerate(engine.free_nets)}
    port_net = {port: model.net_index[model.design.port_nets[port]] for port in header["inputs"]}

    def bits_of(pattern):
        row = numpy.zeros(len(engine.free_nets), dtype=numpy.uint8)
        for index, port in enumerate(header["inputs"]):
            row[inputs[port_net[port]]] = int(pattern["input"][index])
        for chain in chains:
            text = pattern["load"][chain.index]
            for position, flop in enumerate(chain.flops):
                row[inputs[model.net_index[f"{flop}/state"]]] = int(text[position]) ^ chain.parity[position]
        return row

    first = {}
    alive = numpy.ones(len(numbers), dtype=numpy.uint8)
    for start in range(0, len(patterns), 64):
        chunk = patterns[start:start + 64]
        found, one, zero = engine.simulate(numpy.array([bits_of(pattern) for pattern in chunk]), alive, dropping=True)
        for index in numpy.flatnonzero(found).tolist():
            word = int(found[index])
            first[index] = start + (word & -word).bit_length() - 1
    runs = []
    for index, number in enumerate(numbers):
        chosen = [first[index]] if index in first else []
        chosen += [item for item in rng.sample(selection, min(3, len(selection))) if item not in chosen]
        runs.append((index, chosen))
    labels = [label for net, kind, label in engine.observed]
    with open(arguments.out, "w") as handle:
        handle.write(f"seed {arguments.seed}\n")
        for index, number in enumerate(numbers):
            fault = every[number]
            short = classes[fault.name()]
            net = model.net_names[fault.net] if fault.kind == "stem" else ""
            handle.write(f"fault {index} {short} {fault.kind} {fault.instance} {fault.pin} {fault.value} "
                         f"{net or '-'} {first.get(index, -1)}\n")
        for index, chosen in runs:
            for pattern_number in chosen:
                alive[:] = 0
                engine.simulate(numpy.array([bits_of(patterns[pattern_number])]), alive, dropping=False)
                detail = engine.detail(index)
                points = sorted(labels[point] for point in numpy.flatnonzero(detail).tolist())
                handle.write(f"run {index} {pattern_number} {len(points)} {' '.join(points)}\n")
    print(f"predicted {sum(len(chosen) for index, chosen in runs)} runs of {len(numbers)} faults "
          f"({sum(1 for name in sample if classes[name] == 'DT')} detected by capture)")


def target(arguments):
    """One fault of a class, on a net off the shift path, and the first
    pattern that finds it (pattern 0 for a class that no pattern finds)."""
    import numpy
    import atpg
    from engine import Engine

    check = arguments.check
    design, cells, chains, model, mode = atpg.prepare(arguments.netlist, arguments.def_file, arguments.liberty,
                                                      arguments.macros, arguments.mask, None)
    every, representatives, credited, enable_faults, opaque = atpg.fault_list(model)
    classes = {}
    with open(os.path.join(arguments.run, "faults.txt")) as handle:
        handle.readline()
        for line in handle:
            short, name, members = line.rstrip("\n").split("\t")
            classes[name] = short
    # Nets that reach a scan, clock, reset or scan enable pin, or lie on a
    # chain, could fail the shift as well as the capture.
    avoided = set(model.clock_nets)
    for chain in chains:
        for instance, pin in chain.path:
            avoided.add(design.instances[instance][1].get(pin))
    for instance, (cell_name, pins) in design.instances.items():
        cell = cells.get(cell_name)
        if cell is not None and cell.kind in ("flop", "latch", "clock_gate"):
            for pin, net in pins.items():
                if cell.kind != "flop" or pin != atpg.modellib.data_pin(cell):
                    avoided.add(net)
    candidates = []
    for number in representatives:
        fault = every[number]
        if classes.get(fault.name()) != arguments.fault_class or fault.kind != "stem":
            continue
        net = model.net_names[fault.net]
        if net in avoided or net not in model.loads or "/" in net:
            continue
        candidates.append(number)
    if not candidates:
        fail(check, f"no fault of class {arguments.fault_class} lies on a net off the shift path")
    chosen = random.Random(arguments.seed).choice(sorted(candidates))
    fault = every[chosen]
    pattern_number = 0
    if arguments.fault_class == "DT":
        header, patterns = patternlib.read(os.path.join(arguments.run, "patterns.txt"))
        engine = Engine(model, [fault], arguments.library, 1)
        inputs = {net: index for index, net in enumerate(engine.free_nets)}
        pattern_number = None
        for start in range(0, len(patterns), 64):
            rows = []
            for pattern in patterns[start:start + 64]:
                row = numpy.zeros(len(engine.free_nets), dtype=numpy.uint8)
                for index, port in enumerate(header["inputs"]):
                    row[inputs[model.net_index[design.port_nets[port]]]] = int(pattern["input"][index])
                for chain in chains:
                    text = pattern["load"][chain.index]
                    for position, flop in enumerate(chain.flops):
                        row[inputs[model.net_index[f"{flop}/state"]]] = int(text[position]) ^ chain.parity[position]
                rows.append(row)
            alive = numpy.ones(1, dtype=numpy.uint8)
            found, one, zero = engine.simulate(numpy.array(rows), alive, dropping=True)
            if found[0]:
                word = int(found[0])
                pattern_number = start + (word & -word).bit_length() - 1
                break
        if pattern_number is None:
            fail(check, f"no pattern of the run finds {fault.name()}, which the run counts as detected")
    os.makedirs(arguments.out, exist_ok=True)
    net = model.net_names[fault.net]
    with open(os.path.join(arguments.out, "selection.txt"), "w") as handle:
        handle.write(f"seed {arguments.seed}\npatterns {pattern_number}\n")
    with open(os.path.join(arguments.out, "fault.txt"), "w") as handle:
        handle.write(f"{net}={fault.value}\n")
    with open(os.path.join(arguments.out, "target.txt"), "w") as handle:
        handle.write(f"{fault.name()}\t{classes[fault.name()]}\t{net}\t{fault.value}\t{pattern_number}\n")
    print(f"fault {fault.name()} ({classes[fault.name()]}) on net {net}, pattern {pattern_number}")


def judge_forced(arguments):
    check = arguments.check
    name, short, net, value, pattern = open(os.path.join(arguments.dir, "target.txt")).read().rstrip("\n").split("\t")
    if not os.path.exists(arguments.log):
        fail(check, f"{arguments.log} does not exist, so the check cannot run")
    summary = None
    for line in open(arguments.log):
        if line.startswith("SUMMARY "):
            summary = [int(item) for item in re.findall(r"\d+", line)]
    if summary is None:
        fail(check, f"the simulation ended without its summary, see {arguments.log}")
    patterns, compared, count = summary
    if count == 0:
        fail(check, f"pattern {pattern} passed with {net} stuck at {value} ({name}, class {short}), "
                    f"{compared} bits compared")
    print(f"{check}: PASS, pattern {pattern} failed with {net} stuck at {value} ({name}): "
          f"{count} of {compared} compared bits differ")


def chain_sample(arguments):
    """Faults that the chain test is credited with, drawn with the seed,
    each as a net to force or a pin to tie."""
    import atpg

    check = arguments.check
    design, cells, chains, model, mode = atpg.prepare(arguments.netlist, arguments.def_file, arguments.liberty,
                                                      arguments.macros, arguments.mask, None)
    every, representatives, credited, enable_faults, opaque = atpg.fault_list(model)
    classes = {}
    with open(os.path.join(arguments.run, "faults.txt")) as handle:
        handle.readline()
        for line in handle:
            short, name, members = line.rstrip("\n").split("\t")
            classes[name] = short
    chosen = sorted(every[number].name() for number in representatives if classes.get(every[number].name()) == "DC")
    if not chosen:
        fail(check, "the run credits no fault to the chain test")
    by_name = {every[number].name(): every[number] for number in representatives}
    by_number = {every[number].name(): number for number in representatives}
    sample = random.Random(arguments.seed).sample(chosen, min(arguments.count, len(chosen)))
    with open(arguments.out, "w") as handle:
        handle.write(f"seed {arguments.seed}\n")
        for index, name in enumerate(sample):
            fault = by_name[name]
            cell = cells[design.instances[fault.instance][0]]
            net = design.instances[fault.instance][1].get(fault.pin)
            if fault.pin in cell.outputs and net is not None and net in model.loads:
                kind = "stem"
            else:
                kind, net = "pin", None
            credit = "flush" if by_number[name] in enable_faults else "rule"
            handle.write(f"fault {index} DC {kind} {fault.instance} {fault.pin} {fault.value} {net or '-'} -1 "
                         f"{credit}\n")
    print(f"drew {len(sample)} of {len(chosen)} faults credited to the chain test (seed {arguments.seed})")


FLUSH = r"""`timescale 1ns/1ps
module atpg_bench;

  localparam int CHAINS   = @CHAINS@;
  localparam int SHIFTS   = @SHIFTS@;
  localparam int INPUTS   = @INPUTS@;
  localparam int FAULTS   = @FAULTS@;
  localparam real PERIOD_NS = @PERIOD@;

  logic clock = 1'b0;
  logic scan_enable = 1'b1;
  logic [CHAINS-1:0] scan_bits = '0;
  logic [INPUTS-1:0] inputs_now = '0;
  int fault = -1;

@DECLARATIONS@

  @TOP@ dut (
@CONNECTIONS@
  );

  always #(PERIOD_NS / 2.0) clock = ~clock;

  task automatic place_fault(input int number);
    case (number)
@FORCE_FAULT@
      default: ;
    endcase
  endtask

  task automatic lift_fault(input int number);
    case (number)
@RELEASE_FAULT@
      default: ;
    endcase
  endtask

  // The chain test with each fault placed: 0011 repeated goes into every
  // chain for twice the longest chain, and from its own length on each
  // chain must return the sequence, after the known bits of its reset state
  // where the reset pulse ran. Only a known wrong bit counts, since an
  // unknown one could read right on the tester. Ahead of each fault the
  // chains are filled without it: with unknown bits, followed by the chain
  // test's reset pulse, where the fault's credit comes from the generator's
  // simulation of the chain test, which starts after that pulse, and with
  // the sequence where it comes from the rule, whose stopped shift holds
  // whatever the chain held.
  function automatic logic flush_bit(input int shift);
    return shift % 4 >= 2;
  endfunction

  int known_fill [FAULTS + 1] = '{@KNOWN_FILL@};
  logic reset_now = @RESET_HELD@;

  initial begin
    int wrong;
    int compared;
    for (int number = 0; number <= FAULTS; number++) begin
      for (int shift = 0; shift < SHIFTS; shift++) begin
        @(negedge clock);
        scan_bits = known_fill[number] ? {CHAINS{flush_bit(shift)}} : {CHAINS{1'bx}};
      end
      fault = number < FAULTS ? number : -1;
      place_fault(fault);
      if (!known_fill[number]) begin
        @(negedge clock);
        reset_now = @RESET_ACTIVE@;
        @(negedge clock);
        reset_now = @RESET_HELD@;
      end
      wrong = 0;
      compared = 0;
      // The reset state is read at the falling edge that ends the pulse,
      // before the first shift.
      for (int shift = 0; shift < 2 * SHIFTS; shift++) begin
        if (shift > 0 || known_fill[number])
          @(negedge clock);
@FLUSH_BODY@
        // a fault's run ends at its first wrong bit
        if (number < FAULTS && wrong > 0)
          break;
      end
      lift_fault(fault);
      if (number < FAULTS)
        $display("FAULT %0d compared %0d wrong %0d", number, compared, wrong);
      else
        $display("GOOD compared %0d wrong %0d", compared, wrong);
    end
    $display("SUMMARY faults %0d", FAULTS);
    $finish;
  end

endmodule
"""


def flush(arguments):
    header, patterns = patternlib.read(arguments.patterns)
    design = read_design(arguments.netlist)
    faults, runs = read_predictions(arguments.sample)
    os.makedirs(arguments.dir, exist_ok=True)
    edits = {}
    for index, fault in faults.items():
        if fault["kind"] == "pin":
            edits.setdefault((fault["instance"], fault["pin"]), []).append(index)
    write_faulty_netlist(arguments.netlist, os.path.join(arguments.dir, "netlist.v"), edits, faults)
    declarations, connections = port_wiring(design, header, reset=True)
    shifts = max(chain["length"] for chain in header["chains"])
    body = []
    for chain in header["chains"]:
        index, length, inversion = chain["index"], chain["length"], chain["inversion"]
        scan_out = escaped(chain["scan_out"])
        expected = f"flush_bit(shift - {length})" + (" ^ 1'b1" if inversion else "")
        # After the reset pulse the chain first returns its reset state, the
        # last position first.
        text = header["reset_unload"][index]
        known = "".join("0" if bit == "X" else "1" for bit in text)
        value = "".join("1" if bit == "1" else "0" for bit in text)
        declarations.append(f"  localparam logic [{length - 1}:0] RESET_KNOWN_{index} = {length}'b{known};")
        declarations.append(f"  localparam logic [{length - 1}:0] RESET_VALUE_{index} = {length}'b{value};")
        body.append(f"        if (shift < {length} && !known_fill[number] && RESET_KNOWN_{index}[shift]) begin")
        body.append("          compared++;")
        body.append(f"          if ({scan_out} !== 1'bx && {scan_out} !== RESET_VALUE_{index}[shift])")
        body.append("            wrong++;")
        body.append("        end")
        body.append(f"        if (shift >= {length}) begin")
        body.append("          compared++;")
        body.append(f"          if ({scan_out} !== 1'bx && {scan_out} !== ({expected}))")
        body.append("            wrong++;")
        body.append("        end")
        body.append(f"        scan_bits[{index}] = flush_bit(shift);")
    force_fault, release_fault = [], []
    for index, fault in sorted(faults.items()):
        if fault["kind"] == "stem":
            target = f"dut.{hierarchical(fault['net'])}"
            force_fault.append(f"      {index}: force {target}= 1'b{fault['value']};")
            release_fault.append(f"      {index}: release {target};")
    text = FLUSH
    for key, value in {"CHAINS": str(len(header["chains"])), "SHIFTS": str(shifts),
                       "INPUTS": str(max(1, len(header["inputs"]))), "FAULTS": str(len(faults)),
                       "PERIOD": f"{PERIOD_NS:.1f}", "DECLARATIONS": "\n".join(declarations), "TOP": design.name,
                       "CONNECTIONS": ",\n".join(connections), "FORCE_FAULT": "\n".join(force_fault),
                       "RELEASE_FAULT": "\n".join(release_fault), "FLUSH_BODY": "\n".join(body),
                       "KNOWN_FILL": ", ".join("1" if faults[index]["credit"] == "rule" else "0"
                                               for index in sorted(faults)) + ", 0",
                       "RESET_ACTIVE": f"1'b{header['chain_reset'][1]}",
                       "RESET_HELD": f"1'b{1 - header['chain_reset'][1]}"}.items():
        text = text.replace(f"@{key}@", value)
    with open(os.path.join(arguments.dir, "atpg_bench.sv"), "w") as handle:
        handle.write(text)


def judge_flush(arguments):
    check = arguments.check
    faults, runs = read_predictions(arguments.sample)
    if not os.path.exists(arguments.log):
        fail(check, f"{arguments.log} does not exist, so the check cannot run")
    results = {}
    summary = False
    good = None
    for line in open(arguments.log):
        fields = line.split()
        if fields and fields[0] == "FAULT":
            results[int(fields[1])] = (int(fields[3]), int(fields[5]))
        elif fields and fields[0] == "GOOD":
            good = (int(fields[2]), int(fields[4]))
        elif fields and fields[0] == "SUMMARY":
            summary = True
    if not summary or good is None:
        fail(check, f"the simulation ended without its summary, see {arguments.log}")
    if good[1] or not good[0]:
        fail(check, f"the chain test fails without a fault ({good[1]} of {good[0]} bits wrong)")
    missed = []
    for index, fault in sorted(faults.items()):
        if index not in results:
            fail(check, f"fault {index} has no result, see {arguments.log}")
        compared, mismatches = results[index]
        if mismatches == 0:
            missed.append(f"{fault['instance']}/{fault['pin']} sa{fault['value']}")
    if missed:
        fail(check, f"{len(missed)} of {len(faults)} faults credited to the chain test left it passing "
                    f"(first: {missed[0]})")
    print(f"{check}: PASS, each of {len(faults)} faults credited to the chain test made it return a wrong bit, "
          f"and it passes without a fault ({good[0]} bits compared)")


def read_predictions(path):
    faults = {}
    runs = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "fault":
                faults[int(fields[1])] = {"class": fields[2], "kind": fields[3], "instance": fields[4],
                                          "pin": fields[5], "value": int(fields[6]),
                                          "net": None if fields[7] == "-" else fields[7], "first": int(fields[8]),
                                          "credit": fields[9] if len(fields) > 9 else None}
            elif fields[0] == "run":
                runs.append((int(fields[1]), int(fields[2]), set(fields[4:4 + int(fields[3])])))
    return faults, runs


# -----------------------------------------------------------------------------
# Parallel bench: each flip-flop loaded and read in place
# -----------------------------------------------------------------------------

PARALLEL = r"""`timescale 1ns/1ps
module atpg_bench;

  localparam int INPUTS  = @INPUTS@;
  localparam int OUTPUTS = @OUTPUTS@;
  localparam int FLOPS   = @FLOPS@;
  localparam int RUNS    = @RUNS@;
  localparam real PERIOD_NS = @PERIOD@;

  logic clock = 1'b0;
  logic scan_enable = 1'b1;
  logic [@CHAINS@-1:0] scan_bits = '0;
  logic [INPUTS-1:0] inputs_now = '0;
  int fault = -1;

@DECLARATIONS@

  @TOP@ dut (
@CONNECTIONS@
  );

  logic [FLOPS-1:0]   state_mem    [RUNS];
  logic [FLOPS-1:0]   capture_mem  [RUNS];
  logic [FLOPS-1:0]   capture_care [RUNS];
  logic [INPUTS-1:0]  inputs_mem   [RUNS];
  logic [OUTPUTS-1:0] outputs_mem  [RUNS];
  logic [OUTPUTS-1:0] outputs_care [RUNS];
  int run_fault [RUNS] = '{@RUN_FAULTS@};
  int run_pattern [RUNS] = '{@RUN_PATTERNS@};
  logic [FLOPS-1:0] state_now;
  logic [FLOPS-1:0] captured;

  task automatic load_state();
@FORCE_SCAN@
  endtask

  task automatic free_state();
@RELEASE_SCAN@
  endtask

  task automatic read_state();
@READ_STATE@
  endtask

  task automatic place_fault(input int number);
    case (number)
@FORCE_FAULT@
      default: ;
    endcase
  endtask

  task automatic lift_fault(input int number);
    case (number)
@RELEASE_FAULT@
      default: ;
    endcase
  endtask

  // Each run loads every flip-flop through its scan input in one shift
  // clock, places the fault, captures once, lifts the fault and reads every
  // flip-flop in place, so that the capture alone is compared. The fault is
  // lifted before the read because a fault on an output net would otherwise
  // show in place of the captured state.
  initial begin
@READMEM@
    for (int run = 0; run < RUNS; run++) begin
      state_now = state_mem[run];
      scan_enable = 1'b1;
      load_state();
      #(PERIOD_NS / 2.0) clock = 1'b1;
      #(PERIOD_NS / 4.0) free_state();
      #(PERIOD_NS / 4.0) clock = 1'b0;
      scan_enable = 1'b0;
      inputs_now = inputs_mem[run];
      fault = run_fault[run];
      place_fault(fault);
      #(PERIOD_NS / 4.0);
      for (int bit_index = 0; bit_index < OUTPUTS; bit_index++)
        if (outputs_care[run][bit_index] && outputs_now[bit_index] !== outputs_mem[run][bit_index])
          $display("DIFF %0d %0d output %0d", run_fault[run], run_pattern[run], OUTPUTS - 1 - bit_index);
      #(PERIOD_NS / 4.0) clock = 1'b1;
      #(PERIOD_NS / 8.0) lift_fault(fault);
      #(PERIOD_NS / 8.0) read_state();
      for (int flop = 0; flop < FLOPS; flop++)
        if (capture_care[run][flop] && captured[flop] !== capture_mem[run][flop])
          $display("DIFF %0d %0d flop %0d", run_fault[run], run_pattern[run], flop);
      fault = -1;
      #(PERIOD_NS / 4.0) clock = 1'b0;
      $display("RUN %0d %0d", run_fault[run], run_pattern[run]);
    end
    $display("SUMMARY runs %0d", RUNS);
    $finish;
  end

endmodule
"""


def parallel(arguments):
    header, patterns = patternlib.read(arguments.patterns)
    chains = read_chains(arguments.chains)
    design = read_design(arguments.netlist)
    faults, runs = read_predictions(arguments.predictions)
    os.makedirs(arguments.dir, exist_ok=True)

    flops = [(chain, position) + item for chain in sorted(chains) for position, item in enumerate(chains[chain])]
    scan_nets = []
    q_nets = []
    for chain, position, instance, load, unload, scan_pin, output_pin in flops:
        cell, pins = design.instances[instance]
        scan_nets.append(pins.get(scan_pin))
        q_nets.append(pins.get(output_pin))
        if scan_nets[-1] is None or q_nets[-1] is None:
            raise ValueError(f"{instance} has no net on {scan_pin} or {output_pin}")

    # Faults on pins get a net of their own in a copy of the netlist, which
    # the bench drives to the stuck value while it places that fault.
    edits = {}
    for index, fault in faults.items():
        if fault["kind"] == "pin":
            edits.setdefault((fault["instance"], fault["pin"]), []).append(index)
    write_faulty_netlist(arguments.netlist, os.path.join(arguments.dir, "netlist.v"), edits, faults)

    rows = {"state": [], "capture": [], "capture_care": [], "inputs": [], "outputs": [], "outputs_care": []}
    for index, pattern_number in [(index, pattern) for index, pattern, points in runs]:
        pattern = patterns[pattern_number]
        state = []
        capture = []
        care = []
        for chain, position, instance, load, unload, scan_pin, output_pin in flops:
            state.append(str(int(pattern["load"][chain][position]) ^ load))
            value = pattern["unload"][chain][position]
            if value == "X":
                capture.append("0")
                care.append("0")
            else:
                capture.append(str(int(value) ^ unload))
                care.append("1")
        rows["state"].append("".join(state)[::-1])
        rows["capture"].append("".join(capture)[::-1])
        rows["capture_care"].append("".join(care)[::-1])
        rows["inputs"].append(pattern["input"] or "0")
        rows["outputs"].append(pattern["output"].replace("X", "0") or "0")
        rows["outputs_care"].append("".join("0" if char == "X" else "1" for char in pattern["output"]) or "0")
    readmem = []
    for name, target in (("state", "state_mem"), ("capture", "capture_mem"), ("capture_care", "capture_care"),
                         ("inputs", "inputs_mem"), ("outputs", "outputs_mem"), ("outputs_care", "outputs_care")):
        path = os.path.abspath(os.path.join(arguments.dir, f"{name}.mem"))
        with open(path, "w") as handle:
            handle.write("".join(f"{row}\n" for row in rows[name]))
        readmem.append(f'    $readmemb("{path}", {target});')

    declarations, connections = port_wiring(design, header)
    force_scan = [f"    force dut.{hierarchical(net)}= state_now[{index}];" for index, net in enumerate(scan_nets)]
    release_scan = [f"    release dut.{hierarchical(net)};" for net in scan_nets]
    read_state = [f"    captured[{index}] = dut.{hierarchical(net)};" for index, net in enumerate(q_nets)]
    force_fault = []
    release_fault = []
    for index, fault in sorted(faults.items()):
        if fault["kind"] == "stem":
            target = f"dut.{hierarchical(fault['net'])}"
            force_fault.append(f"      {index}: force {target}= 1'b{fault['value']};")
            release_fault.append(f"      {index}: release {target};")
    text = PARALLEL
    for key, value in {"INPUTS": str(max(1, len(header["inputs"]))), "OUTPUTS": str(max(1, len(header["outputs"]))),
                       "FLOPS": str(len(flops)), "RUNS": str(len(runs)), "PERIOD": f"{PERIOD_NS:.1f}",
                       "CHAINS": str(len(header["chains"])), "DECLARATIONS": "\n".join(declarations),
                       "TOP": design.name, "CONNECTIONS": ",\n".join(connections),
                       "RUN_FAULTS": ", ".join(str(index) for index, pattern, points in runs),
                       "RUN_PATTERNS": ", ".join(str(pattern) for index, pattern, points in runs),
                       "FORCE_SCAN": "\n".join(force_scan), "RELEASE_SCAN": "\n".join(release_scan),
                       "READ_STATE": "\n".join(read_state), "FORCE_FAULT": "\n".join(force_fault),
                       "RELEASE_FAULT": "\n".join(release_fault), "READMEM": "\n".join(readmem)}.items():
        text = text.replace(f"@{key}@", value)
    with open(os.path.join(arguments.dir, "atpg_bench.sv"), "w") as handle:
        handle.write(text)
    with open(os.path.join(arguments.dir, "flops.txt"), "w") as handle:
        handle.write("".join(f"{item[2]}\n" for item in flops))


def write_faulty_netlist(source, target, edits, faults):
    """A copy of the netlist in which each listed pin reads a net of its own,
    held at the fault's value while the bench places that fault."""
    with open(source) as handle:
        text = handle.read()
    added = []
    declared = []
    for (instance, pin), indices in edits.items():
        name = escaped(instance).strip()
        found = re.search(r"\s%s\s*\(" % re.escape(name), text)
        if not found:
            raise ValueError(f"instance {instance} is not in {source}")
        start = found.start()
        end = text.index(";", start)
        statement = text[start:end]
        match = re.search(r"\.%s\(\s*((?:\\\S+\s)|[^()\s]+)\s*\)" % re.escape(pin), statement)
        if not match:
            raise ValueError(f"pin {pin} of {instance} is not connected in {source}")
        original = match.group(1).strip()
        if original.startswith("\\"):
            original += " "
        wire = f"atpg_fault_{indices[0]}"
        statement = statement[:match.start()] + f".{pin}({wire})" + statement[match.end():]
        text = text[:start] + statement + text[end:]
        choice = "".join(f"atpg_bench.fault == {index} ? 1'b{faults[index]['value']} : " for index in indices)
        declared.append(f" wire {wire};\n")
        added.append(f" assign {wire} = {choice}{original};\n")
    position = text.rfind("endmodule")
    text = text[:position] + "".join(added) + text[position:]
    header = text.index(";", text.index("module")) + 1
    text = text[:header] + "\n" + "".join(declared) + text[header:]
    with open(target, "w") as handle:
        handle.write(text)


def judge_parallel(arguments):
    check = arguments.check
    faults, runs = read_predictions(arguments.predictions)
    flops = [line.strip() for line in open(arguments.flops)]
    if not os.path.exists(arguments.log):
        fail(check, f"{arguments.log} does not exist, so the check cannot run")
    seen = {}
    finished = set()
    summary = False
    outputs = patternlib.read(arguments.patterns)[0]["outputs"]
    with open(arguments.log) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "DIFF":
                fault, pattern = int(fields[1]), int(fields[2])
                label = flops[int(fields[4])] if fields[3] == "flop" else outputs[int(fields[4])]
                seen.setdefault((fault, pattern), set()).add(label)
            elif fields[0] == "RUN":
                finished.add((int(fields[1]), int(fields[2])))
            elif fields[0] == "SUMMARY":
                summary = True
    if not summary:
        fail(check, f"the simulation ended without its summary, see {arguments.log}")
    disagreements = []
    detected_agree = 0
    quiet_agree = 0
    for fault, pattern, predicted in runs:
        if (fault, pattern) not in finished:
            fail(check, f"run of fault {fault} with pattern {pattern} did not finish, see {arguments.log}")
        observed = seen.get((fault, pattern), set())
        if observed != predicted:
            extra = sorted(observed - predicted)[:3]
            missing = sorted(predicted - observed)[:3]
            disagreements.append(f"fault {fault} ({faults[fault]['instance']}/{faults[fault]['pin']} "
                                 f"sa{faults[fault]['value']}) pattern {pattern}: simulator only {extra}, "
                                 f"fault simulator only {missing}")
        elif predicted:
            detected_agree += 1
        else:
            quiet_agree += 1
    # The verdict of each fault over its runs
    verdicts = {}
    for fault, pattern, predicted in runs:
        verdicts.setdefault(fault, [False, False])
        verdicts[fault][0] |= bool(predicted)
        verdicts[fault][1] |= bool(seen.get((fault, pattern)))
    found = sum(1 for value in verdicts.values() if value[0])
    if disagreements:
        for line in disagreements[:10]:
            print(f"  {line}")
        fail(check, f"{len(disagreements)} of {len(runs)} runs differ between the simulator and the fault simulator "
                    f"(first: {disagreements[0]})")
    print(f"{check}: PASS, {len(faults)} faults in {len(runs)} runs agree point by point: {found} faults found "
          f"({detected_agree} runs with differences), {len(faults) - found} not found ({quiet_agree} quiet runs)")


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("select")
    command.add_argument("patterns")
    command.add_argument("--first", type=int, default=8)
    command.add_argument("--drawn", type=int, default=8)
    command.add_argument("--seed", type=int, default=1)
    command.add_argument("--out", required=True)
    command = commands.add_parser("serial")
    command.add_argument("patterns")
    command.add_argument("netlist")
    command.add_argument("selection")
    command.add_argument("dir")
    command.add_argument("--fault")
    command = commands.add_parser("judge-serial")
    command.add_argument("check")
    command.add_argument("log")
    command = commands.add_parser("predict")
    command.add_argument("check")
    command.add_argument("run")
    command.add_argument("selection")
    command.add_argument("out")
    command.add_argument("--netlist", required=True)
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--liberty", nargs="+", required=True)
    command.add_argument("--macros", default="RM_.*")
    command.add_argument("--mask", nargs="*", default=[])
    command.add_argument("--library", required=True)
    command.add_argument("--count", type=int, default=200)
    command.add_argument("--seed", type=int, default=1)
    command = commands.add_parser("target")
    command.add_argument("check")
    command.add_argument("run")
    command.add_argument("out")
    command.add_argument("--class", dest="fault_class", default="DT")
    command.add_argument("--seed", type=int, default=1)
    command.add_argument("--netlist", required=True)
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--liberty", nargs="+", required=True)
    command.add_argument("--macros", default="RM_.*")
    command.add_argument("--mask", nargs="*", default=[])
    command.add_argument("--library", required=True)
    command = commands.add_parser("judge-forced")
    command.add_argument("check")
    command.add_argument("dir")
    command.add_argument("log")
    command = commands.add_parser("chain-sample")
    command.add_argument("check")
    command.add_argument("run")
    command.add_argument("out")
    command.add_argument("--count", type=int, default=8)
    command.add_argument("--seed", type=int, default=1)
    command.add_argument("--netlist", required=True)
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--liberty", nargs="+", required=True)
    command.add_argument("--macros", default="RM_.*")
    command.add_argument("--mask", nargs="*", default=[])
    command.add_argument("--library", required=True)
    command = commands.add_parser("flush")
    command.add_argument("patterns")
    command.add_argument("netlist")
    command.add_argument("sample")
    command.add_argument("dir")
    command = commands.add_parser("judge-flush")
    command.add_argument("check")
    command.add_argument("sample")
    command.add_argument("log")
    command = commands.add_parser("parallel")
    command.add_argument("patterns")
    command.add_argument("chains")
    command.add_argument("netlist")
    command.add_argument("predictions")
    command.add_argument("dir")
    command = commands.add_parser("judge-parallel")
    command.add_argument("check")
    command.add_argument("patterns")
    command.add_argument("predictions")
    command.add_argument("flops")
    command.add_argument("log")
    arguments = parser.parse_args()
    check = getattr(arguments, "check", "atpg")
    try:
        {"select": select, "serial": serial, "judge-serial": judge_serial, "predict": predict, "target": target,
         "judge-forced": judge_forced, "chain-sample": chain_sample, "flush": flush, "judge-flush": judge_flush,
         "parallel": parallel,
         "judge-parallel": judge_parallel}[arguments.command](arguments)
    except (ValueError, OSError, KeyError) as error:
        fail(check, str(error))


if __name__ == "__main__":
    main()
