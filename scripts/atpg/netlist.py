# -----------------------------------------------------------------------------
# netlist.py : flat Verilog netlist and DEF connectivity
# -----------------------------------------------------------------------------

import re

CONSTANT_NETS = {"0": "1'b0", "1": "1'b1"}


class Design:
    """Instances with their cell and pin nets, nets with their pins, and ports.

    A pin of a bus is named as in Liberty with its bit (A_DIN[3]), a net or
    port bit likewise (adc_data[3]). The two constants are the nets 1'b0 and
    1'b1."""

    def __init__(self, name):
        self.name = name
        self.instances = {}
        self.ports = {}
        self.port_order = []
        self.port_nets = {}

    def nets(self):
        loads = {}
        for instance, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                if net is not None:
                    loads.setdefault(net, []).append((instance, pin))
        return loads


# -----------------------------------------------------------------------------
# Verilog
# -----------------------------------------------------------------------------

VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=]")


def _verilog_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = VERILOG_TOKEN.findall(text)
    return [token[1:] if token.startswith("\\") else token for token in tokens]


def _constant_bits(token):
    match = re.fullmatch(r"(\d+)'([bBhHdD])([0-9a-fA-F_]+)", token)
    if not match:
        raise ValueError(f"unsupported constant {token}")
    width = int(match.group(1))
    base = {"b": 2, "h": 16, "d": 10}[match.group(2).lower()]
    value = int(match.group(3).replace("_", ""), base)
    return [CONSTANT_NETS[str((value >> bit) & 1)] for bit in range(width - 1, -1, -1)]


class _VerilogReader:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.position = 0
        self.path = path
        self.ranges = {}

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if expected is not None and token != expected:
            raise ValueError(f"{self.path}: expected '{expected}', found '{token}' near token {self.position}")
        self.position += 1
        return token

    def bits(self, name):
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    def expression(self):
        """The bits of a connection, most significant first."""
        token = self.peek()
        if token == "{":
            self.take("{")
            result = []
            while True:
                result.extend(self.expression())
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take("}")
                return result
        if token is not None and "'" in token:
            self.take()
            return _constant_bits(token)
        name = self.take()
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        return self.bits(name)

    def declaration(self, design, kind):
        self.take(kind)
        bounds = None
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            self.take(":")
            low = int(self.take())
            self.take("]")
            bounds = (high, low)
        while True:
            name = self.take()
            if bounds is not None:
                self.ranges[name] = bounds
            if kind in ("input", "output", "inout"):
                for bit in self.bits(name):
                    design.ports[bit] = kind
                    design.port_order.append(bit)
                    design.port_nets[bit] = bit
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def instance(self, design, cell, cells):
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            connection = [] if self.peek() == ")" else self.expression()
            self.take(")")
            library = cells.get(cell)
            if library is not None and pin in library.buses:
                width = library.buses[pin][1]
                if connection and len(connection) != width:
                    raise ValueError(f"{self.path}: {name}.{pin} has {len(connection)} bits, the cell's bus {width}")
                for index, net in enumerate(connection):
                    pins[f"{pin}[{width - 1 - index}]"] = net
            elif len(connection) > 1 and library is not None:
                raise ValueError(f"{self.path}: {name}.{pin} takes {len(connection)} bits")
            elif len(connection) > 1:
                for index, net in enumerate(connection):
                    pins[f"{pin}[{len(connection) - 1 - index}]"] = net
            else:
                pins[pin] = connection[0] if connection else None
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        if name in design.instances:
            raise ValueError(f"{self.path}: instance {name} appears twice")
        design.instances[name] = (cell, pins)


