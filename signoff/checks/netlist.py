"""Gate-level netlist reader for the project's checks."""

import gzip
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[(){}\[\],.;:=#]")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)

BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
REGISTER = re.compile(r"^(SDF|DFF|ASYNC)")
CLOCK_GATE = re.compile(r"^ICG")
OR_GATE = re.compile(r"^OR[2-5]x")


class NetlistError(Exception):
    pass


def fail(message):
    print(f"checks: FAIL {message}")
    sys.exit(1)


def read_pin_directions(lef_files):
    """Return {master: {pin bit: direction}} from LEF files."""
    directions = {}
    for path in lef_files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            master = None
            pin = None
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    master = words[1]
                    directions.setdefault(master, {})
                elif words[0] == "PIN" and master and len(words) > 1:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    directions[master][pin] = words[1].lower()
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = None
    return directions


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []

    def bits(self, name):
        """Return the bit names of a declared net or port, most significant first."""
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]


class Netlist:
    def __init__(self, paths):
        self.modules = {}
        for path in paths:
            self._read(path)

    def _read(self, path):
        with open(path) as handle:
            text = COMMENT.sub(" ", handle.read())
        tokens = TOKEN.findall(text)
        position = 0
        module = None
        statement = []
        while position < len(tokens):
            token = tokens[position]
            position += 1
            if token == "endmodule":
                module = None
                statement = []
                continue
            if token != ";":
                statement.append(token)
                continue
            if statement and statement[0] == "module":
                module = Module(statement[1])
                self.modules[module.name] = module
                module.ports = [item for item in statement[2:] if item not in "(),"]
            elif module is not None and statement:
                self._statement(module, statement)
            statement = []

    @staticmethod
    def _name(token):
        return token[1:] if token.startswith("\\") else token

    def _statement(self, module, words):
        head = words[0]
        if head in ("input", "output", "inout", "wire"):
            index = 1
            bounds = None
            if index < len(words) and words[index] == "[":
                bounds = (int(words[index + 1]), int(words[index + 3]))
                index += 5
            for item in words[index:]:
                if item == ",":
                    continue
                name = self._name(item)
                if bounds:
                    module.ranges[name] = bounds
                if head != "wire":
                    module.directions[name] = head
            return
        if head == "assign":
            split = words.index("=")
            left = self._expression(module, words[1:split])
            right = self._expression(module, words[split + 1:])
            module.assigns.append((left, right))
            return
        if len(words) < 3 or words[2] != "(":
            raise NetlistError(f"unparsed statement in {module.name}: {' '.join(words[:8])}")
        cell = words[0]
        name = self._name(words[1])
        pins = {}
        index = 3
        while index < len(words):
            if words[index] == ".":
                pin = words[index + 1]
                depth = 0
                start = index + 3
                end = start
                while end < len(words):
                    if words[end] == "(":
                        depth += 1
                    elif words[end] == ")":
                        if depth == 0:
                            break
                        depth -= 1
                    end += 1
                pins[pin] = self._expression(module, words[start:end])
                index = end + 1
            else:
                index += 1
        module.instances[name] = (cell, pins)

    def _expression(self, module, words):
        """Return a list of bit names (or constants), most significant first."""
        bits = []
        index = 0
        while index < len(words):
            word = words[index]
            if word in "{},":
                index += 1
                continue
            if "'" in word:
                size, value = word.split("'")
                base = value[0].lower() if value[0] not in "sS" else value[1].lower()
                digits = value.lstrip("sS")[1:].replace("_", "")
                width = int(size) if size else 32
                number = int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[base])
                bits.extend(f"1'b{(number >> shift) & 1}" for shift in range(width - 1, -1, -1))
                index += 1
                continue
            name = self._name(word)
            if index + 1 < len(words) and words[index + 1] == "[":
                if index + 3 < len(words) and words[index + 3] == ":":
                    high, low = int(words[index + 2]), int(words[index + 4])
                    step = -1 if high >= low else 1
                    bits.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
                    index += 6
                else:
                    bits.append(f"{name}[{words[index + 2]}]")
                    index += 4
                continue
            bits.extend(module.bits(name))
            index += 1
        return bits


class Graph:
    """Connectivity of one module: pins by net, with directions."""

    def __init__(self, netlist, top, directions):
        if top not in netlist.modules:
            raise NetlistError(f"no module {top} in the netlist")
        self.module = netlist.modules[top]
        self.netlist = netlist
        self.directions = directions
        self.alias = {}
        for left, right in self.module.assigns:
            for target, source in zip(left, right):
                self._join(target, source)
        self.drivers = {}
        self.loads = {}
        self.cells = {}
        self.pins = {}
        for name, (cell, pins) in self.module.instances.items():
            self.cells[name] = cell
            for pin, bits in pins.items():
                for offset, bit in enumerate(bits):
                    pin_bit = pin if len(bits) == 1 and not self._is_bus(cell, pin) else f"{pin}[{len(bits) - 1 - offset}]"
                    net = self.net(bit)
                    self.pins[(name, pin_bit)] = net
                    direction = self.direction(cell, pin_bit)
                    if direction == "output":
                        self.drivers.setdefault(net, []).append((name, pin_bit))
                    else:
                        self.loads.setdefault(net, []).append((name, pin_bit))
        for port in self.module.ports:
            for bit in self.module.bits(port):
                net = self.net(bit)
                if self.module.directions.get(port) == "input":
                    self.drivers.setdefault(net, []).append((None, bit))
                else:
                    self.loads.setdefault(net, []).append((None, bit))

    def _find(self, net):
        while self.alias.get(net, net) != net:
            net = self.alias[net]
        return net

    def _join(self, first, second):
        first, second = self._find(first), self._find(second)
        if first != second:
            self.alias[first] = second

    def net(self, bit):
        return self._find(bit)

    def _is_bus(self, cell, pin):
        pins = self.directions.get(cell, {})
        return pin not in pins and any(name.startswith(pin + "[") for name in pins)

    def direction(self, cell, pin_bit):
        pins = self.directions.get(cell)
        if pins is None:
            raise NetlistError(f"no pin directions for {cell}")
        if pin_bit not in pins:
            raise NetlistError(f"{cell} has no pin {pin_bit}")
        return pins[pin_bit]

    def driver(self, net):
        found = self.drivers.get(net, [])
        return found[0] if len(found) == 1 else None

    def output_net(self, instance):
        cell, pins = self.module.instances[instance]
        for pin in pins:
            if self.direction(cell, pin) == "output":
                return self.pins[(instance, pin)]
        return None
