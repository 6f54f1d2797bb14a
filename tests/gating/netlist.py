"""Flat gate netlists and the cell views the checks read from Liberty."""

import re
from pathlib import Path


class NetlistError(Exception):
    pass


# Liberty

LIBERTY_ITEM = re.compile(
    r'/\*.*?\*/'
    r'|(?P<group>\w+)\s*\((?P<args>[^)]*)\)\s*\{'
    r'|(?P<close>\})'
    r'|(?P<attr>\w+)\s*:\s*(?P<value>"[^"]*"|[^;{}]*?)\s*;',
    re.S,
)


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.sequential = None
        self.clock_pin = None
        self.clock_inverted = False
        self.data_pin = None
        self.scan_in_pin = None
        self.scan_enable_pin = None
        self.clock_gate = False
        self.gate_enable_pin = None

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]

    def buffer_kind(self):
        """'buffer' or 'inverter' for a one-input combinational cell, else None."""
        if self.sequential or self.clock_gate:
            return None
        inputs = self.inputs()
        outputs = self.outputs()
        if len(inputs) != 1 or len(outputs) != 1:
            return None
        function = self.functions.get(outputs[0], "").replace(" ", "").replace("(", "").replace(")", "")
        if function == inputs[0]:
            return "buffer"
        if function == "!" + inputs[0]:
            return "inverter"
        return None


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = Path(path).read_text().replace("\\\n", " ")
        stack = []
        cell = None
        cell_level = 0
        for match in LIBERTY_ITEM.finditer(text):
            if match.group("close"):
                if stack and stack.pop()[0] == "cell":
                    cell = None
                continue
            if match.group("group"):
                kind = match.group("group")
                name = match.group("args").strip().strip('"')
                stack.append((kind, name))
                if kind == "cell":
                    cell = Cell(name)
                    cells[name] = cell
                    cell_level = len(stack)
                elif kind in ("ff", "latch") and cell is not None and len(stack) == cell_level + 1:
                    cell.sequential = kind
                elif kind == "pg_pin" and cell is not None:
                    cell.directions[name] = "supply"
                continue
            attr = match.group("attr")
            if attr is None or cell is None or any(kind == "test_cell" for kind, _ in stack):
                continue

            # Pin attributes count at the outer pin or bus group only
            value = match.group("value").strip().strip('"')
            kind = stack[-1][0]
            pin = stack[-1][1] if len(stack) == cell_level + 1 and kind in ("pin", "bus") else None
            if pin is not None:
                if attr == "direction":
                    cell.directions[pin] = value
                elif attr in ("function", "state_function"):
                    cell.functions[pin] = value
                elif attr == "nextstate_type" and value == "scan_in":
                    cell.scan_in_pin = pin
                elif attr == "nextstate_type" and value == "scan_enable":
                    cell.scan_enable_pin = pin
                elif attr == "clock_gate_enable_pin" and value == "true":
                    cell.gate_enable_pin = pin
                elif attr == "clock_gate_clock_pin" and value == "true":
                    cell.clock_pin = pin
            elif attr == "clock_gating_integrated_cell":
                cell.clock_gate = True
            elif kind in ("ff", "latch") and attr in ("clocked_on", "enable"):
                cell.clock_inverted = value.strip("() ").startswith("!")
                cell.clock_pin = value.strip("() ").lstrip("!")
            elif kind == "latch" and attr == "data_in":
                cell.data_pin = value
    for cell in cells.values():
        if cell.sequential and cell.data_pin is None and "D" in cell.directions:
            cell.data_pin = "D"
    return cells


# Verilog

TOKEN = re.compile(
    r"(?P<escaped>\\\S+)"
    r"|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)"
    r"|(?P<symbol>\S)"
)
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)


def identifier(token):
    return token[1:] if token.startswith("\\") else token


