"""Structural Verilog netlists as OpenROAD and Yosys write them, and the cell models' pin directions."""
import re

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<escaped>\\\S+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<constant>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=\#])
  | (?P<other>.)
""", re.S | re.X)


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []          # names in header order
        self.directions = {}     # port name: input, output or inout
        self.widths = {}         # declared name: (msb, lsb), or None for a scalar
        self.assigns = []        # (left bits, right bits)
        self.instances = []      # Instance


class Instance:
    def __init__(self, master, name, parameters, start, header_end):
        self.master = master
        self.name = name
        self.parameters = parameters
        self.connections = {}    # pin: list of bits, most significant first
        self.start = start       # text offsets of the master name and of the '(' before the pins
        self.header_end = header_end


def plain(name):
    return name[1:] if name.startswith("\\") else name


def bit_name(bit):
    name, index = bit
    return name if index is None else f"{name}[{index}]"


class Parser:
    def __init__(self, text, path):
        self.text = text
        self.path = path
        self.tokens = []
        for match in TOKEN.finditer(text):
            kind = match.lastgroup
            if kind in ("space", "comment", "attribute"):
                continue
            if kind == "other":
                self.fail(match.start(), f"unexpected character {match.group()!r}")
            self.tokens.append((kind, match.group(), match.start()))
        self.position = 0

    def fail(self, offset, message):
        line = self.text.count("\n", 0, offset) + 1
        raise NetlistError(f"{self.path}:{line}: {message}")

    def peek(self, ahead=0):
        index = self.position + ahead
        return self.tokens[index] if index < len(self.tokens) else ("end", "", len(self.text))

    def take(self, value=None, kind=None):
        token = self.peek()
        if (value is not None and token[1] != value) or (kind is not None and token[0] not in kind):
            expected = value if value is not None else " or ".join(kind)
            self.fail(token[2], f"expected {expected}, found {token[1]!r}")
        self.position += 1
        return token

    def identifier(self):
        return plain(self.take(kind=("name", "escaped"))[1])

    def integer(self):
        return int(self.take(kind=("number",))[1])

    def modules(self):
        modules = {}
        while self.peek()[0] != "end":
            module = self.module()
            modules[module.name] = module
        return modules

    def module(self):
        self.take("module")
        name_start = self.peek()[2]
        module = Module(self.identifier())
        module.name_span = (name_start, self.peek()[2])
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                module.ports.append(self.identifier())
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            kind, value, offset = self.peek()
            if value == "endmodule":
                self.take()
                return module
            if value in ("input", "output", "inout", "wire"):
                self.declaration(module)
            elif value == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    self.fail(offset, f"assign of {len(right)} bits to {len(left)}")
                module.assigns.append((left, right))
            elif kind in ("name", "escaped"):
                self.instance(module)
            else:
                self.fail(offset, f"unexpected {value!r} in module {module.name}")

    def declaration(self, module):
        direction = self.take()[1]
        if self.peek()[1] == "wire":
            self.take()
        width = None
        if self.peek()[1] == "[":
            self.take("[")
            msb = self.integer()
            self.take(":")
            lsb = self.integer()
            self.take("]")
            width = (msb, lsb)
        while True:
            name = self.identifier()
            if direction != "wire":
                module.directions[name] = direction
            if name not in module.widths or width is not None:
                module.widths[name] = width
            if self.take(kind=("symbol",))[1] == ";":
                return

    def instance(self, module):
        start = self.peek()[2]
        master = self.identifier()
        parameters = {}
        if self.peek()[1] == "#":
            self.take("#")
            self.take("(")
            while self.peek()[1] != ")":
                self.take(".")
                key = self.identifier()
                self.take("(")
                parameters[key] = self.take(kind=("number", "constant"))[1]
                self.take(")")
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
        name = self.identifier()
        instance = Instance(master, name, parameters, start, self.peek()[2])
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.identifier()
            self.take("(")
            bits = self.expression(module) if self.peek()[1] != ")" else []
            self.take(")")
            instance.connections[pin] = bits
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append(instance)

    def expression(self, module):
        kind, value, offset = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take(kind=("symbol",))[1] == "}":
                    return bits
        if kind == "constant":
            self.take()
            match = re.fullmatch(r"(\d*)'[sS]?([bB])([01_]+)", value)
            if not match:
                self.fail(offset, f"constant {value} is not a binary of 0s and 1s")
            digits = match.group(3).replace("_", "")
            width = int(match.group(1)) if match.group(1) else len(digits)
            digits = digits.rjust(width, "0")[-width:]
            return [("1'b" + digit, None) for digit in digits]
        name = self.identifier()
        if name not in module.widths:
            self.fail(offset, f"{name} is not declared")
        declared = module.widths[name]
        if self.peek()[1] == "[":
            self.take("[")
            high = self.integer()
            low = high
            if self.peek()[1] == ":":
                self.take(":")
                low = self.integer()
            self.take("]")
        elif declared is None:
            return [(name, None)]
        else:
            high, low = declared
        if declared is None:
            self.fail(offset, f"{name} is a scalar and has no bit select")
        step = -1 if high >= low else 1
        return [(name, index) for index in range(high, low + step, step)]


def read(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise NetlistError(f"cannot read {path}: {error.strerror}")
    return Parser(text, path).modules(), text


def cell_directions(paths):
    """Pin directions of every module in behavioural model files, from their port declarations alone."""
    directions = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise NetlistError(f"cannot read {path}: {error.strerror}")
        for match in re.finditer(r"^\s*module\s+(\S+?)\s*\((.*?)\);(.*?)^\s*endmodule", text, re.S | re.M):
            name, header, body = match.groups()
            pins = {}
            for declaration in re.finditer(r"\b(input|output|inout)\s+(?:wire\s+|reg\s+|logic\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([A-Za-z_]\w*)",
                                           header + ";" + body):
                direction, _, msb, lsb, pin = declaration.groups()
                width = abs(int(msb) - int(lsb)) + 1 if msb is not None else 1
                pins[pin] = (direction, width)
            if not any(direction == "output" for direction, _ in pins.values()):
                raise NetlistError(f"{path}: module {name} declares no output")
            directions[name] = pins
    return directions


def escape(name):
    """A name as Verilog source must spell it."""
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "


def port_bits(module, port):
    width = module.widths.get(port)
    if width is None:
        return [(port, None)]
    high, low = width
    step = -1 if high >= low else 1
    return [(port, index) for index in range(high, low + step, step)]


def tied_clock_flops(module, clock="CLK"):
    """{instance name: tie instance name} of the cells whose clock pin a TIELO drives (unused spare flops)."""
    ties = {}
    for instance in module.instances:
        if instance.master.startswith("TIELO"):
            for bit in instance.connections.get("L", []):
                ties[bit] = instance.name
    tied = {}
    for instance in module.instances:
        bits = instance.connections.get(clock, [])
        if len(bits) == 1 and bits[0] in ties:
            tied[instance.name] = ties[bits[0]]
    return tied
