import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=#]|\S")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.DOTALL)
DIRECTIONS = ("input", "output", "inout")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.port_order = []
        self.instances = []
        self.assigns = []

    def port_bits(self, name):
        direction, msb, lsb = self.ports[name]
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Instance:
    def __init__(self, master, name, pins):
        self.master = master
        self.name = name
        self.pins = pins


class Reader:
    def __init__(self, text, path):
        self.tokens = TOKEN.findall(COMMENT.sub(" ", text))
        self.position = 0
        self.path = path

    def peek(self, ahead=0):
        index = self.position + ahead
        return self.tokens[index] if index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise NetlistError(f"{self.path}: expected {expected or 'more text'}, found {token} "
                               f"at token {self.position}")
        self.position += 1
        return token

    def skip_to(self, end):
        while self.take() != end:
            pass

    def number(self):
        return int(self.take())

    def net(self):
        """One bit: a net name, a bit of a bus, or a constant."""
        token = self.take()
        if "'" in token:
            return token
        if self.peek() == "[":
            self.take("[")
            index = self.number()
            if self.peek() == ":":
                raise NetlistError(f"{self.path}: part-select of {token} is not read")
            self.take("]")
            return f"{token}[{index}]"
        return token

    def expression(self):
        """Bits of a connection, most significant first."""
        if self.peek() == ")":
            return []
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression()
                if self.take() == "}":
                    return bits
        return [self.net()]


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path, errors="replace") as f:
            reader = Reader(f.read(), path)
        while reader.peek() is not None:
            token = reader.take()
            if token != "module":
                continue
            module = read_module(reader)
            modules[module.name] = module
    return modules


def read_module(reader):
    module = Module(reader.take())
    if reader.peek() == "(":
        reader.take("(")
        while reader.peek() != ")":
            token = reader.take()
            if token != ",":
                module.port_order.append(token)
        reader.take(")")
    reader.take(";")

    while True:
        token = reader.take()
        if token == "endmodule":
            return module
        if token in DIRECTIONS or token == "wire":
            msb = lsb = None
            if reader.peek() == "[":
                reader.take("[")
                msb = reader.number()
                reader.take(":")
                lsb = reader.number()
                reader.take("]")
            names = [reader.take()]
            while reader.take() == ",":
                names.append(reader.take())
            if token in DIRECTIONS:
                for name in names:
                    module.ports[name] = (token, msb, lsb)
        elif token == "assign":
            left = reader.expression()
            reader.take("=")
            right = reader.expression()
            reader.take(";")
            if len(left) != len(right):
                raise NetlistError(f"{reader.path}: assign of {len(right)} bits to {len(left)} in {module.name}")
            module.assigns += list(zip(left, right))
        else:
            master = token
            if reader.peek() == "#":
                raise NetlistError(f"{reader.path}: parameters on {master} in {module.name} are not read")
            name = reader.take()
            pins = {}
            reader.take("(")
            while reader.peek() != ")":
                if reader.peek() == ",":
                    reader.take(",")
                    continue
                reader.take(".")
                pin = reader.take()
                reader.take("(")
                pins[pin] = reader.expression()
                reader.take(")")
            reader.take(")")
            reader.take(";")
            module.instances.append(Instance(master, name, pins))