def constant_bits(text):
    if "'" not in text:
        return [f"<{bit}>" for bit in format(int(text), "032b")]
    size, _, rest = text.partition("'")
    rest = rest.lstrip("sS")
    base = rest[0].lower()
    digits = rest[1:].replace("_", "").lower()
    width = int(size) if size else 32
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(c * 4 if c in "xz" else format(int(c, 16), "04b") for c in digits)
    elif base == "o":
        bits = "".join(c * 3 if c in "xz" else format(int(c, 8), "03b") for c in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits.rjust(width, "0")[-width:]
    return [f"<{bit}>" for bit in bits]


class Instance:
    __slots__ = ("name", "cell", "pins")

    def __init__(self, name, cell, pins):
        self.name = name
        self.cell = cell
        self.pins = pins


class Netlist:
    """One flat module: ports, instances and nets, with assigns merged."""

    def __init__(self, path):
        self.path = str(path)
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.parent = {}
        text = COMMENT.sub(" ", Path(path).read_text())
        self.tokens = [m.group(m.lastgroup) for m in TOKEN.finditer(text)]
        self.position = 0
        self.parse()
        del self.tokens

    # Tokens
    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise NetlistError(f"{self.path}: expected {expected!r}, found {token!r} at token {self.position}")
        self.position += 1
        return token

    # Module
    def parse(self):
        modules = 0
        while self.peek() is not None:
            if self.take() == "module":
                modules += 1
                if modules > 1:
                    raise NetlistError(f"{self.path}: more than one module, the checks need a flat netlist")
                self.module = identifier(self.take())
                self.parse_module()
        if modules == 0:
            raise NetlistError(f"{self.path}: no module")

    def parse_module(self):
        while self.take() != ";":
            pass
        while True:
            token = self.take()
            if token == "endmodule":
                return
            if token in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.parse_declaration(token)
            elif token == "assign":
                left = self.parse_expression()
                self.take("=")
                right = self.parse_expression()
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{self.path}: assign of {len(right)} bits to {len(left)}")
                for a, b in zip(left, right):
                    self.union(a, b)
            else:
                self.parse_instance(token)

    def parse_range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def parse_declaration(self, kind):
        span = self.parse_range()
        while True:
            name = identifier(self.take())
            if span is not None:
                self.ranges[name] = span
            if kind in ("input", "output", "inout"):
                for bit in self.expand(name):
                    self.ports[bit] = kind
            token = self.take()
            if token == ";":
                return
            if token != ",":
                raise NetlistError(f"{self.path}: unexpected {token!r} in a declaration of {name}")

    def expand(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def parse_expression(self):
        token = self.take()
        if token == "{":
            bits = []
            if self.peek() and self.peek().isdigit() and self.tokens[self.position + 1] == "{":
                count = int(self.take())
                inner = self.parse_expression()
                self.take("}")
                return inner * count
            while True:
                bits.extend(self.parse_expression())
                token = self.take()
                if token == "}":
                    return bits
                if token != ",":
                    raise NetlistError(f"{self.path}: unexpected {token!r} in a concatenation")
        if token[0].isdigit() or token[0] == "'":
            return constant_bits(token)
        token = identifier(token)
        if self.peek() == "[":
            self.take("[")
            first = int(self.take())
            if self.peek() == ":":
                self.take(":")
                second = int(self.take())
                self.take("]")
                step = -1 if first >= second else 1
                return [f"{token}[{index}]" for index in range(first, second + step, step)]
            self.take("]")
            return [f"{token}[{first}]"]
        return self.expand(token)

    def parse_instance(self, cell):
        if self.peek() == "#":
            depth = 0
            while True:
                token = self.take()
                depth += token == "("
                depth -= token == ")"
                if token == ")" and depth == 0:
                    break
        name = identifier(self.take())
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.parse_expression() if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        self.instances.append(Instance(name, identifier(cell), pins))

    # Nets joined by assign
    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while bit != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def union(self, a, b):
        a = self.find(a)
        b = self.find(b)
        if a == b:
            return
        # A constant or a port names the joined net
        if b.startswith("<") or (b in self.ports and not a.startswith("<")):
            a, b = b, a
        self.parent[b] = a


class Graph:
    """Drivers and loads of every net of a netlist, by the cells' pin directions."""

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.drivers = {}
        self.loads = {}
        unknown = sorted({i.cell for i in netlist.instances if i.cell not in cells})
        if unknown:
            raise NetlistError(f"{netlist.path}: no Liberty view of {', '.join(unknown)}")
        for port, direction in netlist.ports.items():
            net = netlist.find(port)
            if direction == "input":
                self.drivers[net] = ("port", port)
            else:
                self.loads.setdefault(net, []).append(("port", port))
        for instance in netlist.instances:
            cell = cells[instance.cell]
            for pin, bits in instance.pins.items():
                direction = cell.directions.get(pin)
                if direction == "supply":
                    continue
                if direction is None:
                    raise NetlistError(f"{netlist.path}: {instance.cell} has no pin {pin} ({instance.name})")
                for index, bit in enumerate(bits):
                    net = netlist.find(bit)
                    member = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"
                    if direction == "output":
                        self.drivers[net] = (instance, member)
                    else:
                        self.loads.setdefault(net, []).append((instance, member))

    def net(self, instance, pin):
        bits = instance.pins.get(pin)
        if not bits or len(bits) != 1:
            return None
        return self.netlist.find(bits[0])

    def port_net(self, port):
        if port not in self.netlist.ports:
            raise NetlistError(f"{self.netlist.path}: no port {port}")
        return self.netlist.find(port)

    def clock_root(self, net):
        """Follow a clock net up through buffers, inverters and clock gates.

        Returns the source port (or None) and the clock gates passed, nearest first.
        """
        gates = []
        for _ in range(256):
            driver = self.drivers.get(net)
            if driver is None:
                return None, gates
            instance, pin = driver
            if instance == "port":
                return pin, gates
            cell = self.cells[instance.cell]
            if cell.clock_gate:
                gates.append(instance)
                net = self.net(instance, cell.clock_pin or "CLK")
            elif cell.buffer_kind():
                net = self.net(instance, cell.inputs()[0])
            else:
                return None, gates
        return None, gates


def sequential_instances(graph):
    return [i for i in graph.netlist.instances if graph.cells[i.cell].sequential]
