"""Structural Verilog and LEF readers"""

import os
import re

TOKEN = re.compile(
    r"\\(?P<escaped>\S+)"
    r"|(?P<constant>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+)"
    r"|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<number>\d+)"
    r"|(?P<symbol>[()\[\]{},;.:#=])"
    r"|(?P<skip>//[^\n]*|/\*.*?\*/|\s+)",
    re.S,
)


class ParseError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = []


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}


def plain_name(name):
    """Name with the escapes of a database or netlist removed"""
    return name.replace("\\", "")


def tokens(text, path):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            line = text.count("\n", 0, position) + 1
            raise ParseError(f"{path}:{line}: cannot read {text[position:position + 20]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind == "skip":
            continue
        if kind == "escaped":
            yield "name", match.group("escaped")
        else:
            yield kind, match.group(kind)
    if position != len(text):
        raise ParseError(f"{path}: cannot read the end of the file")


class Reader:
    def __init__(self, path):
        with open(path) as handle:
            self.items = list(tokens(handle.read(), path))
        self.path = path
        self.index = 0

    def peek(self):
        if self.index >= len(self.items):
            return None, None
        return self.items[self.index]

    def take(self, value=None):
        if self.index >= len(self.items):
            raise ParseError(f"{self.path}: the file ends early")
        item = self.items[self.index]
        if value is not None and item[1] != value:
            raise ParseError(f"{self.path}: expected {value!r}, found {item[1]!r} (token {self.index})")
        self.index += 1
        return item

    def skip_statement(self):
        while self.take()[1] != ";":
            pass

    def range(self):
        self.take("[")
        high = int(self.take()[1])
        self.take(":")
        low = int(self.take()[1])
        self.take("]")
        return high, low

    def expression(self, module):
        """Bits of a connection, most significant first"""
        kind, value = self.peek()
        if value == ")":
            return []
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take()[1] == "}":
                    return bits
        self.take()
        if kind == "constant":
            width, _, digits = value.partition("'")
            base = digits.lstrip("sS")[0].lower()
            number = int(digits.lstrip("sS")[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10, "o": 8}[base])
            size = int(width) if width else 32
            return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(size))]
        if kind != "name":
            raise ParseError(f"{self.path}: unexpected {value!r} in a connection")
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take()[1])
            if self.peek()[1] == ":":
                self.take(":")
                low = int(self.take()[1])
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{value}[{bit}]" for bit in range(high, low + step, step)]
            self.take("]")
            return [f"{value}[{high}]"]
        if value in module.ranges:
            high, low = module.ranges[value]
            step = -1 if high >= low else 1
            return [f"{value}[{bit}]" for bit in range(high, low + step, step)]
        return [value]


def read_netlist(path):
    """Modules of a structural netlist, by name"""
    reader = Reader(path)
    modules = {}
    while reader.peek()[0] is not None:
        reader.take("module")
        module = Module(reader.take()[1])
        modules[module.name] = module
        reader.skip_statement()
        while True:
            kind, value = reader.take()
            if value == "endmodule":
                break
            if value in ("input", "output", "inout", "wire"):
                bounds = reader.range() if reader.peek()[1] == "[" else None
                while True:
                    name = reader.take()[1]
                    if bounds:
                        module.ranges[name] = bounds
                    if value != "wire":
                        module.ports[name] = value
                    if reader.take()[1] == ";":
                        break
                continue
            if value == "assign":
                raise ParseError(f"{path}: assign statements are not read ({module.name})")
            if kind != "name":
                raise ParseError(f"{path}: unexpected {value!r} in module {module.name}")
            instance = Instance(value, reader.take()[1])
            reader.take("(")
            while reader.peek()[1] != ")":
                reader.take(".")
                pin = reader.take()[1]
                reader.take("(")
                instance.pins[pin] = reader.expression(module)
                reader.take(")")
                if reader.peek()[1] == ",":
                    reader.take(",")
            reader.take(")")
            reader.take(";")
            module.instances.append(instance)
    return modules


def read_lef_masters(paths):
    """Class and pin directions of every LEF macro, by name"""
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            raise ParseError(f"no LEF file {path}")
        name = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": "", "pins": {}}
                elif name and words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = " ".join(word for word in words[1:] if word != ";")
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION":
                    masters[name]["pins"][pin] = words[1].lower()
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return masters
