import re
from dataclasses import dataclass, field

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[bBhHdD][0-9a-fA-FxXzZ_]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.=])
""", re.VERBOSE | re.DOTALL)

BUFFER_MASTER = re.compile(r"^(BUFx|HB\dx)")
INVERTER_MASTER = re.compile(r"^(INVx|CKINVDCx)")
SCAN_FLOP_MASTER = re.compile(r"^SDF")
FLOP_MASTER = re.compile(r"^(SDF|DFF)")
CLOCK_GATE_MASTER = re.compile(r"^ICG")


class NetlistError(Exception):
    pass


@dataclass
class Instance:
    master: str
    name: str
    pins: dict = field(default_factory=dict)


@dataclass
class Module:
    name: str
    ports: list = field(default_factory=list)
    directions: dict = field(default_factory=dict)
    ranges: dict = field(default_factory=dict)
    instances: list = field(default_factory=list)
    assigns: list = field(default_factory=list)

    def port_bits(self, port):
        if self.ranges.get(port) is None:
            return [port]
        msb, lsb = self.ranges[port]
        step = -1 if msb >= lsb else 1
        return [f"{port}[{index}]" for index in range(msb, lsb + step, step)]

    def pin_direction(self, pin):
        return self.directions.get(pin.split("[")[0])


# TOKENS
def tokenize(text, path):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if match is None:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"{path}:{line}: cannot read '{text[position:position + 40]}'")
        kind = match.lastgroup
        if kind == "escaped":
            tokens.append(("name", match.group()))
        elif kind not in ("space", "comment"):
            tokens.append((kind, match.group()))
        position = match.end()
    return tokens


class Reader:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.position = 0
        self.path = path

    def peek(self):
        return self.tokens[self.position][1] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            raise NetlistError(f"{self.path}: unexpected end of file")
        value = self.tokens[self.position][1]
        if expected is not None and value != expected:
            raise NetlistError(f"{self.path}: expected '{expected}', found '{value}' at token {self.position}")
        self.position += 1
        return value

    def take_number(self):
        kind, value = self.tokens[self.position]
        if kind != "number":
            raise NetlistError(f"{self.path}: expected a number, found '{value}'")
        self.position += 1
        return int(value)


# EXPRESSIONS
# A connection is a list of bits, most significant first. A constant bit is
# written 1'b0 or 1'b1.
def read_expression(reader, module):
    if reader.peek() == "{":
        reader.take("{")
        bits = read_expression(reader, module)
        while reader.peek() == ",":
            reader.take(",")
            bits += read_expression(reader, module)
        reader.take("}")
        return bits
    kind, value = reader.tokens[reader.position]
    if kind == "constant":
        reader.take()
        width, digits = value.split("'")
        if digits[0] not in "bB" or not width:
            raise NetlistError(f"{reader.path}: unsupported constant {value}")
        return [f"1'b{digit}" for digit in digits[1:].replace("_", "").zfill(int(width))[-int(width):]]
    name = reader.take()
    if reader.peek() == "[":
        reader.take("[")
        high = reader.take_number()
        if reader.peek() == ":":
            reader.take(":")
            low = reader.take_number()
            reader.take("]")
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        reader.take("]")
        return [f"{name}[{high}]"]
    if module.ranges.get(name) is not None:
        return module.port_bits(name)
    return [name]


# MODULES
def read_declaration(reader, module, keyword):
    declared_range = None
    if reader.peek() == "[":
        reader.take("[")
        msb = reader.take_number()
        reader.take(":")
        lsb = reader.take_number()
        reader.take("]")
        declared_range = (msb, lsb)
    while True:
        name = reader.take()
        module.ranges[name] = declared_range
        if keyword in ("input", "output", "inout"):
            module.directions[name] = keyword
        if reader.peek() == ",":
            reader.take(",")
            continue
        reader.take(";")
        return


def read_instance(reader, module, master):
    name = reader.take()
    instance = Instance(master, name)
    reader.take("(")
    while reader.peek() != ")":
        reader.take(".")
        pin = reader.take()
        reader.take("(")
        bits = [] if reader.peek() == ")" else read_expression(reader, module)
        reader.take(")")
        if len(bits) == 1:
            instance.pins[pin] = bits[0]
        else:
            for index, bit in enumerate(bits):
                instance.pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
        if reader.peek() == ",":
            reader.take(",")
    reader.take(")")
    reader.take(";")
    module.instances.append(instance)


def read_module(reader):
    module = Module(reader.take())
    reader.take("(")
    while reader.peek() != ")":
        module.ports.append(reader.take())
        if reader.peek() == ",":
            reader.take(",")
    reader.take(")")
    reader.take(";")
    while True:
        keyword = reader.take()
        if keyword == "endmodule":
            return module
        if keyword in ("input", "output", "inout", "wire"):
            read_declaration(reader, module, keyword)
        elif keyword == "assign":
            left = read_expression(reader, module)
            reader.take("=")
            right = read_expression(reader, module)
            reader.take(";")
            if len(left) != len(right):
                raise NetlistError(f"{reader.path}: assign of {len(right)} bits to {len(left)}")
            module.assigns += list(zip(left, right))
        else:
            read_instance(reader, module, keyword)


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    reader = Reader(tokenize(text, path), path)
    modules = {}
    while reader.peek() is not None:
        reader.take("module")
        module = read_module(reader)
        modules[module.name] = module
    if not modules:
        raise NetlistError(f"{path}: no module")
    return modules


# CELL PINS
def read_cell_directions(model_paths):
    directions = {}
    for path in model_paths:
        with open(path) as handle:
            text = handle.read()
        for body in re.finditer(r"^module\s+(\w+)(.*?)^endmodule", text, re.MULTILINE | re.DOTALL):
            pins = {}
            for keyword, names in re.findall(r"^\s*(input|output)\b(?:\s*(?:reg|wire))?\s*(?:\[[^\]]*\])?\s*([^;]*);",
                                             body.group(2), re.MULTILINE):
                for name in names.split(","):
                    pins[name.strip()] = keyword
            directions[body.group(1)] = pins
    return directions


# CONNECTIVITY
class Connectivity:
    def __init__(self, module, masters):
        self.module = module
        self.parent = {}
        for left, right in module.assigns:
            self.join(left, right)
        self.driver = {}
        self.loads = {}
        for port in module.ports:
            direction = module.directions.get(port)
            if direction is None:
                raise NetlistError(f"{module.name}: port {port} has no direction")
            for bit in module.port_bits(port):
                net = self.net(bit)
                if direction == "input":
                    self.add_driver(net, ("port", bit))
                else:
                    self.loads.setdefault(net, []).append(("port", bit))
        self.by_name = {}
        for instance in module.instances:
            self.by_name[instance.name] = instance
            pins = masters.get(instance.master)
            if pins is None:
                raise NetlistError(f"{module.name}: no model for {instance.master} ({instance.name})")
            for pin, bit in instance.pins.items():
                direction = pins.get(pin.split("[")[0])
                if direction is None:
                    raise NetlistError(f"{module.name}: {instance.master} has no pin {pin}")
                net = self.net(bit)
                if direction == "output":
                    self.add_driver(net, (instance.name, pin))
                else:
                    self.loads.setdefault(net, []).append((instance.name, pin))

    def net(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        return root

    def join(self, left, right):
        left_root = self.net(left)
        right_root = self.net(right)
        if left_root != right_root:
            self.parent[left_root] = right_root

    def add_driver(self, net, driver):
        if net in self.driver:
            raise NetlistError(f"{self.module.name}: net {net} has two drivers, {self.driver[net]} and {driver}")
        self.driver[net] = driver

    def pin_net(self, instance_name, pin):
        bit = self.by_name[instance_name].pins.get(pin)
        return None if bit is None else self.net(bit)

    def source(self, net):
        inverted = False
        while True:
            driver = self.driver.get(net)
            if driver is None or driver[0] == "port":
                return driver, inverted
            instance = self.by_name[driver[0]]
            if BUFFER_MASTER.match(instance.master) or INVERTER_MASTER.match(instance.master):
                inverted ^= bool(INVERTER_MASTER.match(instance.master))
                net = self.net(instance.pins["A"])
                continue
            return driver, inverted

    # A clock is traced through buffers, inverters and clock gates to the
    # port it comes from.
    def clock_port(self, net):
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            driver = self.driver.get(net)
            if driver is None:
                return None
            if driver[0] == "port":
                return driver[1]
            instance = self.by_name[driver[0]]
            if BUFFER_MASTER.match(instance.master) or INVERTER_MASTER.match(instance.master):
                net = self.net(instance.pins["A"]) if "A" in instance.pins else None
            elif CLOCK_GATE_MASTER.match(instance.master):
                net = self.net(instance.pins["CLK"]) if "CLK" in instance.pins else None
            else:
                return None
        return None

    def sinks(self, net, accept):
        found = []
        pending = [(net, False)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for load in self.loads.get(net, []):
                if accept(load):
                    found.append((load, inverted))
                    continue
                if load[0] == "port":
                    continue
                instance = self.by_name[load[0]]
                if BUFFER_MASTER.match(instance.master) or INVERTER_MASTER.match(instance.master):
                    output = instance.pins.get("Y")
                    if output is not None:
                        pending.append((self.net(output), inverted ^ bool(INVERTER_MASTER.match(instance.master))))
        return found


def top_module(modules, name):
    if name not in modules:
        raise NetlistError(f"no module {name} in the netlist")
    return modules[name]


def plain_name(name):
    return name[1:] if name.startswith("\\") else name


def reference(name):
    return name + " " if name.startswith("\\") else name


# TEXT EDITS
def reconnect(text, instance, pin, old, new):
    header = re.compile(r"\s" + re.escape(reference(instance)) + r"\s*\(")
    match = header.search(text)
    if match is None:
        raise NetlistError(f"no instance {instance} in the text")
    end = text.index(";", match.end())
    block = text[match.end():end]
    connection = f".{pin}({reference(old)})"
    if block.count(connection) != 1:
        raise NetlistError(f"{instance} has no single {connection}")
    return text[:match.end()] + block.replace(connection, f".{pin}({reference(new)})") + text[end:]
