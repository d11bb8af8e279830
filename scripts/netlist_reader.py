import re

TOKEN = re.compile(
    r"\s+"
    r"|//[^\n]*"
    r"|/\*.*?\*/"
    r"|\(\*.*?\*\)"
    r"|(?P<escaped>\\\S+)"
    r"|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)"
    r"|(?P<number>\d+)"
    r"|(?P<symbol>[()\[\].,;:={}])",
    re.S,
)

DIRECTIONS = ("input", "output", "inout")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}            # port name: (direction, msb, lsb) with msb None for a scalar
        self.instances = {}        # instance name: (cell, {pin: net})
        self.aliases = []          # (left net, right net) of each assign


def tokens(text, path):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"{path}:{line}: cannot read '{text[position:position + 20]}'")
        position = match.end()
        kind = match.lastgroup
        if kind is None:
            continue
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        yield kind, value, match.start()
    if position != len(text):
        line = text.count("\n", 0, position) + 1
        raise NetlistError(f"{path}:{line}: cannot read '{text[position:position + 20]}'")


class Parser:
    def __init__(self, text, path):
        self.path = path
        self.text = text
        self.stream = list(tokens(text, path))
        self.index = 0

    def where(self):
        offset = self.stream[min(self.index, len(self.stream) - 1)][2] if self.stream else 0
        return f"{self.path}:{self.text.count(chr(10), 0, offset) + 1}"

    def peek(self):
        if self.index >= len(self.stream):
            raise NetlistError(f"{self.path}: ends inside a statement")
        return self.stream[self.index][:2]

    def take(self, expected=None):
        kind, value = self.peek()
        if expected is not None and value != expected:
            raise NetlistError(f"{self.where()}: expected '{expected}', found '{value}'")
        self.index += 1
        return kind, value

    def name(self):
        kind, value = self.take()
        if kind != "name":
            raise NetlistError(f"{self.where()}: expected a name, found '{value}'")
        return value

    def number(self):
        kind, value = self.take()
        if kind != "number":
            raise NetlistError(f"{self.where()}: expected a number, found '{value}'")
        return int(value)

    def range(self):
        if self.peek()[1] != "[":
            return None, None
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb

    # A net reference: a name, a bit of a bus, a constant or nothing.
    def net(self):
        kind, value = self.peek()
        if kind == "constant":
            self.take()
            return value
        if value == ")":
            return None
        if value == "{":
            self.take("{")
            parts = [self.net()]
            while self.peek()[1] == ",":
                self.take(",")
                parts.append(self.net())
            self.take("}")
            return parts
        name = self.name()
        if self.peek()[1] == "[":
            self.take("[")
            bit = self.number()
            self.take("]")
            return f"{name}[{bit}]"
        return name

    def module(self):
        self.take("module")
        module = Module(self.name())
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                module.port_order.append(self.name())
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            kind, value = self.peek()
            if value == "endmodule":
                self.take()
                break
            if value in DIRECTIONS or value == "wire":
                self.take()
                msb, lsb = self.range()
                while True:
                    name = self.name()
                    if value in DIRECTIONS:
                        if name in module.ports:
                            raise NetlistError(f"{self.where()}: port {name} is declared twice")
                        module.ports[name] = (value, msb, lsb)
                    if self.peek()[1] == ",":
                        self.take(",")
                        continue
                    break
                self.take(";")
            elif value == "assign":
                self.take()
                left = self.net()
                self.take("=")
                right = self.net()
                self.take(";")
                module.aliases.append((left, right))
            elif kind == "name":
                cell = self.name()
                instance = self.name()
                pins = {}
                self.take("(")
                while self.peek()[1] != ")":
                    self.take(".")
                    pin = self.name()
                    self.take("(")
                    net = self.net()
                    if isinstance(net, list):
                        # A concatenation lists the bits of a bus pin from the top down.
                        for bit, part in enumerate(reversed(net)):
                            pins[f"{pin}[{bit}]"] = part
                    else:
                        pins[pin] = net
                    self.take(")")
                    if self.peek()[1] == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                if instance in module.instances:
                    raise NetlistError(f"{self.where()}: instance {instance} appears twice")
                module.instances[instance] = (cell, pins)
            else:
                raise NetlistError(f"{self.where()}: cannot read a statement that starts with '{value}'")
        missing = [name for name in module.port_order if name not in module.ports]
        if missing:
            raise NetlistError(f"{self.path}: ports without a direction: {' '.join(missing[:5])}")
        undeclared = [name for name in module.ports if name not in module.port_order]
        if undeclared:
            raise NetlistError(f"{self.path}: declared ports missing from the module header: {' '.join(undeclared[:5])}")
        return module


def read_module(path, top):
    try:
        with open(path) as netlist:
            text = netlist.read()
    except OSError as error:
        raise NetlistError(f"{path}: {error.strerror}")
    parser = Parser(text, path)
    found = None
    while parser.index < len(parser.stream):
        module = parser.module()
        if module.name == top:
            found = module
    if found is None:
        raise NetlistError(f"{path}: no module {top}")
    return found


def port_bits(module):
    bits = {}
    for name in module.port_order:
        direction, msb, lsb = module.ports[name]
        if msb is None:
            bits[name] = direction
        else:
            step = 1 if lsb >= msb else -1
            for bit in range(msb, lsb + step, step):
                bits[f"{name}[{bit}]"] = direction
    return bits
