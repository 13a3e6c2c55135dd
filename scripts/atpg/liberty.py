# -----------------------------------------------------------------------------
# liberty.py : cell functions and pins from Liberty
# -----------------------------------------------------------------------------

import itertools
import re

# -----------------------------------------------------------------------------
# Groups and attributes
# -----------------------------------------------------------------------------

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def _strip(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return text.replace("\\\n", " ")


def parse(path):
    """The library group of a Liberty file, with nested groups and attributes."""
    with open(path) as handle:
        tokens = TOKEN.findall(_strip(handle.read()))
    root = Group("root", [])
    stack = [root]
    position = 0
    count = len(tokens)
    while position < count:
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        if token == ";":
            position += 1
            continue
        name = token
        following = tokens[position + 1] if position + 1 < count else ""
        if following == ":":
            value = tokens[position + 2]
            position += 3
            stack[-1].attrs[name] = value.strip('"')
            continue
        if following == "(":
            end = tokens.index(")", position + 2)
            args = [item.strip('"') for item in "".join(
                "\0" if item == "," else item for item in tokens[position + 2:end]).split("\0") if item]
            position = end + 1
            if position < count and tokens[position] == "{":
                group = Group(name, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position += 1
            else:
                stack[-1].attrs.setdefault(name, args)
            continue
        raise ValueError(f"{path}: unparsed Liberty text at '{name} {following}'")
    if len(stack) != 1:
        raise ValueError(f"{path}: unbalanced braces")
    libraries = root.find("library")
    if len(libraries) != 1:
        raise ValueError(f"{path}: expected one library group")
    return libraries[0]


# -----------------------------------------------------------------------------
# Boolean functions
# -----------------------------------------------------------------------------

# Liberty's precedence: inversion, then XOR, then AND, then OR.
EXPRESSION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]\.]*|[01]|[()!'^*&+|])")


def _tokens(text):
    items = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = EXPRESSION_TOKEN.match(text, position)
        if not match:
            raise ValueError(f"unparsed function '{text}'")
        items.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
            if position < len(text) and (text[position].isalnum() or text[position] in "(!_"):
                prior = items[-1]
                if prior not in ("!", "^", "*", "&", "+", "|", "("):
                    items.append("*")
    return items


class _Reader:
    def __init__(self, text):
        self.items = _tokens(text)
        self.position = 0
        self.text = text

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else None

    def take(self):
        item = self.peek()
        self.position += 1
        return item

    def expression(self):
        node = self.conjunction()
        while self.peek() in ("+", "|"):
            self.take()
            node = ("or", node, self.conjunction())
        return node

    def conjunction(self):
        node = self.exclusive()
        while self.peek() in ("*", "&"):
            self.take()
            node = ("and", node, self.exclusive())
        return node

    def exclusive(self):
        node = self.unary()
        while self.peek() == "^":
            self.take()
            node = ("xor", node, self.unary())
        return node

    def unary(self):
        item = self.take()
        if item == "!":
            node = ("not", self.unary())
        elif item == "(":
            node = self.expression()
            if self.take() != ")":
                raise ValueError(f"unbalanced function '{self.text}'")
        elif item in ("0", "1"):
            node = ("const", int(item))
        elif item is not None and re.match(r"[A-Za-z_]", item):
            node = ("var", item)
        else:
            raise ValueError(f"unparsed function '{self.text}'")
        while self.peek() == "'":
            self.take()
            node = ("not", node)
        return node


def parse_function(text):
    reader = _Reader(text)
    node = reader.expression()
    if reader.peek() is not None:
        raise ValueError(f"unparsed function '{text}'")
    return node


def variables(node, found=None):
    found = [] if found is None else found
    if node[0] == "var":
        if node[1] not in found:
            found.append(node[1])
    elif node[0] != "const":
        for child in node[1:]:
            variables(child, found)
    return found


def evaluate(node, values):
    kind = node[0]
    if kind == "var":
        return values[node[1]]
    if kind == "const":
        return node[1]
    if kind == "not":
        return 1 - evaluate(node[1], values)
    left = evaluate(node[1], values)
    right = evaluate(node[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def truth_table(node, inputs):
    """Bit m of the result is the function at minterm m (input k is bit k)."""
    table = 0
    for minterm in range(1 << len(inputs)):
        values = {name: (minterm >> index) & 1 for index, name in enumerate(inputs)}
        if evaluate(node, values):
            table |= 1 << minterm
    return table


def primes(table, count):
    """Prime implicants of a truth table, each as a list of (input, value)."""
    ones = [minterm for minterm in range(1 << count) if (table >> minterm) & 1]
    if not ones:
        return []
    # A cube is (care mask, values); merge pairs differing in one cared bit.
    full = (1 << count) - 1
    current = {(full, minterm) for minterm in ones}
    found = set()
    while current:
        merged = set()
        used = set()
        for (mask, value), (other_mask, other_value) in itertools.combinations(sorted(current), 2):
            if mask != other_mask:
                continue
            difference = value ^ other_value
            if difference and not difference & (difference - 1):
                merged.add((mask & ~difference, value & ~difference))
                used.add((mask, value))
                used.add((other_mask, other_value))
        found |= current - used
        current = merged
    result = []
    for mask, value in sorted(found):
        result.append([(index, (value >> index) & 1) for index in range(count) if (mask >> index) & 1])
    return result


# -----------------------------------------------------------------------------
# Cells
# -----------------------------------------------------------------------------

class Cell:
    """Pins and behaviour of one library cell.

    kind is one of: comb, flop, latch, clock_gate, macro, physical."""

    def __init__(self, name):
        self.name = name
        self.kind = "comb"
        self.inputs = []
        self.outputs = []
        self.functions = {}
        self.clock_pins = set()
        self.buses = {}
        self.flop = None
        self.latch = None
        self.gate = None


def _pin_direction(group):
    return group.attrs.get("direction", "").strip('"')


def _read_cell(group, macro):
    cell = Cell(group.args[0])
    for pin in group.find("pin"):
        direction = _pin_direction(pin)
        for name in pin.args:
            if direction == "input":
                cell.inputs.append(name)
            elif direction == "output":
                cell.outputs.append(name)
                if "function" in pin.attrs:
                    cell.functions[name] = pin.attrs["function"]
                elif "state_function" in pin.attrs:
                    cell.functions[name] = pin.attrs["state_function"]
            if pin.attrs.get("clock") == "true":
                cell.clock_pins.add(name)
    for bus in group.find("bus"):
        direction = _pin_direction(bus)
        width = None
        for member in bus.find("pin"):
            match = re.match(r".*\[(\d+):(\d+)\]$", member.args[0])
            if match:
                width = abs(int(match.group(1)) - int(match.group(2))) + 1
            if not direction:
                direction = _pin_direction(member)
        if width is None:
            width = len(bus.find("pin"))
        cell.buses[bus.args[0]] = (direction, width)
        if bus.attrs.get("clock") == "true":
            cell.clock_pins.add(bus.args[0])
    if macro:
        cell.kind = "macro"
        return cell
    flops = group.find("ff")
    latches = group.find("latch")
    if "clock_gating_integrated_cell" in group.attrs:
        cell.kind = "clock_gate"
        cell.gate = {"clock": next(pin for pin in group.find("pin") if pin.attrs.get("clock_gate_clock_pin") == "true").args[0],
                     "enable": next(pin for pin in group.find("pin") if pin.attrs.get("clock_gate_enable_pin") == "true").args[0],
                     "test": [pin.args[0] for pin in group.find("pin") if pin.attrs.get("clock_gate_test_pin") == "true"],
                     "output": next(pin for pin in group.find("pin") if pin.attrs.get("clock_gate_out_pin") == "true").args[0]}
        if not cell.gate["test"]:
            # The kit's gate with a test enable names it in its statetable
            # only: every other input beside the clock and the enable.
            cell.gate["test"] = [name for name in cell.inputs if name not in (cell.gate["clock"], cell.gate["enable"])]
    elif flops:
        ff = flops[0]
        cell.kind = "flop"
        cell.flop = {"state": ff.args[0], "state_n": ff.args[1] if len(ff.args) > 1 else None,
                     "next_state": ff.attrs.get("next_state"), "clocked_on": ff.attrs.get("clocked_on"),
                     "clear": ff.attrs.get("clear"), "preset": ff.attrs.get("preset"),
                     "scan_in": None, "scan_enable": None}
        for test in group.find("test_cell"):
            for pin in test.find("pin"):
                if pin.attrs.get("signal_type") == "test_scan_in":
                    cell.flop["scan_in"] = pin.args[0]
                elif pin.attrs.get("signal_type") == "test_scan_enable":
                    cell.flop["scan_enable"] = pin.args[0]
    elif latches:
        latch = latches[0]
        cell.kind = "latch"
        cell.latch = {"state": latch.args[0], "state_n": latch.args[1] if len(latch.args) > 1 else None,
                      "data_in": latch.attrs.get("data_in"), "enable": latch.attrs.get("enable"),
                      "clear": latch.attrs.get("clear"), "preset": latch.attrs.get("preset")}
    elif not cell.outputs:
        cell.kind = "physical"
    return cell


def read_cells(paths, macros=()):
    """Cells of several Liberty files by name. Files whose cells match one of
    the macro name patterns give black boxes with pins alone."""
    cells = {}
    for path in paths:
        library = parse(path)
        for group in library.find("cell"):
            name = group.args[0]
            macro = any(re.fullmatch(pattern, name) for pattern in macros)
            cells[name] = _read_cell(group, macro)
    return cells
