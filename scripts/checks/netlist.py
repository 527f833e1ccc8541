"""Structural netlist reader"""

import re

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBhHdD][0-9a-fA-FxXzZ_]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.=#])
  | (?P<other>.)
""", re.VERBOSE | re.DOTALL)


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []          # port names in header order
        self.direction = {}      # port name to input, output or inout
        self.ranges = {}         # declared name to (msb, lsb)
        self.instances = []      # (cell, name, {pin: [bits]})
        self.assigns = []        # ([left bits], [right bits])

    def bits(self, name):
        """Bits of a declared name, most significant first."""
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self, port):
        return self.bits(port)


def tokenize(text, path):
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        if kind == "other":
            line = text.count("\n", 0, match.start()) + 1
            raise NetlistError(f"{path}:{line}: unexpected character {match.group()!r}")
        value = match.group()
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        tokens.append((kind, value))
    return tokens


def constant_bits(text):
    """Bits of a sized constant such as 4'b0011, most significant first."""
    match = re.fullmatch(r"(\d*)'[sS]?([bBhHdD])([0-9a-fA-FxXzZ_]+)", text)
    if not match:
        raise NetlistError(f"unreadable constant {text}")
    width = int(match.group(1)) if match.group(1) else 32
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "")
    if base == "b":
        bits = list(digits)
    elif base == "h":
        bits = list("".join(format(int(digit, 16), "04b") for digit in digits))
    else:
        bits = list(format(int(digits), "b"))
    bits = (["0"] * width + bits)[-width:]
    return [f"1'b{bit}" for bit in bits]


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.position = 0
        self.path = path

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else (None, None)

    def take(self, expected=None):
        kind, value = self.peek()
        if kind is None:
            raise NetlistError(f"{self.path}: unexpected end of file")
        if expected is not None and value != expected:
            raise NetlistError(f"{self.path}: expected {expected!r}, found {value!r} near token {self.position}")
        self.position += 1
        return value

    def modules(self):
        found = {}
        while self.peek()[0] is not None:
            word = self.take()
            if word != "module":
                raise NetlistError(f"{self.path}: expected module, found {word!r}")
            module = self.module()
            found[module.name] = module
        return found

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def module(self):
        module = Module(self.take())
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                name = self.take()
                if name in ("input", "output", "inout"):
                    raise NetlistError(f"{self.path}: ANSI port lists are not read")
                module.ports.append(name)
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout", "wire"):
                self.declaration(module, word)
            elif word == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{self.path}: assign of {len(right)} bits to {len(left)}")
                module.assigns.append((left, right))
            else:
                self.instance(module, word)

    def declaration(self, module, kind):
        bounds = self.range() if self.peek()[1] == "[" else None
        while True:
            name = self.take()
            if bounds is not None:
                module.ranges[name] = bounds
            if kind != "wire":
                module.direction[name] = kind
            if self.take() == ";":
                return

    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        if kind == "constant":
            self.take()
            return constant_bits(value)
        if kind == "name":
            name = self.take()
            if self.peek()[1] == "[":
                self.take("[")
                high = int(self.take())
                if self.peek()[1] == ":":
                    self.take(":")
                    low = int(self.take())
                    self.take("]")
                    step = -1 if high >= low else 1
                    return [f"{name}[{index}]" for index in range(high, low + step, step)]
                self.take("]")
                return [f"{name}[{high}]"]
            return module.bits(name)
        raise NetlistError(f"{self.path}: unreadable expression at {value!r}")

    def instance(self, module, cell):
        if self.peek()[1] == "#":
            raise NetlistError(f"{self.path}: parameters on instance of {cell} are not read")
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))


def read_netlists(paths):
    """Modules of every file, by name."""
    modules = {}
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        for name, module in Parser(tokenize(text, path), path).modules().items():
            if name in modules:
                raise NetlistError(f"{path}: module {name} is defined twice")
            modules[name] = module
    return modules


class Design:
    """A flattened netlist: leaf instances with their pins on canonical nets."""

    def __init__(self, modules, top, pin_widths):
        self.modules = modules
        self.top = modules[top]
        self.parent = {}
        self.leaves = []         # (path, cell, {pin: [bits]})
        self.pin_widths = pin_widths
        self.flatten(self.top, "")
        for index, (path, cell, pins) in enumerate(self.leaves):
            self.leaves[index] = (path, cell, {pin: [self.find(bit) for bit in bits] for pin, bits in pins.items()})
        self.ports = {}
        for port in self.top.ports:
            for bit in self.top.port_bits(port):
                self.ports[bit] = (self.top.direction.get(port), self.find(bit))

    def find(self, net):
        root = net
        while root in self.parent:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first == second:
            return
        if first.startswith("1'b") and second.startswith("1'b"):
            raise NetlistError(f"constants {first} and {second} are joined")

        # Keep a constant, else the shorter and usually outer name, as the net's name
        if second.startswith("1'b") or (len(second) < len(first) and not first.startswith("1'b")):
            first, second = second, first
        self.parent[second] = first

    def flatten(self, module, prefix):
        def local(bit):
            return bit if bit.startswith("1'b") else prefix + bit

        for left, right in module.assigns:
            for target, source in zip(left, right):
                self.join(local(source), local(target))
        for cell, name, pins in module.instances:
            path = prefix + name
            if cell in self.modules:
                child = self.modules[cell]
                for pin, bits in pins.items():
                    if pin not in child.direction:
                        raise NetlistError(f"{path}: {cell} has no port {pin}")
                    inner = child.port_bits(pin)
                    if len(inner) != len(bits):
                        raise NetlistError(f"{path}/{pin}: {len(bits)} bits on a port of {len(inner)}")
                    for outer, port_bit in zip(bits, inner):
                        self.join(local(outer), path + "/" + port_bit)
                self.flatten(child, path + "/")
            else:
                width = self.pin_widths(cell)
                connected = {}
                for pin, bits in pins.items():
                    expected = width.get(pin, 1) if width is not None else len(bits)
                    if len(bits) not in (0, expected):
                        raise NetlistError(f"{path}/{pin}: {len(bits)} bits on a pin of {expected}")
                    connected[pin] = [local(bit) for bit in bits]
                self.leaves.append((path, cell, connected))
