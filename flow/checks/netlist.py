# Gate-level netlist reader

import re

TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\\\S+|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|[A-Za-z_][\w$]*|\d+|\S", re.S)
DECLARATIONS = ("input", "output", "inout", "wire", "supply0", "supply1")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        """Expand a declared name to its bits, most significant first."""
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


def tokens(text):
    for token in TOKEN.findall(text):
        if token.startswith("//") or token.startswith("/*"):
            continue
        yield token[1:] if token.startswith("\\") else token


class Reader:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.position = 0

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise ValueError(f"netlist: expected {expected} at token {self.position}, found {token}")
        self.position += 1
        return token

    def skip_to(self, mark):
        while self.take() != mark:
            pass

    def range(self):
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def expression(self, module):
        """Read a connection and return its bits, most significant first."""
        token = self.peek()
        if token == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if token == ")":
            return []
        name = self.take()
        if re.match(r"\d+'", name):
            value = name.split("'")[1]
            width = int(name.split("'")[0])
            if value[0] in "bB":
                return [f"1'b{bit}" for bit in value[1:].replace("_", "").zfill(width)[-width:]]
            raise ValueError(f"netlist: unsupported constant {name}")
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        return module.bits(name)


def read(path):
    """Read every module of a netlist."""
    with open(path) as handle:
        reader = Reader(handle.read())
    modules = {}
    while reader.peek() is not None:
        if reader.take() != "module":
            continue
        module = Module(reader.take())
        reader.take("(")
        while reader.peek() != ")":
            token = reader.take()
            if token != ",":
                module.ports.append(token)
        reader.take(")")
        reader.take(";")
        while reader.peek() != "endmodule":
            keyword = reader.take()
            if keyword in DECLARATIONS:
                span = reader.range() if reader.peek() == "[" else None
                while True:
                    name = reader.take()
                    if span:
                        module.ranges[name] = span
                    if keyword in ("input", "output", "inout"):
                        module.direction[name] = keyword
                    if reader.take() == ";":
                        break
            elif keyword == "assign":
                left = reader.expression(module)
                reader.take("=")
                right = reader.expression(module)
                reader.take(";")
                if len(left) != len(right):
                    raise ValueError(f"netlist: assign of {len(right)} bits to {len(left)} in {module.name}")
                module.assigns += list(zip(left, right))
            else:
                cell = keyword
                name = reader.take()
                reader.take("(")
                pins = {}
                while reader.peek() != ")":
                    reader.take(".")
                    pin = reader.take()
                    reader.take("(")
                    pins[pin] = reader.expression(module)
                    reader.take(")")
                    if reader.peek() == ",":
                        reader.take(",")
                reader.take(")")
                reader.take(";")
                module.instances.append((cell, name, pins))
        reader.take("endmodule")
        modules[module.name] = module
    return modules
