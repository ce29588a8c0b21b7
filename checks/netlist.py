import re
from pathlib import Path


class CheckError(Exception):
    pass


def verdict(check, passed, figure):
    print(f"{check}: {'PASS' if passed else 'FAIL'} {figure}")
    return 0 if passed else 1


def run_check(check, body):
    # Any error that stops a check is its failure, never a silent pass.
    try:
        return body()
    except CheckError as error:
        return verdict(check, False, str(error))
    except Exception as error:
        return verdict(check, False, f"crashed: {type(error).__name__}: {error}")


def read_text(path, what):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"{what} {path} is missing")
    text = path.read_text(errors="replace")
    if not text.strip():
        raise CheckError(f"{what} {path} is empty")
    return text


# liberty

class LibCell:
    def __init__(self, name, library):
        self.name = name
        self.library = library
        self.pins = {}
        self.functions = {}
        self.clock_pins = set()
        self.enable_pins = set()
        self.sequential = False
        self.clock_gate = False

    def direction(self, pin):
        base = pin.split("[")[0]
        return self.pins.get(pin, self.pins.get(base))

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]

    def constant(self):
        """The value that a tie cell drives, else None."""
        outputs = self.outputs()
        if self.inputs() or len(outputs) != 1:
            return None
        return {"1": 1, "0": 0}.get(self.functions.get(outputs[0], "").strip())

    def unary(self):
        """'buffer' or 'inverter' for a one-input, one-output cell that is one of them, else None."""
        inputs = self.inputs()
        outputs = self.outputs()
        if self.sequential or self.clock_gate or len(inputs) != 1 or len(outputs) != 1:
            return None
        function = re.sub(r"[\s()]", "", self.functions.get(outputs[0], ""))
        if function == inputs[0]:
            return "buffer"
        if function in (f"!{inputs[0]}", f"{inputs[0]}'"):
            return "inverter"
        return None


LIBERTY_ITEM = re.compile(
    r"^\s*(library|cell|pin|bus|pg_pin|ff|latch|statetable)\s*\(([^)]*)\)"
    r"|^\s*(direction|function|clock|clock_gate_enable_pin|clock_gating_integrated_cell)\s*:\s*\"?([^\";]*)",
    re.M,
)


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = read_text(path, "Liberty file")
        library = ""
        cell = None
        pin = None
        for match in LIBERTY_ITEM.finditer(text):
            group, argument, attribute, value = match.groups()
            if group == "library":
                library = argument.strip().strip('"')
            elif group == "cell":
                cell = LibCell(argument.strip().strip('"'), library)
                cells.setdefault(cell.name, cell)
                pin = None
            elif cell is None:
                continue
            elif group in ("pin", "bus"):
                pin = argument.strip().strip('"')
            elif group == "pg_pin":
                pin = None
            elif group in ("ff", "latch", "statetable"):
                cell.sequential = True
            elif attribute == "clock_gating_integrated_cell":
                cell.clock_gate = True
            elif pin is None:
                continue
            elif attribute == "direction":
                cell.pins[pin] = value.strip()
            elif attribute == "function":
                cell.functions[pin] = value.strip()
            elif attribute == "clock" and value.strip() == "true":
                cell.clock_pins.add(pin)
            elif attribute == "clock_gate_enable_pin" and value.strip() == "true":
                cell.enable_pins.add(pin)
        if not library:
            raise CheckError(f"{path} has no library group")
    for cell in cells.values():
        # a clock gate's latch is its own, not a flop
        if cell.clock_gate:
            cell.sequential = False
    return cells


# verilog netlist

TOKEN = re.compile(
    r"(?P<space>\s+)|(?P<comment>//[^\n]*|/\*.*?\*/)|(?P<attribute>\(\*.*?\*\))"
    r"|(?P<escaped>\\\S+)|(?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)|(?P<number>\d+)"
    r"|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)|(?P<symbol>[()\[\]{},;.:=#])",
    re.S,
)

CONSTANT = "constant"


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


class Netlist:
    def __init__(self):
        self.name = ""
        self.port_bits = {}
        self.vectors = {}
        self.instances = []
        self.aliases = []

    def bits(self, name):
        if name in self.vectors:
            msb, lsb = self.vectors[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]


def tokenize(text, path):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise CheckError(f"{path} line {line}: cannot read '{text[position:position + 30]}'")
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment", "attribute"):
            continue
        value = match.group()
        if kind == "escaped":
            kind = "name"
            value = value[1:]
        tokens.append((kind, value))
    return tokens


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.index = 0
        self.path = path

    def peek(self):
        if self.index < len(self.tokens):
            return self.tokens[self.index][1]
        return None

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            raise CheckError(f"{self.path}: ends early")
        value = self.tokens[self.index][1]
        if expected is not None and value != expected:
            raise CheckError(f"{self.path}: '{expected}' expected near token {self.index} ('{value}')")
        self.index += 1
        return value

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb


