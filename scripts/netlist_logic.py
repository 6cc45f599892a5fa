# ==============================================================================
# netlist_logic.py : flat netlist, cell functions and constant propagation
# ==============================================================================
"""Reads a flat structural Verilog netlist and the Liberty views of its cells,
and evaluates cells in three values (0, 1 and None for unknown).

The kit's threshold flavours share their functions, so a cell of one flavour
takes the view of another when its own library was not read.
"""

import gzip
import re

FLAVOUR = re.compile(r"_ASAP7_75t_(L|R|SL)$")


class NetlistError(Exception):
    pass


# ------------------------------------------------------------------------------
# Three-valued operators
# ------------------------------------------------------------------------------

def value_not(a):
    return None if a is None else 1 - a


def value_and(a, b):
    if a == 0 or b == 0:
        return 0
    if a is None or b is None:
        return None
    return 1


def value_or(a, b):
    if a == 1 or b == 1:
        return 1
    if a is None or b is None:
        return None
    return 0


def value_xor(a, b):
    if a is None or b is None:
        return None
    return a ^ b


# ------------------------------------------------------------------------------
# Liberty function expressions
# ------------------------------------------------------------------------------

EXPRESSION_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]\.]*|[01]|[!'*&+|^()])")


class Expression:
    """A Liberty function, compiled to a Python function of a value map."""

    def __init__(self, text):
        self.text = text
        self.tokens = self._tokenize(text)
        self.position = 0
        self.inputs = set()
        source = self._or()
        if self.position != len(self.tokens):
            raise NetlistError(f"unparsed function '{text}'")
        self.evaluate = eval(f"lambda values: {source}", {
            "value_not": value_not, "value_and": value_and,
            "value_or": value_or, "value_xor": value_xor})

    @staticmethod
    def _tokenize(text):
        tokens = []
        position = 0
        text = text.strip()
        while position < len(text):
            match = EXPRESSION_TOKEN.match(text, position)
            if not match:
                raise NetlistError(f"unparsed function '{text}'")
            tokens.append(match.group(1))
            position = match.end()
        return tokens

    def _peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def _take(self):
        token = self._peek()
        self.position += 1
        return token

    def _or(self):
        source = self._and()
        while self._peek() in ("+", "|"):
            self._take()
            source = f"value_or({source}, {self._and()})"
        return source

    def _and(self):
        source = self._xor()
        while True:
            token = self._peek()
            if token in ("*", "&"):
                self._take()
            elif token is None or token in ("+", "|", ")", "^", "'"):
                return source
            source = f"value_and({source}, {self._xor()})"

    def _xor(self):
        source = self._unary()
        while self._peek() == "^":
            self._take()
            source = f"value_xor({source}, {self._unary()})"
        return source

    def _unary(self):
        token = self._take()
        if token == "!":
            source = f"value_not({self._unary()})"
        elif token == "(":
            source = self._or()
            if self._take() != ")":
                raise NetlistError(f"unbalanced function '{self.text}'")
        elif token in ("0", "1"):
            source = token
        elif token is not None and re.match(r"[A-Za-z_]", token):
            self.inputs.add(token)
            source = f"values.get({token!r})"
        else:
            raise NetlistError(f"unparsed function '{self.text}'")
        while self._peek() == "'":
            self._take()
            source = f"value_not({source})"
        return source


# ------------------------------------------------------------------------------
# Liberty views
# ------------------------------------------------------------------------------

class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.states = {}
        self.sequential = False

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]


GROUP_START = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*?)"?\s*(?:,[^)]*)?\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?(.*?)"?\s*;')
SKIPPED_GROUPS = {"test_cell", "pg_pin", "timing", "internal_power", "leakage_power",
                  "lut_table_template", "power_lut_template", "operating_conditions"}


