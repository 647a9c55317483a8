"""Structural Verilog of gate-level netlists, bit by bit."""

import re
from pathlib import Path

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>\(\*|\*\)|[()\[\]{}:;,.=\#])
""", re.VERBOSE | re.DOTALL)


class NetlistError(Exception):
    pass


def tokens(text):
    position = 0
    found = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"line {line}: cannot read '{text[position:position + 20]}'")
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
        found.append((kind, value))
    return found


def constant_bits(text):
    """Bits of a sized constant, most significant first ('0', '1', 'x', 'z')."""
    match = re.fullmatch(r"(\d*)'[sS]?([bBhHdDoO])([0-9a-fA-FxXzZ_?]+)", text)
    if not match:
        value = int(text)
        return [b for b in format(value, "032b")]
    size = int(match.group(1)) if match.group(1) else 32
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower()
    if base == "d":
        bits = list(format(int(digits), "b")) if digits.isdigit() else ["x"]
    else:
        width = {"b": 1, "o": 3, "h": 4}[base]
        bits = []
        for digit in digits:
            if digit in "xz?":
                bits += ["z" if digit in "z?" else "x"] * width
            else:
                bits += list(format(int(digit, 16 if base == "h" else 8 if base == "o" else 2), f"0{width}b"))
    fill = bits[0] if bits and bits[0] in "xz" else "0"
    bits = [fill] * max(0, size - len(bits)) + bits
    return bits[len(bits) - size:]


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}

    def reference(self):
        """The instance's name as an identifier in SystemVerilog."""
        return identifier(self.name)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.aliases = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]

    def port_bits(self, direction=None):
        found = []
        for port in self.ports:
            if direction is None or self.direction.get(port) == direction:
                found += self.bits(port)
        return found


def identifier(name):
    """A net or instance name as SystemVerilog reads it, escaped where needed."""
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


class Parser:
    def __init__(self, items):
        self.items = items
        self.index = 0

    def peek(self, offset=0):
        if self.index + offset < len(self.items):
            return self.items[self.index + offset]
        return (None, None)

    def take(self, value=None):
        if self.index >= len(self.items):
            raise NetlistError("unexpected end of file")
        item = self.items[self.index]
        if value is not None and item[1] != value:
            raise NetlistError(f"expected '{value}', found '{item[1]}'")
        self.index += 1
        return item

    def skip_to(self, value):
        while self.take()[1] != value:
            pass

    def attribute(self):
        while self.peek()[1] == "(*":
            self.skip_to("*)")

    def integer(self):
        kind, value = self.take()
        if kind != "number":
            raise NetlistError(f"expected a number, found '{value}'")
        return int(value)

    def range(self):
        self.take("[")
        msb = self.integer()
        self.take(":")
        lsb = self.integer()
        self.take("]")
        return msb, lsb

    def expression(self, module):
        """The bits of an expression, most significant first."""
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                if self.peek()[1] == "}":
                    break
                if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                    count = self.integer()
                    self.take("{")
                    inner = self.expression(module)
                    self.take("}")
                    bits += inner * count
                else:
                    bits += self.expression(module)
                if self.peek()[1] == ",":
                    self.take(",")
            self.take("}")
            return bits
        if kind == "number":
            self.take()
            return ["1'b" + bit for bit in constant_bits(value)]
        if kind in ("name", "escaped"):
            self.take()
            if self.peek()[1] == "[":
                self.take("[")
                high = self.integer()
                if self.peek()[1] == ":":
                    self.take(":")
                    low = self.integer()
                    self.take("]")
                    step = -1 if high >= low else 1
                    return [f"{value}[{i}]" for i in range(high, low + step, step)]
                self.take("]")
                return [f"{value}[{high}]"]
            return module.bits(value)
        raise NetlistError(f"cannot read an expression at '{value}'")

    def module(self):
        self.take("module")
        module = Module(self.take()[1])
        if self.peek()[1] == "#":
            raise NetlistError(f"module {module.name}: parameters are not expected in a netlist")
        self.take("(")
        while self.peek()[1] != ")":
            kind, value = self.take()
            if kind in ("name", "escaped"):
                module.ports.append(value)
        self.take(")")
        self.take(";")
        while True:
            self.attribute()
            kind, value = self.peek()
            if value == "endmodule":
                self.take()
                return module
            if value in ("input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"):
                self.declaration(module)
            elif value == "assign":
                self.take()
                while True:
                    left = self.expression(module)
                    self.take("=")
                    right = self.expression(module)
                    if len(left) != len(right):
                        right = right[len(right) - len(left):] if len(right) > len(left) else \
                            ["1'b0"] * (len(left) - len(right)) + right
                    module.aliases += list(zip(left, right))
                    if self.peek()[1] != ",":
                        break
                    self.take(",")
                self.take(";")
            elif kind in ("name", "escaped"):
                self.instance(module)
            else:
                raise NetlistError(f"module {module.name}: cannot read '{value}'")

    def declaration(self, module):
        kind = self.take()[1]
        if self.peek()[1] in ("wire", "reg", "logic"):
            self.take()
        span = self.range() if self.peek()[1] == "[" else None
        while True:
            name = self.take()[1]
            if kind in ("input", "output", "inout"):
                module.direction[name] = kind
            if span is not None:
                module.ranges[name] = span
            if self.peek()[1] == "=":
                self.take("=")
                right = self.expression(module)
                module.aliases += list(zip(module.bits(name), right[-len(module.bits(name)):]))
            if self.peek()[1] != ",":
                break
            self.take(",")
        self.take(";")

    def instance(self, module):
        cell = self.take()[1]
        if self.peek()[1] == "#":
            self.take("#")
            depth = 0
            while True:
                value = self.take()[1]
                depth += value == "("
                depth -= value == ")"
                if depth == 0:
                    break
        instance = Instance(cell, self.take()[1])
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            bits = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            instance.pins[pin] = bits
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append(instance)


