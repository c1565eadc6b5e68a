# Gate netlist reader

import re

TOKEN = re.compile(r"""
    (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;:.=#])
  | (?P<space>\s+)
  | (?P<other>.)
""", re.VERBOSE | re.DOTALL)


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = []
        self.assigns = []


class Instance:
    def __init__(self, master, name, connections):
        self.master = master
        self.name = name
        self.connections = connections


def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("comment", "space"):
            continue
        if kind == "other" and match.group() == "`":
            raise NetlistError("compiler directives are not expected in a netlist")
        value = match.group()
        if kind == "escaped":
            value = value[1:]
        tokens.append((kind, value))
    return tokens


class Parser:
    def __init__(self, tokens, source):
        self.tokens = tokens
        self.position = 0
        self.source = source

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index][1] if index < len(self.tokens) else None

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            raise NetlistError(f"{self.source}: unexpected end of file")
        value = self.tokens[self.position][1]
        if expected is not None and value != expected:
            raise NetlistError(f"{self.source}: expected '{expected}', found '{value}' at token {self.position}")
        self.position += 1
        return value

    def skip_to(self, symbol):
        while self.take() != symbol:
            pass

    def range_width(self):
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return abs(high - low) + 1, high, low

    # Read one net reference, a bit select or a constant
    def reference(self):
        value = self.take()
        if self.peek() == "[":
            self.take("[")
            index = self.take()
            if self.peek() == ":":
                self.take(":")
                low = self.take()
                self.take("]")
                return [f"{value}[{bit}]" for bit in bit_range(int(index), int(low))]
            self.take("]")
            return [f"{value}[{index}]"]
        return [value]

    def expression(self):
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression())
                if self.take() == "}":
                    return bits
        if self.peek() == ")":
            return []
        return self.reference()

    def declaration(self, module, kind):
        width = 1
        bounds = None
        while self.peek() in ("wire", "reg", "signed"):
            self.take()
        if self.peek() == "[":
            width, high, low = self.range_width()
            bounds = (high, low)
        while True:
            name = self.take()
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
                module.widths[name] = (width, bounds)
            if self.take() == ";":
                return

    def module(self):
        self.take("module")
        module = Module(self.take())
        if self.peek() == "#":
            raise NetlistError(f"{self.source}: parameters on module {module.name} are not expected")
        self.take("(")
        while self.peek() != ")":
            token = self.take()
            if token != ",":
                module.ports.append(token)
        self.take(")")
        self.take(";")
        while True:
            token = self.peek()
            if token == "endmodule":
                self.take()
                return module
            if token in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                self.take()
                self.declaration(module, token)
            elif token == "assign":
                self.take()
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{self.source}: assign of unequal widths in {module.name}")
                module.assigns.extend(zip(left, right))
            else:
                module.instances.append(self.instance())

    def instance(self):
        master = self.take()
        if self.peek() == "#":
            raise NetlistError(f"{self.source}: parameters on instance of {master} are not expected")
        name = self.take()
        self.take("(")
        connections = {}
        while self.peek() != ")":
            if self.take() == ",":
                continue
            pin = self.take()
            self.take("(")
            connections[pin] = self.expression()
            self.take(")")
        self.take(")")
        self.take(";")
        return Instance(master, name, connections)


def bit_range(high, low):
    step = -1 if high >= low else 1
    return list(range(high, low + step, step))


def read_netlist(path):
    with open(path) as source:
        tokens = tokenize(source.read())
    parser = Parser(tokens, path)
    modules = {}
    while parser.peek() is not None:
        if parser.peek() != "module":
            raise NetlistError(f"{path}: expected a module, found '{parser.peek()}'")
        module = parser.module()
        modules[module.name] = module
    if not modules:
        raise NetlistError(f"{path}: no module")
    return modules


# Read pin directions of cell and macro models
# The kit's cells declare directions in their bodies and the macro models in their headers, so both are read.
def read_directions(paths):
    directions = {}
    header = re.compile(r"\b(input|output|inout)\b(?:\s+(?:wire|reg|logic))?(?:\s*\[[^\]]*\])?\s*([^;]*?)(?=[;)]|\b(?:input|output|inout)\b)",
                        re.DOTALL)
    for path in paths:
        with open(path) as source:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", "", source.read(), flags=re.DOTALL)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.DOTALL):
            pins = directions.setdefault(match.group(1), {})
            for declaration in header.finditer(match.group(2)):
                for name in re.findall(r"[A-Za-z_]\w*", declaration.group(2)):
                    if name not in ("wire", "reg", "logic"):
                        pins.setdefault(name, declaration.group(1))
    return directions


def port_bits(module, port):
    width, bounds = module.widths[port]
    if bounds is None:
        return [port]
    return [f"{port}[{bit}]" for bit in bit_range(*bounds)]


# Map each net bit of a module to its driver and loads
class Connectivity:
    def __init__(self, module, directions):
        self.module = module
        self.drivers = {}
        self.loads = {}
        self.aliases = {}
        for port, direction in module.directions.items():
            for bit in port_bits(module, port):
                if direction == "input":
                    self.drivers[bit] = ("port", port)
        for left, right in module.assigns:
            self.aliases[left] = right
        for instance in module.instances:
            pins = directions.get(instance.master)
            if pins is None:
                raise NetlistError(f"no pin directions for {instance.master} ({instance.name})")
            for pin, bits in instance.connections.items():
                direction = pins.get(pin)
                if direction is None:
                    raise NetlistError(f"{instance.master} has no pin {pin} ({instance.name})")
                for index, bit in enumerate(bits):
                    end = (instance, pin, len(bits) - 1 - index)
                    if direction == "output":
                        if bit in self.drivers:
                            raise NetlistError(f"net {bit} has two drivers")
                        self.drivers[bit] = end
                    else:
                        self.loads.setdefault(bit, []).append(end)

    def driver(self, bit):
        seen = set()
        while bit in self.aliases and bit not in self.drivers:
            if bit in seen:
                raise NetlistError(f"assign loop at {bit}")
            seen.add(bit)
            bit = self.aliases[bit]
        return bit, self.drivers.get(bit)

    def scalar(self, instance, pin):
        bits = instance.connections.get(pin)
        if bits is None or len(bits) != 1:
            raise NetlistError(f"pin {pin} of {instance.name} is not connected to one net")
        return bits[0]