def select(netlist, name, bounds):
    msb, lsb = bounds
    step = -1 if msb >= lsb else 1
    return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


def expression(parser, netlist):
    """Bits of a connection, most significant first; constants become CONSTANT."""
    if parser.peek() == "{":
        parser.take("{")
        bits = []
        while True:
            bits += expression(parser, netlist)
            if parser.peek() == ",":
                parser.take(",")
                continue
            parser.take("}")
            return bits
    kind, value = parser.tokens[parser.index]
    parser.index += 1
    if kind in ("constant", "number"):
        if kind == "number":
            return [CONSTANT]
        width = value.split("'")[0]
        return [CONSTANT] * (int(width) if width else 1)
    if kind != "name":
        raise CheckError(f"{parser.path}: connection expected, found '{value}'")
    if parser.peek() == "[":
        parser.take("[")
        first = int(parser.take())
        if parser.peek() == ":":
            parser.take(":")
            second = int(parser.take())
            parser.take("]")
            return select(netlist, value, (first, second))
        parser.take("]")
        return [f"{value}[{first}]"]
    return netlist.bits(value)


def read_netlist(path, top=None):
    text = read_text(path, "netlist")
    parser = Parser(tokenize(text, path), path)
    found = None
    while parser.peek() is not None:
        parser.take("module")
        netlist = Netlist()
        netlist.name = parser.take()
        parse_module(parser, netlist)
        if top is None or netlist.name == top:
            found = netlist
    if found is None:
        raise CheckError(f"{path} has no module {top}")
    if not found.instances:
        raise CheckError(f"{path}: module {found.name} has no instances")
    return found


def parse_module(parser, netlist):
    if parser.peek() == "(":
        while parser.take() != ";":
            pass
    else:
        parser.take(";")
    while True:
        word = parser.take()
        if word == "endmodule":
            return
        if word in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
            bounds = parser.range()
            while True:
                name = parser.take()
                if bounds:
                    netlist.vectors[name] = bounds
                if word in ("input", "output", "inout"):
                    for bit in netlist.bits(name):
                        netlist.port_bits[bit] = word
                if parser.take() == ";":
                    break
        elif word == "assign":
            left = expression(parser, netlist)
            parser.take("=")
            right = expression(parser, netlist)
            parser.take(";")
            if len(left) != len(right):
                raise CheckError(f"{parser.path}: assign of unequal widths")
            netlist.aliases += list(zip(left, right))
        else:
            if parser.peek() == "#":
                raise CheckError(f"{parser.path}: parameters on instance of {word}")
            instance = Instance(word, parser.take())
            parser.take("(")
            while parser.peek() != ")":
                parser.take(".")
                pin = parser.take()
                parser.take("(")
                bits = [] if parser.peek() == ")" else expression(parser, netlist)
                parser.take(")")
                if len(bits) == 1:
                    instance.pins[pin] = bits[0]
                else:
                    for offset, bit in enumerate(bits):
                        instance.pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
                if parser.peek() == ",":
                    parser.take(",")
            parser.take(")")
            parser.take(";")
            netlist.instances.append(instance)


class Connectivity:
    """The driver of every net bit, with each instance pin classed by its Liberty direction."""

    def __init__(self, netlist, cells, macros=()):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.unknown = sorted({i.cell for i in netlist.instances if i.cell not in cells and i.cell not in macros})
        if self.unknown:
            raise CheckError(f"cells without a Liberty model: {' '.join(self.unknown[:8])}")
        for bit, direction in netlist.port_bits.items():
            if direction == "input":
                self.add_driver(bit, ("port", bit))
        for instance in netlist.instances:
            cell = cells.get(instance.cell)
            if cell is None:
                continue
            for pin, net in instance.pins.items():
                if net == CONSTANT:
                    continue
                direction = cell.direction(pin)
                if direction == "output":
                    self.add_driver(net, (instance, pin))
                elif direction != "input":
                    raise CheckError(f"pin {pin} of {instance.cell} has no direction in its Liberty model")
        for left, right in netlist.aliases:
            if right != CONSTANT:
                self.add_driver(left, ("alias", right))

    def add_driver(self, net, driver):
        if net in self.driver:
            raise CheckError(f"net {net} has two drivers")
        self.driver[net] = driver
