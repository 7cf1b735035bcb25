# ============================================================================
# netlist.py
# Structural Verilog reader for gate netlists
# ============================================================================

import re

from gate_sim import CheckError

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+ | \d+)
  | (?P<name>[A-Za-z_$][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.=\#])
  | (?P<space>\s+)
  | (?P<other>.)
""", re.X)

COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|`[^\n]*", re.S)

CONSTANT_BITS = {"0": "1'b0", "1": "1'b1", "x": "1'bx", "z": "1'bz", "?": "1'bz"}


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def port_bits(self, port):
        return expand(port, self.ranges.get(port))


class Instance:
    def __init__(self, master, name, connections):
        self.master = master
        self.name = name
        self.connections = connections


def expand(name, span):
    if span is None:
        return [name]
    high, low = span
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def constant_bits(text):
    if "'" not in text:
        value = int(text)
        return [CONSTANT_BITS[bit] for bit in format(value, "032b")]
    size, rest = text.split("'", 1)
    rest = rest.lstrip("sS")
    base = rest[0].lower()
    digits = rest[1:].replace("_", "").lower()
    width = int(size) if size else 32
    bits_per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if bits_per_digit is None:
        bits = format(int(digits), "b")
    else:
        bits = ""
        for digit in digits:
            if digit in "xz?":
                bits += digit * bits_per_digit
            else:
                bits += format(int(digit, 16 if base == "h" else 8 if base == "o" else 2),
                               f"0{bits_per_digit}b")
    bits = bits[-width:].rjust(width, bits[0] if bits and bits[0] in "xz" else "0")
    return [CONSTANT_BITS[bit] for bit in bits]


class Reader:
    def __init__(self, text, path):
        self.path = path
        self.tokens = []
        for match in TOKEN.finditer(COMMENT.sub(" ", text)):
            kind = match.lastgroup
            if kind == "space":
                continue
            if kind == "other":
                raise CheckError(f"{path}: unexpected character {match.group()!r}")
            value = match.group()
            if kind == "escaped":
                value = value[1:]
            self.tokens.append(value)
        self.position = 0

    def peek(self, ahead=0):
        index = self.position + ahead
        return self.tokens[index] if index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise CheckError(f"{self.path}: unexpected end of file")
        if expected is not None and token != expected:
            context = " ".join(self.tokens[max(0, self.position - 8):self.position + 4])
            raise CheckError(f"{self.path}: expected {expected!r}, found {token!r} near: {context}")
        self.position += 1
        return token

    # ------------------------------------------------------------------------
    # Expressions
    # ------------------------------------------------------------------------

    def span(self):
        self.take("[")
        high = int(self.take())
        low = high
        if self.peek() == ":":
            self.take(":")
            low = int(self.take())
        self.take("]")
        return high, low

    def expression(self, module):
        if self.peek() == "{":
            self.take("{")
            if self.peek(1) == "{":
                count = int(self.take())
                inner = self.expression(module)
                self.take("}")
                return inner * count
            bits = self.expression(module)
            while self.peek() == ",":
                self.take(",")
                bits += self.expression(module)
            self.take("}")
            return bits
        token = self.take()
        if token[0].isdigit() or token[0] == "'":
            return constant_bits(token)
        if self.peek() == "[":
            high, low = self.span()
            return expand(token, (high, low)) if high != low else [f"{token}[{high}]"]
        return expand(token, module.ranges.get(token))

    # ------------------------------------------------------------------------
    # Module items
    # ------------------------------------------------------------------------

    def declaration(self, module, keyword):
        span = self.span() if self.peek() == "[" else None
        while True:
            name = self.take()
            if keyword in ("input", "output", "inout"):
                module.directions[name] = keyword
            if span is not None:
                module.ranges[name] = span
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def assign(self, module):
        while True:
            target = self.expression(module)
            self.take("=")
            source = self.expression(module)
            module.assigns.append((target, source))
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def instance(self, module, master):
        if self.peek() == "#":
            raise CheckError(f"{self.path}: parameters on instance of {master} are not read")
        name = self.take()
        self.take("(")
        connections = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            connections[pin] = self.expression(module) if self.peek() != ")" else None
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append(Instance(master, name, connections))

    def module(self):
        module = Module(self.take())
        self.take("(")
        while self.peek() != ")":
            token = self.take()
            if token != ",":
                module.port_order.append(token)
        self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"):
                self.declaration(module, token)
            elif token == "assign":
                self.assign(module)
            else:
                self.instance(module, token)

    def modules(self):
        found = {}
        while self.peek() is not None:
            token = self.take()
            if token == "module":
                module = self.module()
                found[module.name] = module
            else:
                raise CheckError(f"{self.path}: unexpected {token!r} outside a module")
        return found


def read_netlist(path):
    with open(path) as handle:
        return Reader(handle.read(), path).modules()


# ----------------------------------------------------------------------------
# Kit cell pins
# ----------------------------------------------------------------------------

def cell_outputs(model_files):
    """Output pins of every kit cell, from its behavioural model."""
    outputs = {}
    module_pattern = re.compile(r"^\s*module\s+(\w+)", re.M)
    for path in model_files:
        with open(path) as handle:
            text = handle.read()
        starts = [(match.start(), match.group(1)) for match in module_pattern.finditer(text)]
        for index, (start, name) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            body = text[start:end]
            pins = set()
            for declaration in re.findall(r"^\s*output\s+([^;]+);", body, re.M):
                pins.update(pin.strip() for pin in declaration.split(","))
            outputs[name] = pins
    return outputs