class Library:
    """Pin directions and functions of the cells of several Liberty files."""

    def __init__(self, paths):
        self.cells = {}
        for path in paths:
            self._read(path)

    def _read(self, path):
        opener = gzip.open if path.endswith(".gz") else open
        stack = []
        with opener(path, "rt") as liberty:
            for line in liberty:
                group = GROUP_START.match(line)
                if group:
                    self._open(stack, group.group(1), group.group(2).strip())
                    closes = line.count("}") - line.count("{") + 1
                else:
                    attribute = ATTRIBUTE.match(line)
                    if attribute and stack and not stack[-1][2]:
                        self._attribute(stack, attribute.group(1), attribute.group(2))
                    closes = line.count("}") - line.count("{")
                for _ in range(max(closes, 0)):
                    if stack:
                        stack.pop()

    def _open(self, stack, kind, name):
        skipped = bool(stack and stack[-1][2]) or kind in SKIPPED_GROUPS
        cell = stack[1][3] if len(stack) > 1 and stack[1][0] == "cell" else None
        item = None
        if not skipped:
            if kind == "cell" and len(stack) == 1:
                item = Cell(name)
                self.cells[name] = item
            elif kind == "ff" and cell is not None:
                cell.sequential = True
                item = name.split(",")[0].strip()
                cell.states[item] = {}
            elif kind in ("latch", "statetable") and cell is not None:
                cell.sequential = True
        stack.append((kind, name, skipped, item))

    @staticmethod
    def _attribute(stack, key, value):
        kind, name, _, item = stack[-1]
        cell = stack[1][3] if len(stack) > 1 and stack[1][0] == "cell" else None
        if cell is None:
            return
        if kind in ("pin", "bus"):
            if key == "direction":
                cell.directions[name] = value
            elif key == "function":
                cell.functions[name] = Expression(value)
        elif kind == "ff" and key in ("next_state", "clocked_on"):
            cell.states[item][key] = Expression(value)

    def cell(self, name):
        found = self.cells.get(name)
        if found is None:
            for flavour in ("R", "L", "SL"):
                found = self.cells.get(FLAVOUR.sub(f"_ASAP7_75t_{flavour}", name))
                if found is not None and FLAVOUR.search(name):
                    break
                found = None
        return found


# ------------------------------------------------------------------------------
# Flat structural Verilog
# ------------------------------------------------------------------------------

VERILOG_TOKEN = re.compile(r"""
    \s*(?:
      (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
    | (?P<escaped>\\\S+)
    | (?P<constant>\d*'[bBhHdD][0-9a-fA-FxXzZ_]+)
    | (?P<word>[A-Za-z_][\w$]*)
    | (?P<number>\d+)
    | (?P<symbol>[(){},;.=:\[\]#])
    )""", re.VERBOSE | re.DOTALL)

CONSTANT_NETS = {0: "1'b0", 1: "1'b1"}


def tokenize(text):
    tokens = []
    position = 0
    length = len(text)
    while position < length:
        match = VERILOG_TOKEN.match(text, position)
        if not match:
            if text[position:].strip() == "":
                break
            raise NetlistError(f"unparsed netlist text near '{text[position:position + 40]}'")
        position = match.end()
        kind = match.lastgroup
        if kind == "comment":
            continue
        token = match.group(kind)
        if kind == "escaped":
            token = token[1:]
        tokens.append((kind, token))
    return tokens


class Instance:
    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.pins = {}


