import argparse
import re
import sys


class NetlistError(Exception):
    pass


# liberty reading

LIBERTY_TOKEN = re.compile(
    r'(?P<space>\s+|\\[ \t]*\r?\n|/\*.*?\*/|//[^\n]*)'
    r'|(?P<string>"(?:[^"\\]|\\.)*")'
    r'|(?P<word>(?:[^\s(){};:,"\\\[]|\[[^\]]*\])+)'
    r'|(?P<punct>[(){};:,])'
    r'|(?P<bad>.)', re.S)


def liberty_tokens(text, path):
    tokens = []
    for match in LIBERTY_TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "space":
            continue
        if kind == "bad":
            line = text.count("\n", 0, match.start()) + 1
            raise NetlistError(f"{path}:{line}: unexpected character {match.group()!r}")
        value = match.group()
        if kind == "string":
            value = value[1:-1]
        tokens.append((kind, value, match.start(), match.end()))
    return tokens


class Group:
    def __init__(self, name, arguments):
        self.name = name
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def children(self, name):
        return [group for group in self.groups if group.name == name]


def parse_liberty(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise NetlistError(f"Liberty file {path} cannot be read ({error.strerror})")
    tokens = liberty_tokens(text, path)
    position = 0

    def fail(message):
        offset = tokens[position][2] if position < len(tokens) else len(text)
        line = text.count("\n", 0, offset) + 1
        raise NetlistError(f"{path}:{line}: {message}")

    def expect(value):
        nonlocal position
        if position >= len(tokens) or tokens[position][1] != value or tokens[position][0] not in ("punct",):
            fail(f"expected {value!r}")
        position += 1

    def statements(group):
        nonlocal position
        while position < len(tokens):
            kind, value = tokens[position][:2]
            if kind == "punct" and value == "}":
                return
            if kind == "punct" and value == ";":
                position += 1
                continue
            if kind not in ("word", "string"):
                fail(f"unexpected {value!r}")
            name = value
            position += 1
            if position >= len(tokens):
                fail("statement cut off at the end of the file")
            kind, value = tokens[position][:2]
            if value == ":" and kind == "punct":
                position += 1
                # the kit's SRAM files end some attributes at the line end
                # without a semicolon
                words = []
                while position < len(tokens) and not (tokens[position][0] == "punct" and tokens[position][1] in ";}"):
                    if words and "\n" in text[tokens[position - 1][3]:tokens[position][2]]:
                        break
                    if tokens[position][0] == "punct" and tokens[position][1] in "{(":
                        fail(f"unexpected {tokens[position][1]!r} in attribute {name}")
                    words.append(tokens[position][1])
                    position += 1
                if not words:
                    fail(f"attribute {name} has no value")
                group.attributes.setdefault(name, " ".join(words))
                continue
            if value == "(" and kind == "punct":
                position += 1
                arguments = []
                while position < len(tokens) and not (tokens[position][0] == "punct" and tokens[position][1] == ")"):
                    if tokens[position][0] != "punct" or tokens[position][1] == ":":
                        arguments.append(tokens[position][1])
                    elif tokens[position][1] != ",":
                        fail(f"unexpected {tokens[position][1]!r} in the arguments of {name}")
                    position += 1
                expect(")")
                if position < len(tokens) and tokens[position][1] == "{" and tokens[position][0] == "punct":
                    position += 1
                    child = Group(name, arguments)
                    statements(child)
                    expect("}")
                    group.groups.append(child)
                continue
            fail(f"unexpected {value!r} after {name}")

    root = Group("", [])
    statements(root)
    if position != len(tokens):
        fail("unbalanced '}'")
    libraries = root.children("library")
    if not libraries:
        raise NetlistError(f"{path}: no library group")
    return libraries


# liberty functions

FUNCTION_TOKEN = re.compile(r"\s*(?:(?P<name>[A-Za-z_][A-Za-z0-9_\[\]]*)|(?P<const>[01])\b|(?P<op>[!'^*&+|()]))")


def parse_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match or match.end() == position:
            raise NetlistError(f"function {text!r} cannot be read")
        position = match.end()
        tokens.append((match.lastgroup, match.group(match.lastgroup)))
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else (None, None)

    def primary():
        nonlocal index
        kind, value = peek()
        if kind == "op" and value == "!":
            index += 1
            return ("not", primary())
        if kind == "op" and value == "(":
            index += 1
            node = either()
            if peek() != ("op", ")"):
                raise NetlistError(f"function {text!r}: missing ')'")
            index += 1
        elif kind == "name":
            index += 1
            node = ("pin", value)
        elif kind == "const":
            index += 1
            node = ("const", int(value))
        else:
            raise NetlistError(f"function {text!r} cannot be read")
        while peek() == ("op", "'"):
            index += 1
            node = ("not", node)
        return node

    def exclusive():
        nonlocal index
        node = primary()
        while peek() == ("op", "^"):
            index += 1
            node = ("xor", node, primary())
        return node

    def both():
        nonlocal index
        node = exclusive()
        while True:
            kind, value = peek()
            if kind == "op" and value in "*&":
                index += 1
            elif not (kind in ("name", "const") or (kind == "op" and value in "!(")):
                return node
            node = ("and", node, exclusive())

    def either():
        nonlocal index
        node = both()
        while peek()[0] == "op" and peek()[1] in "+|":
            index += 1
            node = ("or", node, both())
        return node

    node = either()
    if index != len(tokens):
        raise NetlistError(f"function {text!r} cannot be read")
    return node


def function_pins(node):
    if node[0] == "pin":
        return {node[1]}
    if node[0] == "const":
        return set()
    return set().union(*(function_pins(child) for child in node[1:]))


def evaluate(node, values):
    kind = node[0]
    if kind == "pin":
        return values[node[1]]
    if kind == "const":
        return node[1]
    if kind == "not":
        return 1 - evaluate(node[1], values)
    left = evaluate(node[1], values)
    right = evaluate(node[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


# cell models

class Cell:
    def __init__(self, name):
        self.name = name
        self.kind = "combinational"
        self.directions = {}
        self.buses = {}
        self.functions = {}
        self.controls = []
        self.clock_pins = []
        self.clock_inputs = []
        self.states = ["IQ", "IQN"]
        self.problem = None

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]


def bus_bits(name, types, library, bus):
    type_name = bus.attributes.get("bus_type")
    if type_name not in types:
        raise NetlistError(f"{library}: bus {name} has no type")
    low = int(types[type_name].attributes["bit_from"])
    high = int(types[type_name].attributes["bit_to"])
    step = -1 if low > high else 1
    return [f"{name}[{index}]" for index in range(low, high + step, step)]


def read_cells(paths):
    cells = {}
    for path in paths:
        for library in parse_liberty(path):
            types = {group.arguments[0]: group for group in library.children("type") if group.arguments}
            for group in library.children("cell"):
                cell = Cell(group.arguments[0])
                types.update({child.arguments[0]: child for child in group.children("type") if child.arguments})
                for pin in group.children("pg_pin"):
                    for name in pin.arguments:
                        cell.directions[name] = "supply"
                for pin in group.children("pin"):
                    for name in pin.arguments:
                        cell.directions[name] = pin.attributes.get("direction", "")
                        if "function" in pin.attributes:
                            cell.functions[name] = pin.attributes["function"]
                        if pin.attributes.get("clock_gate_clock_pin") == "true":
                            cell.clock_pins.append(name)
                for bus in group.children("bus"):
                    name = bus.arguments[0]
                    bits = bus_bits(name, types, path, bus)
                    cell.buses[name] = bits
                    for bit in bits:
                        cell.directions[bit] = bus.attributes.get("direction", "")
                states = group.children("ff") + group.children("ff_bank")
                latches = group.children("latch") + group.children("latch_bank")
                if states or latches:
                    cell.kind = "flop" if states else "latch"
                    for state in states + latches:
                        for control in ("clear", "preset"):
                            if control in state.attributes:
                                cell.controls.append((control, parse_function(state.attributes[control])))
                        cell.states = state.arguments[:2]
                        for clock in ("clocked_on", "clocked_on_also", "enable", "enable_also"):
                            if clock in state.attributes:
                                cell.clock_inputs.extend(sorted(function_pins(parse_function(state.attributes[clock]))))
                elif "clock_gating_integrated_cell" in group.attributes:
                    cell.kind = "clock gate"
                    if len(cell.clock_pins) != 1:
                        cell.kind = "unknown"
                        cell.problem = f"{len(cell.clock_pins)} clock pins for a clock gate"
                elif group.children("memory") or group.attributes.get("type") == "ram":
                    cell.kind = "macro"
                elif group.children("statetable"):
                    cell.kind = "unknown"
                    cell.problem = "a state table without a flop, latch or clock gate"
                outputs = [pin for pin, direction in cell.directions.items() if direction in ("output", "inout")]
                if cell.kind == "combinational":
                    if not outputs:
                        cell.kind = "physical"
                    elif any(cell.directions[pin] == "inout" for pin in outputs):
                        cell.kind = "unknown"
                        cell.problem = "an inout pin"
                    elif any(pin not in cell.functions for pin in outputs):
                        cell.kind = "unknown"
                        cell.problem = "an output without a function"
                    else:
                        for pin in outputs:
                            cell.functions[pin] = parse_function(cell.functions[pin])
                        if not cell.inputs():
                            cell.kind = "tie"
                elif cell.kind == "flop" or cell.kind == "latch":
                    for pin in outputs:
                        if pin in cell.functions:
                            cell.functions[pin] = parse_function(cell.functions[pin])
                cells[cell.name] = cell
    return cells


# netlist reading

VERILOG_TOKEN = re.compile(
    r"(?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))"
    r"|\\(?P<escaped>\S+)"
    r"|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<based>(?:\d+\s*)?'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+)"
    r"|(?P<number>\d+)"
    r"|(?P<punct>[()\[\]{},;.:=#])"
    r"|(?P<bad>.)", re.S)

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "tri", "supply0", "supply1", "assign"}


class Tokens:
    def __init__(self, text, path):
        self.text = text
        self.path = path
        self.matches = VERILOG_TOKEN.finditer(text)
        self.current = None
        self.advance()

    def advance(self):
        for match in self.matches:
            kind = match.lastgroup
            if kind == "space":
                continue
            if kind == "bad":
                self.current = match
                self.fail(f"unexpected character {match.group()!r}")
            self.current = (kind, match.group(kind), match.start())
            return
        self.current = (None, None, len(self.text))

    def fail(self, message):
        offset = self.current[2] if isinstance(self.current, tuple) else self.current.start()
        line = self.text.count("\n", 0, offset) + 1
        raise NetlistError(f"{self.path}:{line}: {message}")

    def peek(self):
        return self.current[1] if self.current[0] != "escaped" else None

    def take(self, value=None):
        kind, text, _ = self.current
        if kind is None:
            self.fail("unexpected end of file")
        if value is not None and (text != value or kind in ("escaped",)):
            self.fail(f"expected {value!r}, found {text!r}")
        self.advance()
        return kind, text

    def identifier(self):
        kind, text, _ = self.current
        if kind == "escaped" or (kind == "name" and text not in KEYWORDS):
            self.advance()
            return text
        self.fail(f"expected a name, found {text!r}")

    def number(self):
        kind, text, _ = self.current
        if kind != "number":
            self.fail(f"expected a number, found {text!r}")
        self.advance()
        return int(text)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.constants = {}
        self.assigns = []
        self.instances = []


def parse_range(tokens):
    if tokens.peek() != "[":
        return None
    tokens.take("[")
    high = tokens.number()
    tokens.take(":")
    low = tokens.number()
    tokens.take("]")
    return (high, low)


def constant_bits(text, tokens):
    match = re.fullmatch(r"(?:(\d+)\s*)?'[sS]?([bBoOdDhH])\s*([0-9a-fA-FxXzZ_?]+)", text)
    width = int(match.group(1)) if match.group(1) else 32
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower()
    if base == "d":
        if not digits.isdigit():
            tokens.fail(f"constant {text} has unknown digits")
        bits = bin(int(digits))[2:]
    else:
        size = {"b": 1, "o": 3, "h": 4}[base]
        bits = ""
        for digit in digits:
            if digit in "xz?":
                bits += ("x" if digit == "x" else "z") * size
            else:
                bits += format(int(digit, 16), f"0{size}b")
    pad = bits[0] if bits and bits[0] in "xz" else "0"
    bits = bits.rjust(width, pad)[-width:]
    return [" " + ("x" if bit in "xz?" else bit) for bit in bits]


def parse_expression(tokens):
    kind, text, _ = tokens.current
    if text == "{" and kind == "punct":
        tokens.take("{")
        if tokens.current[0] == "number":
            count = tokens.number()
            tokens.take("{")
            inner = parse_expression(tokens)
            parts = [inner]
            while tokens.peek() == ",":
                tokens.take(",")
                parts.append(parse_expression(tokens))
            tokens.take("}")
            tokens.take("}")
            return ("repeat", count, ("concat", parts))
        parts = [parse_expression(tokens)]
        while tokens.peek() == ",":
            tokens.take(",")
            parts.append(parse_expression(tokens))
        tokens.take("}")
        return ("concat", parts)
    if kind == "based":
        tokens.advance()
        return ("bits", constant_bits(text, tokens))
    if kind == "number":
        tokens.fail(f"unsized constant {text} in a connection")
    name = tokens.identifier()
    if tokens.peek() == "[":
        tokens.take("[")
        high = tokens.number()
        if tokens.peek() == ":":
            tokens.take(":")
            low = tokens.number()
            tokens.take("]")
            return ("part", name, high, low)
        tokens.take("]")
        return ("part", name, high, high)
    return ("name", name)


def parse_netlist(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise NetlistError(f"netlist {path} cannot be read ({error.strerror})")
    tokens = Tokens(text, path)
    modules = {}
    while tokens.current[0] is not None:
        tokens.take("module")
        module = Module(tokens.identifier())
        if module.name in modules:
            tokens.fail(f"module {module.name} defined twice")
        modules[module.name] = module
        if tokens.peek() == "(":
            tokens.take("(")
            direction = None
            while tokens.peek() != ")":
                if tokens.peek() in ("input", "output", "inout"):
                    direction = tokens.take()[1]
                    if tokens.peek() == "wire":
                        tokens.take("wire")
                    width = parse_range(tokens)
                if direction:
                    name = tokens.identifier()
                    module.directions[name] = direction
                    if width:
                        module.ranges[name] = width
                else:
                    name = tokens.identifier()
                module.ports.append(name)
                if tokens.peek() == ",":
                    tokens.take(",")
            tokens.take(")")
        tokens.take(";")
        parse_items(tokens, module)
    if not modules:
        raise NetlistError(f"{path}: no module")
    return modules


def parse_items(tokens, module):
    while True:
        kind, text, _ = tokens.current
        if kind is None:
            tokens.fail(f"module {module.name} has no endmodule")
        if kind == "name" and text == "endmodule":
            tokens.take()
            return
        if kind == "name" and text in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
            tokens.take()
            if text in ("input", "output", "inout") and tokens.peek() == "wire":
                tokens.take("wire")
            width = parse_range(tokens)
            while True:
                name = tokens.identifier()
                if text in ("input", "output", "inout"):
                    module.directions[name] = text
                if width:
                    if module.ranges.get(name, width) != width:
                        tokens.fail(f"{name} declared with two ranges")
                    module.ranges[name] = width
                if text.startswith("supply"):
                    module.constants[name] = " " + text[-1]
                if tokens.peek() != ",":
                    break
                tokens.take(",")
            tokens.take(";")
            continue
        if kind == "name" and text == "assign":
            tokens.take()
            while True:
                target = parse_expression(tokens)
                tokens.take("=")
                source = parse_expression(tokens)
                module.assigns.append((target, source, tokens.current[2]))
                if tokens.peek() != ",":
                    break
                tokens.take(",")
            tokens.take(";")
            continue
        if kind not in ("name", "escaped") or (kind == "name" and text in KEYWORDS):
            tokens.fail(f"unexpected {text!r} in module {module.name}")
        master = tokens.identifier()
        if tokens.peek() == "#":
            tokens.fail(f"parameters on an instance of {master}")
        while True:
            name = tokens.identifier()
            if tokens.peek() == "[":
                tokens.fail(f"instance array {name}")
            tokens.take("(")
            connections = {}
            while tokens.peek() != ")":
                if tokens.peek() != ".":
                    tokens.fail(f"connection by position on {name}")
                tokens.take(".")
                pin = tokens.identifier()
                tokens.take("(")
                if pin in connections:
                    tokens.fail(f"pin {pin} of {name} connected twice")
                connections[pin] = None if tokens.peek() == ")" else parse_expression(tokens)
                tokens.take(")")
                if tokens.peek() == ",":
                    tokens.take(",")
            tokens.take(")")
            module.instances.append((master, name, connections))
            if tokens.peek() != ",":
                break
            tokens.take(",")
        tokens.take(";")


class Design:
    def __init__(self):
        self.parent = {}
        self.instances = {}
        self.inputs = set()
        self.inouts = set()
        self.unknown = {}

    def find(self, key):
        parent = self.parent
        if key not in parent:
            parent[key] = key
            return key
        while parent[key] != key:
            parent[key] = parent[parent[key]]
            key = parent[key]
        return key

    def join(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first != second:
            if second.startswith(" "):
                first, second = second, first
            self.parent[second] = first


def expression_bits(expression, module, prefix):
    kind = expression[0]
    if kind == "bits":
        return list(expression[1])
    if kind == "concat":
        bits = []
        for part in expression[1]:
            bits.extend(expression_bits(part, module, prefix))
        return bits
    if kind == "repeat":
        return expression_bits(expression[2], module, prefix) * expression[1]
    name = expression[1]
    if name in module.constants and kind == "name":
        return [module.constants[name]]
    width = module.ranges.get(name)
    if kind == "name":
        if width is None:
            return [prefix + name]
        high, low = width
    else:
        high, low = expression[2], expression[3]
        if width is None:
            raise NetlistError(f"module {module.name}: {name} is not a bus")
        outer_high, outer_low = width
        for index in (high, low):
            if not min(outer_high, outer_low) <= index <= max(outer_high, outer_low):
                raise NetlistError(f"module {module.name}: {name}[{index}] is outside its range")
    step = -1 if high >= low else 1
    return [f"{prefix}{name}[{index}]" for index in range(high, low + step, step)]


def port_bits(module, name, prefix):
    return expression_bits(("name", name), module, prefix)


def elaborate(modules, cells, top):
    design = Design()
    top_module = modules[top]
    for name in top_module.ports:
        direction = top_module.directions.get(name)
        if direction is None:
            raise NetlistError(f"port {name} of {top} has no direction")
        for bit in port_bits(top_module, name, ""):
            if direction == "input":
                design.inputs.add(bit)
            elif direction == "inout":
                design.inouts.add(bit)
    pending = [(top_module, "", ())]
    while pending:
        module, prefix, path = pending.pop()
        for target, source, _ in module.assigns:
            left = expression_bits(target, module, prefix)
            right = expression_bits(source, module, prefix)
            if len(left) != len(right):
                raise NetlistError(f"module {module.name}: assign of {len(right)} bits to {len(left)} bits")
            for first, second in zip(left, right):
                if first.startswith(" "):
                    raise NetlistError(f"module {module.name}: assign to a constant")
                design.join(first, second)
        for master, name, connections in module.instances:
            full_name = prefix + name
            if master in modules:
                child = modules[master]
                if master in path:
                    raise NetlistError(f"module {master} instantiates itself")
                child_prefix = full_name + "."
                for pin, expression in connections.items():
                    if pin not in child.ports:
                        raise NetlistError(f"{full_name}: module {master} has no port {pin}")
                    if expression is None:
                        continue
                    inner = port_bits(child, pin, child_prefix)
                    outer = expression_bits(expression, module, prefix)
                    if len(inner) != len(outer):
                        raise NetlistError(f"{full_name}: port {pin} has {len(inner)} bits and is given {len(outer)}")
                    for first, second in zip(inner, outer):
                        design.join(first, second)
                pending.append((child, child_prefix, path + (master,)))
                continue
            if full_name in design.instances:
                raise NetlistError(f"instance {full_name} appears twice")
            cell = cells.get(master)
            if cell is None:
                design.unknown[master] = design.unknown.get(master, 0) + 1
                continue
            pins = {}
            for pin, expression in connections.items():
                bits = cell.buses.get(pin, [pin])
                if bits[0] not in cell.directions:
                    raise NetlistError(f"{full_name}: cell {master} has no pin {pin}")
                if expression is None:
                    continue
                nets = expression_bits(expression, module, prefix)
                if len(nets) != len(bits):
                    raise NetlistError(f"{full_name}: pin {pin} has {len(bits)} bits and is given {len(nets)}")
                for bit, net in zip(bits, nets):
                    pins[bit] = net
            design.instances[full_name] = (cell, pins)
    return design


# tracing

def shown(net):
    return f"1'b{net[1]}" if net.startswith(" ") else net


class Trace:
    def __init__(self, design):
        self.design = design
        self.drivers = {}
        self.constant = {}
        for key in (" 0", " 1", " x"):
            root = design.find(key)
            if root in self.constant:
                raise NetlistError("constants of different value are joined")
            self.constant[root] = key[1]
        for name, (cell, pins) in design.instances.items():
            for pin, net in pins.items():
                if cell.directions[pin] in ("output", "inout"):
                    self.drivers.setdefault(design.find(net), []).append((name, pin))
        self.ports = {design.find(bit): bit for bit in design.inputs | design.inouts}
        self.inputs = {design.find(bit) for bit in design.inputs}
        self.inouts = {design.find(bit) for bit in design.inouts}
        self.values = {}

    def driver(self, net):
        root = self.design.find(net)
        drivers = list(self.drivers.get(root, []))
        if root in self.constant:
            if drivers:
                raise NetlistError(f"net {shown(net)} is tied to {self.constant[root]} and driven by {drivers[0][0]}/{drivers[0][1]}")
            return ("constant", self.constant[root])
        if root in self.inputs or root in self.inouts:
            drivers.append(("port", self.ports[root]))
        if not drivers:
            raise NetlistError(f"net {shown(net)} has no driver")
        if len(drivers) > 1:
            names = ", ".join(f"{name}/{pin}" if name != "port" else f"port {pin}" for name, pin in drivers)
            raise NetlistError(f"net {shown(net)} has {len(drivers)} drivers ({names})")
        if root in self.inouts:
            raise NetlistError(f"net {net} is an inout port")
        if drivers[0][0] == "port":
            return ("port", self.ports[root])
        name, pin = drivers[0]
        cell = self.design.instances[name][0]
        if cell.directions[pin] == "inout":
            raise NetlistError(f"net {net} is driven by inout pin {pin} of {name} ({cell.name})")
        return ("cell", name, pin)

    def value(self, net, stack=()):
        # constant value of a net through ties and logic, or None
        root = self.design.find(net)
        if root in self.values:
            return self.values[root]
        if root in stack:
            return None
        try:
            source = self.driver(net)
        except NetlistError:
            return None
        result = None
        if source[0] == "constant":
            result = None if source[1] == "x" else int(source[1])
        elif source[0] == "cell":
            cell, pins = self.design.instances[source[1]]
            if cell.kind in ("combinational", "tie"):
                function = cell.functions[source[2]]
                values = {}
                for pin in function_pins(function):
                    values[pin] = self.value(pins[pin], stack + (root,)) if pin in pins else None
                if all(value is not None for value in values.values()):
                    result = evaluate(function, values)
        self.values[root] = result
        return result

    def fan_in(self, net, clock=False):
        # sequential cells, ports and constants behind a net, through logic
        # and, for a clock, through clock gates to their enables
        sources = []
        gates = []
        enables = []
        state = {}
        stack = [(net, False)]
        while stack:
            current, leaving = stack.pop()
            root = self.design.find(current)
            if leaving:
                state[root] = "done"
                continue
            if state.get(root) == "done":
                continue
            if state.get(root) == "open":
                raise NetlistError(f"loop through net {current}")
            state[root] = "open"
            stack.append((current, True))
            source = self.driver(current)
            if source[0] != "cell":
                sources.append(source)
                continue
            name, pin = source[1], source[2]
            cell, pins = self.design.instances[name]
            if cell.kind in ("flop", "macro"):
                sources.append(source)
                continue
            if cell.kind == "tie":
                sources.append(("constant", str(self.value(current))))
                continue
            # A latch passes its input on while it is open, so the trace goes
            # on through it as through logic.
            if cell.kind == "latch":
                sources.append(source)
            elif cell.kind not in ("combinational", "clock gate"):
                raise NetlistError(f"net {current} is driven by {name} ({cell.name}), which has {cell.problem}")
            followed = cell.inputs()
            if cell.kind == "clock gate":
                gates.append(name)
                if clock:
                    followed = cell.clock_pins
                    enables.extend((name, pin) for pin in cell.inputs() if pin not in cell.clock_pins)
            for pin in followed:
                if pin not in pins:
                    raise NetlistError(f"input {pin} of {name} ({cell.name}) is not connected")
                stack.append((pins[pin], False))
        return sources, gates, enables

    def asynchronous(self, name):
        # controls of a flop or latch that are not tied off
        cell, pins = self.design.instances[name]
        found = []
        for control, function in cell.controls:
            values = {pin: self.value(pins[pin]) if pin in pins else None for pin in function_pins(function)}
            if any(value is None for value in values.values()) or evaluate(function, values):
                loose = [pin for pin, value in values.items() if value is None] or sorted(values)
                for pin in loose:
                    net = pins.get(pin)
                    found.append((control, pin, net))
        return found


# the check

FUNCTIONAL = ["A_MEN", "A_WEN", "A_REN", "A_ADDR", "A_DIN", "A_BM", "A_DLY"]
CLOCK = "A_CLK"
BIST_ENABLE = "A_BIST_EN"
BIST_PREFIX = "A_BIST_"


class Report:
    def __init__(self):
        self.counts = {"pass": 0, "FAIL": 0, "skip": 0}

    def line(self, status, item, text):
        self.counts[status] += 1
        print(f"{status:<4}  {item}: {text}")

    def note(self, text):
        print(f"      {text}")

    def finish(self):
        counts = self.counts
        print(f"table resets: {counts['pass']} passed, {counts['FAIL']} failed, {counts['skip']} skipped")
        return 1 if counts["FAIL"] else 0


def repeater(cell, pin):
    inputs = cell.inputs()
    if cell.kind != "combinational" or len(inputs) != 1:
        return None
    values = [evaluate(cell.functions[pin], {inputs[0]: value}) for value in (0, 1)]
    if values not in ([0, 1], [1, 0]):
        return None
    return inputs[0], values[0]


def describe_net(trace, net):
    # the first driver behind buffers and inverters
    if net is None:
        return "unconnected"
    text = f"on {shown(net)}"
    repeaters = 0
    seen = set()
    while True:
        try:
            source = trace.driver(net)
        except NetlistError as error:
            return f"{text}, {error}"
        if source[0] == "port":
            return f"{text} from port {source[1]}"
        if source[0] == "constant":
            return f"{text}, constant {source[1]}"
        name, pin = source[1], source[2]
        cell, pins = trace.design.instances[name]
        follow = repeater(cell, pin)
        root = trace.design.find(net)
        if follow is None or follow[0] not in pins or root in seen:
            break
        seen.add(root)
        repeaters += 1
        net = pins[follow[0]]
    behind = f" behind {repeaters} buffer{'s' if repeaters > 1 else ''} or inverter{'s' if repeaters > 1 else ''}" if repeaters else ""
    return f"{text} from {name}/{pin} ({cell.name}){behind}"


def pin_group(cell, group):
    return cell.buses.get(group, [group] if group in cell.directions else [])


def check_group(report, trace, table, group, bits, pins, flop_clocks):
    item = f"{table}/{group}"
    if not bits:
        report.line("FAIL", item, "the macro has no such pin")
        return
    reached = {}
    ports = set()
    constants = set()
    gates = set()
    memories = set()
    clocked = set()
    try:
        for bit in bits:
            if bit not in pins:
                raise NetlistError(f"{bit} is not connected")
            pending = [(pins[bit], bit, group == CLOCK, None)]
            while pending:
                net, label, clock, owner = pending.pop()
                sources, passed, enables = trace.fan_in(net, clock)
                gates.update(passed)
                for name, pin in enables:
                    gate_pins = trace.design.instances[name][1]
                    if pin not in gate_pins:
                        raise NetlistError(f"input {pin} of clock gate {name} is not connected")
                    text = f"{pin} of {name}" + (f" in the clock of {owner}" if owner else "")
                    pending.append((gate_pins[pin], text, False, owner))
                for source in sources:
                    if source[0] == "port":
                        ports.add(source[1])
                        continue
                    if source[0] == "constant":
                        if source[1] not in ("0", "1"):
                            raise NetlistError(f"{label} depends on an unknown constant")
                        constants.add(source[1])
                        continue
                    name = source[1]
                    cell, cell_pins = trace.design.instances[name]
                    if cell.kind == "macro":
                        memories.add(name)
                        continue
                    reached.setdefault(name, []).append(label)
                    if not flop_clocks or group == CLOCK or owner or name in clocked:
                        continue
                    clocked.add(name)
                    for pin in cell.clock_inputs:
                        if pin not in cell_pins:
                            raise NetlistError(f"clock {pin} of {name} is not connected")
                        pending.append((cell_pins[pin], f"clock of {name}", True, name))
    except NetlistError as error:
        report.line("FAIL", item, str(error))
        return

    failed = False
    for name in sorted(reached):
        cell = trace.design.instances[name][0]
        controls = trace.asynchronous(name)
        if not controls:
            continue
        failed = True
        labels = sorted(set(reached[name]), key=lambda label: [int(part) if part.isdigit() else part
                                                               for part in re.split(r"(\d+)", label)])
        listing = ", ".join(labels[:4]) + (f" and {len(labels) - 4} more" if len(labels) > 4 else "")
        loose = ", ".join(f"{control} {pin} {describe_net(trace, net)}" for control, pin, net in controls)
        report.line("FAIL", item, f"{cell.kind} {name} ({cell.name}) reaches {listing}, with {loose}")
    if failed:
        return
    parts = []
    for kind in ("flop", "latch"):
        count = sum(1 for name in reached if trace.design.instances[name][0].kind == kind)
        if count:
            parts.append(f"{count} {kind}{'s' if count > 1 else ''}")
    if memories:
        parts.append("outputs of " + ", ".join(sorted(memories)))
    if ports:
        parts.append(("ports " if len(ports) > 1 else "port ") + ", ".join(sorted(ports)))
    if constants:
        parts.append("constant " + " and ".join(sorted(constants)))
    if gates:
        parts.append(("through clock gates " if len(gates) > 1 else "through clock gate ") + ", ".join(sorted(gates)))
    if reached:
        parts.append("none with an asynchronous clear or preset in use")
    report.line("pass", item, ", ".join(parts))


def check_bist_enable(report, trace, table, pins):
    item = f"{table}/{BIST_ENABLE}"
    net = pins.get(BIST_ENABLE)
    if net is None:
        report.line("FAIL", item, "not connected")
        return
    inverted = 0
    repeaters = 0
    seen = set()
    try:
        while True:
            root = trace.design.find(net)
            if root in seen:
                raise NetlistError(f"loop through net {net}")
            seen.add(root)
            source = trace.driver(net)
            if source[0] != "cell":
                raise NetlistError(f"driven by {source[0]} {source[1]}, not by a flop")
            name, pin = source[1], source[2]
            cell, cell_pins = trace.design.instances[name]
            if cell.kind == "flop":
                break
            follow = repeater(cell, pin)
            if follow is None:
                raise NetlistError(f"driven through {name} ({cell.name}), which is neither a buffer nor an inverter")
            repeaters += 1
            inverted ^= follow[1]
            if follow[0] not in cell_pins:
                raise NetlistError(f"input {follow[0]} of {name} is not connected")
            net = cell_pins[follow[0]]
    except NetlistError as error:
        report.line("FAIL", item, str(error))
        return

    # a reset must leave the pin at 0, the value it has outside BIST
    reset_values = set()
    for control, _, _ in trace.asynchronous(name):
        state = 0 if control == "clear" else 1
        function = cell.functions.get(pin)
        if function is None:
            report.line("FAIL", item, f"output {pin} of {name} has no function")
            return
        output = evaluate(function, {cell.states[0]: state, cell.states[-1]: 1 - state})
        reset_values.add(output ^ inverted)
    text = f"flop {name} ({cell.name})"
    if repeaters:
        text += f" through {repeaters} buffer{'s' if repeaters > 1 else ''} or inverter{'s' if repeaters > 1 else ''}"
    if 1 in reset_values:
        report.line("FAIL", item, f"{text}, which a reset sets to 1")
        return
    if reset_values:
        report.line("pass", item, f"{text}, 0 at reset")
    else:
        report.line("pass", item, f"{text}, no asynchronous clear or preset")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("liberty", nargs="+")
    parser.add_argument("--macro", default="RM_IHPSG13_1P_512x32_c2_bm_bist")
    parser.add_argument("--scope", default="u_table")
    parser.add_argument("--tables", type=int, default=4)
    parser.add_argument("--top")
    parser.add_argument("--flop-clocks", action="store_true")
    arguments = parser.parse_args()
    report = Report()

    try:
        cells = read_cells(arguments.liberty)
        modules = parse_netlist(arguments.netlist)
        used = {master for module in modules.values() for master, _, _ in module.instances}
        if arguments.top:
            top = arguments.top
            if top not in modules:
                raise NetlistError(f"no module {top}")
        else:
            tops = [name for name in modules if name not in used]
            if len(tops) != 1:
                raise NetlistError(f"{len(tops)} top modules: {', '.join(tops)}")
            top = tops[0]
        design = elaborate(modules, cells, top)
        trace = Trace(design)
    except NetlistError as error:
        report.line("FAIL", "netlist", str(error))
        return report.finish()

    report.note(f"{arguments.netlist}: top {top}, {len(design.instances)} cell instances, {len(cells)} Liberty cells")
    if design.unknown:
        listed = ", ".join(f"{master} ({count})" for master, count in sorted(design.unknown.items()))
        report.line("FAIL", "cells", f"no Liberty cell and no module for {listed}")
    else:
        report.line("pass", "cells", "every instance is of a Liberty cell or a module of the netlist")

    tables = []
    for name in sorted(design.instances):
        cell = design.instances[name][0]
        if cell.name == arguments.macro and arguments.scope in re.split(r"[./]", name):
            tables.append(name)
    text = f"{len(tables)} {arguments.macro} under {arguments.scope} (at least {arguments.tables})"
    report.line("pass" if tables and len(tables) >= arguments.tables else "FAIL", "tables", text)
    # Leaf gates of the table port's registers take their enables from logic
    # that a reset changes at once. Whether such a gate can open at the edge of
    # a write depends on the port's states, which a structural trace cannot
    # judge, so these clocks are traced only on request.
    if not arguments.flop_clocks:
        report.line("skip", "flop clocks", "the clocks of the flops found from data pins are not traced "
                    "(--flop-clocks traces them through their clock gates to the enables)")

    for table in tables:
        cell, pins = design.instances[table]
        checked = set()
        for group in FUNCTIONAL + [CLOCK]:
            bits = pin_group(cell, group)
            checked.update(bits)
            check_group(report, trace, table, group, bits, pins, arguments.flop_clocks)
        check_bist_enable(report, trace, table, pins)
        checked.add(BIST_ENABLE)
        bist = sorted({re.sub(r"\[\d+\]$", "", pin) for pin in cell.directions
                       if pin.startswith(BIST_PREFIX) and pin != BIST_ENABLE and cell.directions[pin] == "input"})
        checked.update(pin for pin in cell.directions if pin.startswith(BIST_PREFIX))
        report.line("skip", f"{table}/{BIST_PREFIX}*",
                    f"{', '.join(bist)} not checked, because they act only while {BIST_ENABLE} is 1. "
                    f"Its flop resets to 0, its value outside BIST, and a reset during BIST leaves the tables to be written again")
        others = sorted(pin for pin, direction in cell.directions.items() if direction == "input" and pin not in checked)
        if others:
            report.line("FAIL", f"{table}/inputs", f"{', '.join(others)} not classified")

    return report.finish()


if __name__ == "__main__":
    sys.exit(main())