def read(paths):
    """Modules of one or more netlist files, by name."""
    modules = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        parser = Parser(tokens(text))
        while parser.peek()[0] is not None:
            parser.attribute()
            if parser.peek()[1] == "module":
                module = parser.module()
                modules[module.name] = module
            elif parser.peek()[1] == "`timescale":
                parser.take()
            else:
                raise NetlistError(f"{path}: cannot read '{parser.peek()[1]}' outside a module")
    return modules


def cell_directions(model_paths):
    """Pin directions of the cells and macros in the kit's Verilog models."""
    directions = {}
    for path in model_paths:
        text = Path(path).read_text(errors="replace")
        for match in re.finditer(r"^\s*module\s+(\w+)\s*(\(.*?\))?\s*;(.*?)^\s*endmodule", text, re.M | re.S):
            name, body = match.group(1), match.group(3)
            pins = {}
            header = match.group(2) or ""
            for ansi in re.finditer(r"\b(input|output|inout)\b[^,;()]*?(\w+)\s*(?=[,)])", header):
                pins[ansi.group(2)] = ansi.group(1)
            for line in re.finditer(r"^\s*(input|output|inout)\b([^;]*);", body, re.M):
                names = re.sub(r"\[[^\]]*\]|\b(wire|reg|logic)\b", " ", line.group(2))
                for pin in re.findall(r"\w+", names):
                    pins[pin] = line.group(1)
            directions[name] = pins
    return directions


def connections(module, directions):
    """Driver and readers of each net bit of a module: (instance, pin,
    position) for a cell's pin, (None, other net, 0) for an assign."""
    drivers = {}
    readers = {}
    for instance in module.instances:
        pins = directions.get(instance.cell, {})
        for pin, bits in instance.pins.items():
            for position, bit in enumerate(bits):
                if pins.get(pin) == "output":
                    drivers[bit] = (instance, pin, position)
                else:
                    readers.setdefault(bit, []).append((instance, pin, position))
    for left, right in module.aliases:
        readers.setdefault(right, []).append((None, left, 0))
        drivers.setdefault(left, (None, right, 0))
    return drivers, readers


def follow_forward(bit, readers, reached, reader):
    """Walks forward from a net bit through assigns and through the nets that
    reader(instance, pin) returns for each cell pin that reads a net on the
    way; reached(net) is called once for each net. Constants end a walk."""
    pending = [bit]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen or net.startswith("1'b"):
            continue
        seen.add(net)
        reached(net)
        for instance, pin, _ in readers.get(net, []):
            if instance is None:
                pending.append(pin)
            else:
                pending += reader(instance, pin)
