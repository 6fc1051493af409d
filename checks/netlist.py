"""Reads structural Verilog netlists and cell models into bit-level connectivity."""

import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=#]")
DECLARATION = re.compile(r"\b(input|output|inout)\s+(?:wire\s+|reg\s+|logic\s+)?(?:\[(\d+):(\d+)\]\s*)?(\\\S+|\w+)")
MODULE = re.compile(r"^\s*module\s+(\\\S+|\w+)(.*?)^\s*endmodule", re.S | re.M)


def plain(name):
    return name[1:] if name.startswith("\\") else name


def constant_bits(token):
    width, value = token.split("'")
    base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
    digits = value[1:].replace("_", "")
    if re.search(r"[xXzZ]", digits):
        return [f"1'b{digits[0].lower()}"] * int(width)
    return [f"1'b{bit}" for bit in format(int(digits, base), f"0{width}b")[-int(width):]]


def bits(name, width):
    if width is None:
        return [name]
    msb, lsb = width
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Cell:
    def __init__(self, name, body):
        self.name = name
        self.directions = {}
        self.widths = {}
        for direction, msb, lsb, port in DECLARATION.findall(body):
            port = plain(port)
            self.widths[port] = (int(msb), int(lsb)) if msb else None
            for bit in bits(port, self.widths[port]):
                self.directions[bit] = direction
        self.sequential = "posedge" in body


class Instance:
    def __init__(self, name, cell, pins):
        self.name = name
        self.cell = cell
        self.pins = pins


class Module(Cell):
    def __init__(self, name, body):
        super().__init__(name, body)
        self.instances = {}
        self.nets = dict(self.widths)
        self.pending = []
        for statement in body.split(";"):
            self.read_statement(statement)

    def read_statement(self, statement):
        tokens = TOKEN.findall(statement)
        if not tokens:
            return
        if tokens[0] in ("wire", "input", "output", "inout"):
            if len(tokens) >= 7 and tokens[1] == "[":
                self.nets[plain(tokens[6])] = (int(tokens[2]), int(tokens[4]))
            elif len(tokens) >= 2 and tokens[1] != "[":
                self.nets.setdefault(plain(tokens[1]), None)
        elif tokens[0] == "assign":
            split = tokens.index("=")
            self.pending.append(("assign", tokens[1:split], tokens[split + 1:]))
        elif len(tokens) >= 3 and tokens[2] == "(":
            self.pending.append((plain(tokens[0]), plain(tokens[1]), tokens[3:-1]))
        elif len(tokens) >= 3 and tokens[1] == "#":
            raise ValueError(f"{self.name}: parameterized instance {' '.join(tokens[:4])}")

    def expression(self, tokens):
        """Net bits of a connection, most significant first."""
        result, index = [], 0
        while index < len(tokens):
            token = tokens[index]
            if token in ("{", "}", ","):
                index += 1
                continue
            if "'" in token:
                result.extend(constant_bits(token))
                index += 1
                continue
            name = plain(token)
            if index + 3 < len(tokens) and tokens[index + 1] == "[" and tokens[index + 3] == "]":
                result.append(f"{name}[{tokens[index + 2]}]")
                index += 4
            elif index + 4 < len(tokens) and tokens[index + 1] == "[" and tokens[index + 3] == ":":
                result.extend(bits(name, (int(tokens[index + 2]), int(tokens[index + 4]))))
                index += 6
            else:
                result.extend(bits(name, self.nets.get(name)))
                index += 1
        return result

    def link(self, library):
        """Resolves instances against the cells and modules, and builds the driver of every net bit."""
        self.driver = {}
        for bit, direction in self.directions.items():
            if direction == "input":
                self.driver[bit] = ("port", bit)
        for first, second, tokens in self.pending:
            if first == "assign":
                for target, source in zip(self.expression(second), self.expression(tokens)):
                    self.driver[target] = ("assign", source)
                continue
            cell = library.get(first)
            if cell is None:
                raise ValueError(f"{self.name}: no model of {first} ({second})")
            pins = {}
            index = 0
            while index < len(tokens):
                if tokens[index] == ".":
                    pin = plain(tokens[index + 1])
                    depth, end = 0, index + 2
                    while True:
                        depth += {"(": 1, ")": -1}.get(tokens[end], 0)
                        end += 1
                        if depth == 0:
                            break
                    nets = self.expression(tokens[index + 3:end - 1])
                    pin_bits = bits(pin, cell.widths.get(pin))
                    for pin_bit, net in zip(reversed(pin_bits), reversed(nets)):
                        pins[pin_bit] = net
                    index = end
                else:
                    index += 1
            instance = Instance(second, first, pins)
            self.instances[second] = instance
            for pin_bit, net in pins.items():
                if cell.directions.get(pin_bit) == "output":
                    self.driver[net] = ("instance", second, pin_bit)
        del self.pending


def read_models(paths):
    cells = {}
    for path in paths:
        with open(path) as handle:
            for name, body in MODULE.findall(handle.read()):
                cells[plain(name)] = Cell(plain(name), body)
    return cells


def read_netlists(paths, cells):
    modules = {}
    for path in paths:
        with open(path) as handle:
            for name, body in MODULE.findall(handle.read()):
                modules[plain(name)] = Module(plain(name), body)
    library = dict(cells)
    library.update(modules)
    for module in modules.values():
        module.link(library)
    return modules
