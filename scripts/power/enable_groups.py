#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# enable_groups.py : core_clk register groups by shared load enable
# -----------------------------------------------------------------------------
"""usage: enable_groups.py CORE.json CLOCK OUT_DIR

CORE.json is the flat core as elaborated (proc, opt_dff -nosdff) and
written by write_json. Writes into OUT_DIR:

  groups.json          the registers on CLOCK with an enable, grouped by the
                       enable bit and its polarity, those without one, the
                       register bits of every clock and the clock gates
  core_monitor.json    the same core with the cell u_enable_monitor, which
                       reads CLOCK, every group's enable and every gate's
                       enable and test enable
  enable_monitor.v     that cell, which counts the edges of CLOCK at which
                       each of them is active and prints the counts at the end
"""

import json
import re
import sys
from collections import Counter, defaultdict

REGISTERS = ("$adff", "$adffe", "$dff", "$dffe", "$aldff", "$aldffe", "$dffsr", "$dffsre")
ENABLED = ("$adffe", "$dffe", "$aldffe", "$dffsre")
GATE_PORTS = {"CLK", "GATE", "SCE", "GCLK"}
CONSTANTS = ("0", "1", "x", "z")
COMPARE = {"$eq": "==", "$ne": "!=", "$lt": "<", "$le": "<=", "$gt": ">", "$ge": ">="}
DEPTH = 6
LONGEST = 120


def fail(text):
    print(f"enable-groups: FAIL, {text}")
    sys.exit(1)


def negate(text):
    compared = re.fullmatch(r"(\S+) (==|!=) (\S+)", text)
    if compared:
        return f"{compared.group(1)} {'!=' if compared.group(2) == '==' else '=='} {compared.group(3)}"
    if text.startswith("!") and " " not in text:
        return text[1:]
    if text.startswith("!(") and text.endswith(")") and balanced(text[2:-1]):
        return text[2:-1]
    if " " in text and not (text.startswith("(") and text.endswith(")") and balanced(text[1:-1])):
        return f"!({text})"
    return f"!{text}"


def balanced(text):
    depth = 0
    for character in text:
        depth += {"(": 1, ")": -1}.get(character, 0)
        if depth < 0:
            return False
    return depth == 0


def constant_text(bits):
    value = int("".join(reversed(bits)), 2)
    return f"{len(bits)}'d{value}"


# A long condition is given by the signals it reads
def summary(text):
    text = re.sub(r"\d+'[bdh][0-9a-fA-F]+", "", text)
    names = re.findall(r"[A-Za-z_][\w.]*", text)
    return "a condition of " + ", ".join(sorted(set(names)))


# Runs of one wire's bits, most significant first, become a part select
def merge_selects(parts):
    merged = []
    for part in parts:
        if merged and part.endswith("]") and merged[-1].endswith("]"):
            base, _, index = part[:-1].rpartition("[")
            last_base, _, last_index = merged[-1][:-1].rpartition("[")
            high, _, low = last_index.partition(":")
            low = low or high
            if base == last_base and index.isdigit() and low.isdigit() and int(low) == int(index) + 1:
                merged[-1] = f"{base}[{high}:{index}]"
                continue
        merged.append(part)
    return merged


