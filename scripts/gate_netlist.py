import re

TOKEN = re.compile(r"""
    (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},.;:#=])
  | (?P<space>\s+)
  | (?P<other>.)
""", re.VERBOSE | re.DOTALL)

DIRECTIONS = ("input", "output", "inout")


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("comment", "space"):
            continue
        if kind == "other":
            raise ValueError(f"unexpected character {match.group()!r}")
        yield match.group()


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []             # port names in header order
        self.direction = {}         # port name -> input/output/inout
        self.ranges = {}            # declared name -> (msb, lsb) for buses
        self.instances = []         # (cell, instance, {pin: [bit nets msb first]})
        self.assigns = []           # (lhs bits, rhs bits)

    def bits(self, name):
        """Bit nets of a whole declared name, msb first."""
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def port_width(self, name):
        return len(self.bits(name))


class Parser:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.position = 0

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else None

    def take(self, expected=None):
        token = self.items[self.position]
        if expected is not None and token != expected:
            raise ValueError(f"expected {expected!r}, found {token!r} at token {self.position}")
        self.position += 1
        return token

    def skip_to(self, symbol):
        while self.take() != symbol:
            pass

    def range_(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        if token[0].isdigit():
            width, _, value = token.partition("'")
            if not value:
                return [f"1'd{token}"]
            base, digits = value[0].lower(), value[1:].replace("_", "")
            if base != "b":
                number = int(digits, {"d": 10, "h": 16, "o": 8}[base])
                digits = format(number, "b").zfill(int(width))
            return [f"1'b{digit}" for digit in digits[-int(width):]]
        name = token[1:] if token.startswith("\\") else token
        name = "\\" + name if token.startswith("\\") else name
        if self.peek() == "[":
            self.take("[")
            first = int(self.take())
            if self.peek() == ":":
                self.take(":")
                last = int(self.take())
                self.take("]")
                step = -1 if first >= last else 1
                return [f"{name}[{index}]" for index in range(first, last + step, step)]
            self.take("]")
            return [f"{name}[{first}]"]
        return module.bits(name)

    def module(self):
        self.take("module")
        module = Module(self.take())
        if self.peek() == "#":
            raise ValueError(f"module {module.name}: parameters are not expected in a netlist")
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
            if token in DIRECTIONS or token in ("wire", "tri", "supply0", "supply1"):
                span = self.range_() if self.peek() == "[" else None
                while True:
                    name = self.take()
                    if span:
                        module.ranges[name] = span
                    if token in DIRECTIONS:
                        module.direction[name] = token
                    if self.take() == ";":
                        break
                continue
            if token == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns.append((left, right))
                continue
            cell = token
            if self.peek() == "#":
                self.take("#")
                self.take("(")
                depth = 1
                while depth:
                    symbol = self.take()
                    depth += {"(": 1, ")": -1}.get(symbol, 0)
            instance = self.take()
            if instance.startswith("\\"):
                instance = instance[1:]
            self.take("(")
            pins = {}
            while self.peek() != ")":
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take(".")
                pin = self.take()
                self.take("(")
                pins[pin] = [] if self.peek() == ")" else self.expression(module)
                self.take(")")
            self.take(")")
            self.take(";")
            module.instances.append((cell, instance, pins))


def read_netlist(path):
    """Every module of a structural netlist file, by name."""
    with open(path) as handle:
        parser = Parser(handle.read())
    modules = {}
    while parser.peek() is not None:
        if parser.peek() != "module":
            raise ValueError(f"{path}: unexpected {parser.peek()!r} outside a module")
        module = parser.module()
        modules[module.name] = module
    return modules


PORT_DECLARATION = re.compile(
    r"\b(input|output|inout)\b\s*(?:wire|reg|logic)?\s*(?:\[[^\]]*\])?\s*((?:(?!\b(?:input|output|inout)\b)[^;()])*)")


def read_port_directions(path):
    """Port directions of every module in a cell or model file, by module name."""
    with open(path) as handle:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.DOTALL)
    directions = {}
    for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.DOTALL):
        name, body = match.groups()
        body = re.sub(r"\bspecify\b.*?\bendspecify\b", "", body, flags=re.DOTALL)
        pins = {}
        for declaration in PORT_DECLARATION.finditer(body):
            direction, names = declaration.groups()
            for port in re.split(r"[,\s]+", names):
                if re.fullmatch(r"[A-Za-z_]\w*", port) and port not in ("logic", "wire", "reg"):
                    pins[port] = direction
        directions[name] = pins
    return directions
