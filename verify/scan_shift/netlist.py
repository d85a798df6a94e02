"""Structural reader for the flat gate-level netlists that layout writes."""

import re

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[(){}\[\],;:.=#])
""", re.VERBOSE)


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    return re.sub(r"//[^\n]*", " ", text)


def tokenize(text):
    tokens = []
    position = 0
    length = len(text)
    while position < length:
        if text[position].isspace():
            position += 1
            continue
        match = TOKEN.match(text, position)
        if not match:
            raise ValueError(f"unreadable text near: {text[position:position + 60]!r}")
        tokens.append(match.group(0))
        position = match.end()
    return tokens


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = []
        self.assigns = []


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise ValueError("netlist ends early")
        if expected is not None and token != expected:
            raise ValueError(f"expected {expected!r}, found {token!r} at token {self.index}")
        self.index += 1
        return token

    def modules(self):
        found = {}
        while self.peek() is not None:
            token = self.take()
            if token == "module":
                module = self.module()
                found[module.name] = module
            elif token.startswith("`"):
                continue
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
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                token = self.take()
                if token != ",":
                    module.ports.append(token)
            self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout", "wire"):
                self.declaration(module, token)
            elif token == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns.append((left, right))
            else:
                self.instance(module, token)

    def declaration(self, module, kind):
        bounds = self.range() if self.peek() == "[" else None
        while True:
            name = self.take()
            if kind != "wire":
                module.directions[name] = kind
            if bounds:
                module.widths[name] = bounds
            if self.take() == ";":
                return

    def instance(self, module, cell):
        if self.peek() == "#":
            raise ValueError(f"parameterized instance of {cell} is not expected in a gate netlist")
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.peek() == ",":
                self.take()
                continue
            self.take(".")
            pin = self.take()
            self.take("(")
            bits = self.expression(module) if self.peek() != ")" else []
            self.take(")")
            pins[pin] = bits
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))

    def expression(self, module):
        """Bits of an expression, most significant first; a constant bit is '1'b0' or '1'b1'."""
        token = self.peek()
        if token == "{":
            self.take()
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        self.take()
        if token[0].isdigit() or token[0] == "'":
            return constant_bits(token)
        if self.peek() == "[":
            self.take()
            first = int(self.take())
            if self.peek() == ":":
                self.take()
                last = int(self.take())
                self.take("]")
                step = -1 if first >= last else 1
                return [f"{token}[{bit}]" for bit in range(first, last + step, step)]
            self.take("]")
            return [f"{token}[{first}]"]
        if token in module.widths:
            msb, lsb = module.widths[token]
            step = -1 if msb >= lsb else 1
            return [f"{token}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [token]


def constant_bits(token):
    if "'" not in token:
        value = int(token)
        return [f"1'b{(value >> bit) & 1}" for bit in range(31, -1, -1)]
    size, rest = token.split("'")
    rest = rest.lstrip("sS")
    base = rest[0].lower()
    digits = rest[1:].replace("_", "")
    width = int(size) if size else 32
    if base == "b":
        text = digits
    elif base == "h":
        text = "".join(format(int(digit, 16), "04b") if digit not in "xXzZ" else digit * 4 for digit in digits)
    elif base == "o":
        text = "".join(format(int(digit, 8), "03b") if digit not in "xXzZ" else digit * 3 for digit in digits)
    else:
        text = format(int(digits), "b")
    text = text.rjust(width, "0")[-width:]
    return [f"1'b{bit}" for bit in text]


def read_modules(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = strip_comments(handle.read())
        modules.update(Parser(tokenize(text)).modules())
    return modules


def port_bits(module, port):
    if port in module.widths:
        msb, lsb = module.widths[port]
        step = -1 if msb >= lsb else 1
        return [f"{port}[{bit}]" for bit in range(msb, lsb + step, step)]
    return [port]


def cell_outputs(model_paths):
    """Output pins of each cell, read from the kit's behavioural models."""
    outputs = {}
    module_pattern = re.compile(r"\bmodule\s+(\w+)(.*?)\bendmodule", re.DOTALL)
    output_pattern = re.compile(r"\boutput\b(.*?)(?=\binput\b|\binout\b|;|\))", re.DOTALL)
    for path in model_paths:
        with open(path) as handle:
            text = strip_comments(handle.read())
        for match in module_pattern.finditer(text):
            pins = set()
            for declaration in output_pattern.findall(match.group(2)):
                declaration = re.sub(r"\b(reg|logic|wire)\b|\[[^\]]*\]", " ", declaration)
                pins.update(name.strip() for name in declaration.split(",") if name.strip())
            outputs[match.group(1)] = pins
    return outputs