class Core:
    def __init__(self, module):
        self.names = defaultdict(list)
        self.drivers = {}
        for name, net in module["netnames"].items():
            bits = net["bits"]
            offset = net.get("offset", 0)
            for position, bit in enumerate(bits):
                index = offset + (len(bits) - 1 - position if net.get("upto") else position)
                self.names[bit].append((name, index, len(bits), bool(net.get("hide_name"))))
        for cell in module["cells"].values():
            for port, bits in cell["connections"].items():
                if cell.get("port_directions", {}).get(port) == "output":
                    for bit in bits:
                        self.drivers[bit] = cell

    # Every public name of one bit, shortest first
    def aliases(self, bit):
        found = set()
        for name, index, width, hidden in self.names.get(bit, []):
            if not hidden:
                found.add(name if width == 1 else f"{name}[{index}]")
        return sorted(found, key=lambda text: (len(text), text))

    def public(self, bit):
        names = self.aliases(bit)
        return names[0] if names else None

    def vector(self, bits, depth):
        parts = []
        constant = ""
        for bit in reversed(bits):
            if bit in CONSTANTS:
                constant += bit
                continue
            if constant:
                parts.append(f"{len(constant)}'b{constant}")
                constant = ""
            parts.append(self.bit(bit, depth))
        if constant:
            parts.append(f"{len(constant)}'b{constant}")
        parts = merge_selects(parts)
        return parts[0] if len(parts) == 1 else "{" + ", ".join(parts) + "}"

    def boolean(self, bits, depth):
        if len(bits) == 1:
            return self.bit(bits[0], depth)
        return f"{self.vector(bits, depth)} != 0"

    # A vector against a constant: a named vector stays whole, single bits
    # of several wires become a product (equal) or a sum
    def compare(self, bits, constant, equal, depth):
        if any(bit in CONSTANTS for bit in bits):
            return None
        texts = [self.bit(bit, depth) for bit in reversed(bits)]
        parts = merge_selects(texts)
        if len(parts) == 1 and len(bits) > 1:
            return f"{parts[0]} {'==' if equal else '!='} {constant_text(constant)}"
        if len(bits) == 1 and constant == ["1"]:
            return texts[0] if equal else negate(texts[0])
        if len(bits) == 1 and constant == ["0"]:
            return negate(texts[0]) if equal else texts[0]
        terms = [negate(text) if (value == "1") != equal else text for text, value in zip(texts, reversed(constant))]
        return "(" + (" & " if equal else " | ").join(terms) + ")"

    def bit(self, bit, depth):
        if bit in CONSTANTS:
            return f"1'b{bit}"
        name = self.public(bit)
        if name:
            return name
        cell = self.drivers.get(bit)
        if cell is None or depth <= 0:
            return "..."
        kind = cell["type"]
        ports = cell["connections"]
        depth -= 1
        if kind in ("$eq", "$ne") and all(one in CONSTANTS for one in ports["B"]):
            compared = self.compare(ports["A"], ports["B"], kind == "$eq", depth)
            if compared:
                return compared
        if kind in ("$reduce_or", "$reduce_bool", "$reduce_and"):
            terms = merge_selects([self.bit(one, depth) for one in reversed(ports["A"])])
            if len(terms) == 1 and len(ports["A"]) > 1:
                return f"{terms[0]} {'==' if kind == '$reduce_and' else '!='} {constant_text(['1' if kind == '$reduce_and' else '0'] * len(ports['A']))}"
            operator = " & " if kind == "$reduce_and" else " | "
            return terms[0] if len(terms) == 1 else "(" + operator.join(terms) + ")"
        if kind in ("$not", "$logic_not"):
            return negate(self.boolean(ports["A"], depth))
        if kind in ("$and", "$or", "$xor", "$logic_and", "$logic_or") and len(ports["Y"]) == 1:
            operator = {"$and": "&", "$logic_and": "&", "$or": "|", "$logic_or": "|", "$xor": "^"}[kind]
            return f"({self.boolean(ports['A'], depth)} {operator} {self.boolean(ports['B'], depth)})"
        if kind in COMPARE:
            return f"({self.vector(ports['A'], depth)} {COMPARE[kind]} {self.vector(ports['B'], depth)})"
        if kind == "$mux":
            select = self.bit(ports["S"][0], depth)
            return f"({select} ? {self.vector(ports['B'], depth)} : {self.vector(ports['A'], depth)})"
        return f"{kind[1:]}(...)"

    def condition(self, bit, polarity):
        text = self.bit(bit, DEPTH)
        if not polarity:
            text = negate(text)
        if text.startswith("(") and text.endswith(")") and balanced(text[1:-1]):
            text = text[1:-1]
        return text if len(text) <= LONGEST and "..." not in text else summary(text)