class Netlist:
    """One module of a flat netlist: ports, instances and the nets between them."""

    def __init__(self, path, top, library):
        self.path = path
        self.top = top
        self.library = library
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.aliases = {}
        with open(path) as netlist:
            tokens = tokenize(netlist.read())
        self._parse(tokens)
        self._connect()

    # Parsing

    def _parse(self, tokens):
        position = 0
        found = False
        while position < len(tokens):
            kind, token = tokens[position]
            if kind == "word" and token == "module":
                name = tokens[position + 1][1]
                end = self._find_word(tokens, position, "endmodule")
                if name == self.top:
                    self._parse_module(tokens[position:end])
                    found = True
                position = end + 1
            else:
                position += 1
        if not found:
            raise NetlistError(f"no module {self.top} in {self.path}")

    @staticmethod
    def _find_word(tokens, start, word):
        for index in range(start, len(tokens)):
            if tokens[index] == ("word", word):
                return index
        raise NetlistError(f"no {word} after token {start}")

    def _parse_module(self, tokens):
        statements = []
        current = []
        header_end = next(index for index, token in enumerate(tokens) if token == ("symbol", ";"))
        for token in tokens[header_end + 1:]:
            current.append(token)
            if token == ("symbol", ";"):
                statements.append(current)
                current = []
        for statement in statements:
            head = statement[0][1]
            if statement[0][0] == "word" and head in ("input", "output", "inout", "wire"):
                self._declaration(statement)
            elif statement[0][0] == "word" and head == "assign":
                self._assign(statement)
            elif statement[0][0] in ("word", "escaped"):
                self._instance(statement)
            else:
                raise NetlistError(f"unparsed statement starting '{head}'")

    def _declaration(self, statement):
        direction = statement[0][1]
        position = 1
        width = None
        if statement[position] == ("symbol", "["):
            msb = int(statement[position + 1][1])
            lsb = int(statement[position + 3][1])
            width = (msb, lsb)
            position += 5
        for kind, token in statement[position:]:
            if kind in ("word", "escaped"):
                if width:
                    self.widths[token] = width
                if direction != "wire":
                    self.ports[token] = direction

    def _assign(self, statement):
        equals = statement.index(("symbol", "="))
        left = self._bits(statement[1:equals])
        right = self._bits(statement[equals + 1:-1])
        if len(left) != len(right):
            raise NetlistError(f"assign of {len(right)} bits to {len(left)}")
        for target, source in zip(left, right):
            self.aliases[target] = source

    def _instance(self, statement):
        cell = statement[0][1]
        position = 1
        if statement[position] == ("symbol", "#"):
            depth = 0
            while True:
                position += 1
                if statement[position] == ("symbol", "("):
                    depth += 1
                elif statement[position] == ("symbol", ")"):
                    depth -= 1
                    if depth == 0:
                        position += 1
                        break
        name = statement[position][1]
        instance = Instance(name, cell)
        position += 2
        while position < len(statement) and statement[position] == ("symbol", "."):
            pin = statement[position + 1][1]
            depth = 0
            start = position + 2
            end = start
            while True:
                if statement[end] == ("symbol", "("):
                    depth += 1
                elif statement[end] == ("symbol", ")"):
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            bits = self._bits(statement[start + 1:end])
            if len(bits) == 1:
                instance.pins[pin] = bits[0]
            else:
                for index, bit in enumerate(reversed(bits)):
                    instance.pins[f"{pin}[{index}]"] = bit
            position = end + 1
            if statement[position] == ("symbol", ","):
                position += 1
        if name in self.instances:
            raise NetlistError(f"instance {name} twice")
        self.instances[name] = instance

    def _bits(self, tokens):
        bits = []
        position = 0
        while position < len(tokens):
            kind, token = tokens[position]
            if kind in ("word", "escaped"):
                if position + 1 < len(tokens) and tokens[position + 1] == ("symbol", "["):
                    first = int(tokens[position + 2][1])
                    if tokens[position + 3] == ("symbol", ":"):
                        last = int(tokens[position + 4][1])
                        step = -1 if first >= last else 1
                        bits.extend(f"{token}[{index}]" for index in range(first, last + step, step))
                        position += 6
                    else:
                        bits.append(f"{token}[{first}]")
                        position += 4
                    continue
                if token in self.widths:
                    msb, lsb = self.widths[token]
                    step = -1 if msb >= lsb else 1
                    bits.extend(f"{token}[{index}]" for index in range(msb, lsb + step, step))
                else:
                    bits.append(token)
            elif kind == "constant":
                size, _, digits = token.partition("'")
                base = {"b": 2, "h": 16, "d": 10}[digits[0].lower()]
                digits = digits[1:].replace("_", "")
                if re.search(r"[xXzZ]", digits):
                    raise NetlistError(f"unknown constant {token} in the netlist")
                count = int(size) if size else 32
                number = int(digits, base)
                bits.extend(CONSTANT_NETS[(number >> index) & 1] for index in range(count - 1, -1, -1))
            position += 1
        return bits

    # Connectivity

    def resolve(self, net):
        seen = set()
        while net in self.aliases:
            if net in seen:
                raise NetlistError(f"assign loop at {net}")
            seen.add(net)
            net = self.aliases[net]
        return net

    def port_bits(self, port):
        if port in self.widths:
            msb, lsb = self.widths[port]
            step = -1 if msb >= lsb else 1
            return [f"{port}[{index}]" for index in range(msb, lsb + step, step)]
        return [port]

    def _connect(self):
        self.drivers = {}
        self.loads = {}
        self.output_ports = {}
        for value, net in CONSTANT_NETS.items():
            self.drivers[net] = ("constant", value)
        for port, direction in self.ports.items():
            for bit in self.port_bits(port):
                net = self.resolve(bit)
                if direction == "input":
                    self._drive(net, ("port", bit))
                else:
                    self.output_ports.setdefault(net, []).append(bit)
        for instance in self.instances.values():
            cell = self.library.cell(instance.cell)
            if cell is None and not instance.pins:
                continue
            if cell is None:
                raise NetlistError(f"no view of cell {instance.cell} ({instance.name})")
            for pin, net in list(instance.pins.items()):
                net = self.resolve(net)
                instance.pins[pin] = net
                direction = cell.directions.get(pin, cell.directions.get(pin.split("[")[0]))
                if direction is None:
                    raise NetlistError(f"cell {instance.cell} has no pin {pin} ({instance.name})")
                if direction == "output":
                    self._drive(net, ("pin", instance.name, pin))
                else:
                    self.loads.setdefault(net, []).append((instance.name, pin))

    def _drive(self, net, driver):
        if net in self.drivers and self.drivers[net] != driver:
            raise NetlistError(f"net {net} has several drivers")
        self.drivers[net] = driver

    def cell_of(self, instance_name):
        return self.library.cell(self.instances[instance_name].cell)

    def input_values(self, instance, values):
        cell = self.library.cell(instance.cell)
        return {pin: values.get(instance.pins[pin]) for pin in cell.inputs() if pin in instance.pins}


# ------------------------------------------------------------------------------
# Constant propagation
# ------------------------------------------------------------------------------

def propagate(netlist, fixed):
    """Net values that follow from the fixed nets through combinational cells."""
    values = dict(fixed)
    values.update({net: value for value, net in CONSTANT_NETS.items()})
    pending = list(values)

    # Tie cells
    for instance in netlist.instances.values():
        cell = netlist.library.cell(instance.cell)
        if cell is None or cell.sequential or cell.inputs():
            continue
        for pin, function in cell.functions.items():
            if pin in instance.pins:
                values[instance.pins[pin]] = function.evaluate({})
                pending.append(instance.pins[pin])

    while pending:
        net = pending.pop()
        for name, _ in netlist.loads.get(net, []):
            instance = netlist.instances[name]
            cell = netlist.library.cell(instance.cell)
            if cell.sequential or not cell.functions:
                continue
            inputs = netlist.input_values(instance, values)
            for pin, function in cell.functions.items():
                output = instance.pins.get(pin)
                if output is None or output in fixed:
                    continue
                value = function.evaluate(inputs)
                if value is not None and values.get(output) is None:
                    values[output] = value
                    pending.append(output)
    return values