def read_verilog(path, cells, top=None):
    """The top module of a flat netlist, or the one named top. Assignments
    become buffers of a cell named 'assign'."""
    with open(path) as handle:
        tokens = _verilog_tokens(handle.read())
    modules = {}
    position = 0
    while position < len(tokens):
        if tokens[position] == "module":
            reader = _VerilogReader(tokens, path)
            reader.position = position + 1
            design = Design(reader.take())
            if reader.peek() == "(":
                depth = 0
                while True:
                    token = reader.take()
                    depth += token == "("
                    depth -= token == ")"
                    if depth == 0:
                        break
            reader.take(";")
            assigned = 0
            while reader.peek() != "endmodule":
                token = reader.peek()
                if token in ("input", "output", "inout", "wire", "reg", "tri"):
                    reader.declaration(design, token)
                elif token == "assign":
                    reader.take("assign")
                    target = reader.expression()
                    reader.take("=")
                    source = reader.expression()
                    reader.take(";")
                    if len(target) != len(source):
                        raise ValueError(f"{path}: assignment of {len(source)} bits to {len(target)}")
                    for left, right in zip(target, source):
                        design.instances[f"assign_{assigned}"] = ("assign", {"A": right, "X": left})
                        assigned += 1
                elif token is None:
                    raise ValueError(f"{path}: module {design.name} does not end")
                else:
                    reader.take()
                    reader.instance(design, token, cells)
            modules[design.name] = design
            position = reader.position + 1
        else:
            position += 1
    if not modules:
        raise ValueError(f"{path}: no module")
    if top is None:
        instantiated = {cell for design in modules.values() for cell, pins in design.instances.values()}
        tops = [name for name in modules if name not in instantiated]
        if len(tops) != 1:
            raise ValueError(f"{path}: the top module is not clear among {sorted(modules)}")
        top = tops[0]
    if top not in modules:
        raise ValueError(f"{path}: no module {top}")
    design = modules[top]
    for cell, pins in design.instances.values():
        if cell != "assign" and cell not in cells and cell in modules:
            raise ValueError(f"{path}: the netlist is not flat ({cell} is a module)")
    return design


# -----------------------------------------------------------------------------
# DEF
# -----------------------------------------------------------------------------

def _def_name(text):
    return re.sub(r"\\(.)", r"\1", text)


def read_def(path, cells):
    """Instances, port pins and net connectivity of a DEF, with the wiring
    left out. Cells without a Liberty view (fill, taps, bond pads) are kept
    with no pins."""
    design = Design(None)
    section = None
    net = None
    connections = []
    pending = []

    def finish_net():
        for instance, pin in connections:
            if instance == "PIN":
                design.port_nets[pin] = net
                continue
            if instance == "*":
                continue
            cell, pins = design.instances.get(instance, (None, None))
            if pins is None:
                raise ValueError(f"{path}: net {net} names the unknown instance {instance}")
            pins[pin] = net

    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("DESIGN "):
                    design.name = stripped.split()[1]
                elif stripped.startswith("COMPONENTS "):
                    section = "components"
                elif stripped.startswith("PINS "):
                    section = "pins"
                elif stripped.startswith("NETS ") or stripped.startswith("SPECIALNETS "):
                    section = "nets"
                continue
            if stripped.startswith("END "):
                if section == "nets" and net is not None:
                    finish_net()
                section = None
                net = None
                continue
            if section == "components":
                if stripped.startswith("- "):
                    fields = stripped.split()
                    design.instances[_def_name(fields[1])] = (fields[2], {})
            elif section == "pins":
                if stripped.startswith("- "):
                    pending = stripped.split()
                    name = _def_name(pending[1])
                    design.port_order.append(name)
                    design.ports[name] = None
                if "+ DIRECTION" in stripped:
                    direction = stripped.split("+ DIRECTION")[1].split()[0].lower()
                    design.ports[design.port_order[-1]] = direction
            elif section == "nets":
                if stripped.startswith("- "):
                    if net is not None:
                        finish_net()
                    fields = stripped.split(None, 2)
                    net = _def_name(fields[1])
                    connections = []
                    rest = fields[2] if len(fields) > 2 else ""
                    collecting = True
                elif net is None or not collecting:
                    continue
                else:
                    rest = stripped
                # Connections end at the first '+' or ';' of the net.
                cut = len(rest)
                for mark in ("+", ";"):
                    index = rest.find(mark)
                    if index >= 0:
                        cut = min(cut, index)
                for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest[:cut]):
                    connections.append((_def_name(instance), _def_name(pin)))
                if cut < len(rest):
                    collecting = False
    return design
