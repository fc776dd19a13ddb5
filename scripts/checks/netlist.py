import re
from pathlib import Path

TOKEN = re.compile(
    r"(?P<space>\s+)"
    r"|(?P<comment>//[^\n]*|/\*.*?\*/)"
    r"|(?P<attribute>\(\*.*?\*\))"
    r"|(?P<escaped>\\\S+)"
    r"|(?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)"
    r"|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<symbol>[()\[\]{},;.:=#])",
    re.S,
)


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


def tokens(path):
    text = Path(path).read_text()
    line = 1
    position = 0
    while position < len(text):
        found = TOKEN.match(text, position)
        if not found:
            raise NetlistError(f"{path}:{line}: cannot read '{text[position:position + 40].splitlines()[0]}'")
        kind = found.lastgroup
        value = found.group()
        if kind not in ("space", "comment", "attribute"):
            yield kind, value, line
        line += value.count("\n")
        position = found.end()


class Reader:
    def __init__(self, path):
        self.path = path
        self.items = list(tokens(path))
        self.index = 0

    def peek(self):
        if self.index >= len(self.items):
            return None, None, self.items[-1][2] if self.items else 0
        return self.items[self.index]

    def take(self, expected=None):
        kind, value, line = self.peek()
        if value is None:
            raise NetlistError(f"{self.path}: ends inside a statement")
        if expected is not None and value != expected:
            raise NetlistError(f"{self.path}:{line}: '{expected}' expected, found '{value}'")
        self.index += 1
        return kind, value, line

    def identifier(self):
        kind, value, line = self.take()
        if kind == "escaped":
            return value[1:]
        if kind != "name":
            raise NetlistError(f"{self.path}:{line}: a name expected, found '{value}'")
        return value

    def skip_to(self, symbol):
        depth = 0
        while True:
            _, value, _ = self.take()
            if value in "([{":
                depth += 1
            elif value in ")]}":
                depth -= 1
            elif value == symbol and depth == 0:
                return

    def net_range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        high = int(self.take()[1])
        self.take(":")
        low = int(self.take()[1])
        self.take("]")
        return high, low

    # a connection as a list of bits, most significant first, with constants as '0', '1' or 'x'
    def expression(self, module):
        kind, value, line = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.take()[1] == "}":
                    return bits
        if kind == "number":
            self.take()
            width, _, digits = value.partition("'")
            if not digits:
                raise NetlistError(f"{self.path}:{line}: unsized constant '{value}'")
            base = digits.lstrip("sS")[0].lower()
            digits = digits.lstrip("sS")[1:].replace("_", "")
            if base == "b":
                bits = list(digits.lower())
            elif base == "h":
                bits = list("".join("xxxx" if d in "xX" else format(int(d, 16), "04b") for d in digits))
            else:
                bits = list(format(int(digits, 8 if base == "o" else 10), "b"))
            size = int(width)
            return (["0"] * size + bits)[-size:]
        name = self.identifier()
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take()[1])
            low = high
            if self.peek()[1] == ":":
                self.take(":")
                low = int(self.take()[1])
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)]
        if name in module.ranges and module.ranges[name] is not None:
            high, low = module.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)]
        return [name]


def read_netlist(paths):
    modules = {}
    for path in paths:
        reader = Reader(path)
        module = None
        while reader.peek()[1] is not None:
            kind, value, line = reader.peek()
            if module is None:
                if value != "module":
                    raise NetlistError(f"{path}:{line}: 'module' expected, found '{value}'")
                reader.take()
                module = Module(reader.identifier())
                if reader.peek()[1] == "(":
                    reader.take("(")
                    while reader.peek()[1] != ")":
                        module.ports.append(reader.identifier())
                        if reader.peek()[1] == ",":
                            reader.take(",")
                    reader.take(")")
                reader.take(";")
                continue
            if value == "endmodule":
                reader.take()
                modules[module.name] = module
                module = None
            elif value in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
                reader.take()
                span = reader.net_range()
                while True:
                    name = reader.identifier()
                    if name not in module.ranges or span is not None:
                        module.ranges[name] = span
                    if value in ("input", "output", "inout"):
                        module.directions[name] = value
                    if reader.take()[1] == ";":
                        break
            elif value == "assign":
                reader.take()
                target = reader.expression(module)
                reader.take("=")
                source = reader.expression(module)
                reader.take(";")
                if len(target) != len(source):
                    raise NetlistError(f"{path}:{line}: assign of {len(source)} bits to {len(target)}")
                module.assigns += list(zip(target, source))
            elif kind in ("name", "escaped"):
                master = reader.identifier()
                if reader.peek()[1] == "#":
                    reader.take("#")
                    reader.take("(")
                    reader.skip_to(")")
                name = reader.identifier()
                reader.take("(")
                pins = {}
                while reader.peek()[1] != ")":
                    if reader.peek()[1] != ".":
                        raise NetlistError(f"{path}:{line}: instance {name} connects by position")
                    reader.take(".")
                    pin = reader.identifier()
                    reader.take("(")
                    pins[pin] = reader.expression(module) if reader.peek()[1] != ")" else []
                    reader.take(")")
                    if reader.peek()[1] == ",":
                        reader.take(",")
                reader.take(")")
                reader.take(";")
                module.instances.append((master, name, pins))
            else:
                raise NetlistError(f"{path}:{line}: cannot read a statement that starts with '{value}'")
        if module is not None:
            raise NetlistError(f"{path}: module {module.name} has no endmodule")
    return modules