def main():
    if len(sys.argv) != 4:
        print(__doc__)
        sys.exit(2)
    path, clock, out = sys.argv[1:]
    try:
        with open(path) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"{path}: {error}")

    tops = [name for name, module in design["modules"].items() if module.get("attributes", {}).get("top")]
    if len(tops) != 1:
        fail(f"{path}: {len(tops)} top modules, one expected")
    module = design["modules"][tops[0]]
    if clock not in module["ports"]:
        fail(f"{path}: the top has no port {clock}")
    clock_bit = module["ports"][clock]["bits"][0]
    core = Core(module)

    # Clock gates, known by their pins
    gates = []
    gated = {}
    for name in sorted(module["cells"]):
        cell = module["cells"][name]
        if set(cell["connections"]) == GATE_PORTS:
            ports = cell["connections"]
            gates.append({"instance": name, "cell": cell["type"], "enable_bit": ports["GATE"][0],
                          "test_bit": ports["SCE"][0], "clock": core.public(ports["CLK"][0])})
            gated[ports["GCLK"][0]] = name

    # Registers by clock, and groups by enable on the clock
    groups = {}
    plain = []
    clocks = Counter()
    for name in sorted(module["cells"]):
        cell = module["cells"][name]
        if cell["type"] not in REGISTERS:
            continue
        register_clock = cell["connections"]["CLK"][0]
        width = len(cell["connections"]["Q"])
        if register_clock == clock_bit:
            clocks[clock] += width
        elif register_clock in gated:
            clocks[f"{gated[register_clock]}.GCLK"] += width
        else:
            clocks[core.public(register_clock) or str(register_clock)] += width
        if register_clock != clock_bit:
            continue
        bits = [core.aliases(bit) or [f"{name}[{index}]"] for index, bit in enumerate(cell["connections"]["Q"])]
        if cell["type"] not in ENABLED:
            plain.extend(bits)
            continue
        enable = cell["connections"]["EN"][0]
        if enable in CONSTANTS:
            fail(f"{path}: {name} on {clock} has the constant enable {enable}")
        polarity = int(str(cell["parameters"]["EN_POLARITY"]), 2) & 1
        group = groups.setdefault((enable, polarity), {
            "enable_bit": enable, "polarity": polarity, "enable": core.condition(enable, polarity),
            "enable_net": core.public(enable), "registers": []})
        group["registers"].extend(bits)
    if not groups:
        fail(f"{path}: no register on {clock} has an enable")

    # Widest first, then by the first register's name
    ordered = sorted(groups.values(), key=lambda group: (-len(group["registers"]), group["registers"][0][0]))
    for number, group in enumerate(ordered):
        group["index"] = number

    record = {"source": path, "clock": clock, "top": tops[0],
              "groups": [{key: group[key] for key in ("index", "enable", "enable_net", "polarity", "registers")}
                         for group in ordered],
              "plain": plain, "clocks": dict(sorted(clocks.items())),
              "gates": [{key: gate[key] for key in ("instance", "cell", "clock")} for gate in gates]}
    with open(f"{out}/groups.json", "w") as handle:
        json.dump(record, handle, indent=1)

    # The counting cell on the clock, every enable and every gate
    module["cells"]["u_enable_monitor"] = {
        "hide_name": 0, "type": "enable_monitor", "attributes": {},
        "parameters": {"GROUPS": format(len(ordered), "032b"), "GATES": format(max(len(gates), 1), "032b")},
        "port_directions": {"clk": "input", "enables": "input", "gate_enables": "input", "gate_tests": "input"},
        "connections": {"clk": [clock_bit],
                        "enables": [group["enable_bit"] for group in ordered],
                        "gate_enables": [gate["enable_bit"] for gate in gates] or ["0"],
                        "gate_tests": [gate["test_bit"] for gate in gates] or ["0"]},
    }
    with open(f"{out}/core_monitor.json", "w") as handle:
        json.dump({"creator": design.get("creator", ""), "modules": {tops[0]: module}}, handle)

    active = "".join(str(group["polarity"]) for group in reversed(ordered))
    with open(f"{out}/enable_monitor.v", "w") as handle:
        handle.write(MONITOR.replace("@GROUPS@", str(len(ordered))).replace("@ACTIVE@", active))

    print(f"enable-groups: {len(ordered)} groups of {sum(len(group['registers']) for group in ordered)} bits "
          f"with an enable and {len(plain)} bits without one on {clock}, {len(gates)} clock gates")


MONITOR = """\
// -----------------------------------------------------------------------------
// enable_monitor.v : clock edges at which each enable is active
// -----------------------------------------------------------------------------

module enable_monitor #(
    parameter GROUPS = 1,
    parameter GATES  = 1
) (
    input              clk,
    input [GROUPS-1:0] enables,
    input [GATES-1:0]  gate_enables,
    input [GATES-1:0]  gate_tests
);

    localparam [GROUPS-1:0] ACTIVE = @GROUPS@'b@ACTIVE@;

    longint edges = 0;
    longint loads [GROUPS];
    longint opens [GATES];

    initial begin
        foreach (loads[index])
            loads[index] = 0;
        foreach (opens[index])
            opens[index] = 0;
    end

    // An enable that is unknown counts as inactive.
    always @(posedge clk) begin
        edges <= edges + 1;
        for (int index = 0; index < GROUPS; index++)
            if (enables[index] === ACTIVE[index])
                loads[index] <= loads[index] + 1;
        for (int index = 0; index < GATES; index++)
            if ((gate_enables[index] | gate_tests[index]) === 1'b1)
                opens[index] <= opens[index] + 1;
    end

    final begin
        $display("ENABLE edges %0d", edges);
        foreach (loads[index])
            $display("ENABLE group %0d %0d", index, loads[index]);
        foreach (opens[index])
            $display("ENABLE gate %0d %0d", index, opens[index]);
    end

endmodule
"""


if __name__ == "__main__":
    main()
