"""Gate-level Verilog netlists"""

import re
from pathlib import Path

TOKEN = re.compile(
    r"\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)"
    r"|(?P<escaped>\\\S+)"
    r"|(?P<number>\d*'[sS]?[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)"
    r"|(?P<word>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<symbol>[()\[\]{}:;,.=#])",
    re.S,
)

CONSTANT_NETS = ("1'b0", "1'b1")


def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind is None:
            continue
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
            kind = "word"
        tokens.append((kind, value))
    return tokens


def constant_bits(literal):
    """Bits of a sized or plain number, most significant first"""
    if "'" not in literal:
        value, width, base = int(literal), 32, "d"
    else:
        size, rest = literal.split("'")
        rest = rest.lstrip("sS")
        base, digits = rest[0].lower(), rest[1:].replace("_", "")
        width = int(size) if size else 32
        if base == "b":
            bits = digits.rjust(width, digits[0] if digits[0] in "xz" else "0")[-width:]
            return ["1'b1" if bit == "1" else "1'b0" for bit in bits]
        value = int(digits, {"h": 16, "d": 10, "o": 8}[base])
    return ["1'b1" if (value >> index) & 1 else "1'b0" for index in range(width - 1, -1, -1)]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        """A declared signal's bit names, most significant first"""
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self):
        return self.tokens[self.position][1] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        value = self.tokens[self.position][1]
        if expected is not None and value != expected:
            raise ValueError(f"expected {expected}, got {value} at token {self.position}")
        self.position += 1
        return value

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take() == "module":
                module = self.module()
                found[module.name] = module
        return found

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def module(self):
        module = Module(self.take())
        if self.peek() == "(":
            self.take()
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
            if token in ("input", "output", "inout", "wire", "reg"):
                declared = None
                if self.peek() == "[":
                    declared = self.range()
                while True:
                    name = self.take()
                    if token in ("input", "output", "inout"):
                        module.directions[name] = token
                    if declared is not None:
                        module.ranges[name] = declared
                    if self.take() == ";":
                        break
            elif token == "assign":
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                module.assigns.append((left, right))
            else:
                self.instance(module, token)

    def instance(self, module, master):
        if self.peek() == "#":
            depth = 0
            while True:
                token = self.take()
                depth += token == "("
                depth -= token == ")"
                if token == ")" and depth == 0:
                    break
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.take() != ".":
                continue
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression() if self.peek() != ")" else None
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append((master, name, pins))

    def expression(self):
        """An expression as a list of parts: (name, range or index or None) or constants"""
        token = self.take()
        if token == "{":
            parts = []
            while True:
                parts.extend(self.expression())
                if self.take() == "}":
                    return parts
        if re.match(r"^\d", token):
            return [("constant", constant_bits(token))]
        if self.peek() == "[":
            self.take()
            first = int(self.take())
            if self.peek() == ":":
                self.take()
                second = int(self.take())
                self.take("]")
                return [(token, (first, second))]
            self.take("]")
            return [(token, first)]
        return [(token, None)]


def expand(module, parts):
    bits = []
    for name, select in parts:
        if name == "constant":
            bits.extend(select)
        elif select is None:
            bits.extend(module.bits(name))
        elif isinstance(select, tuple):
            msb, lsb = select
            step = -1 if msb >= lsb else 1
            bits.extend(f"{name}[{index}]" for index in range(msb, lsb + step, step))
        else:
            bits.append(f"{name}[{select}]")
    return bits


def read_lef_pins(paths):
    """Pin directions of every macro in the LEF files: {master: {pin: direction}}"""
    pins = {}
    for path in paths:
        master = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                pins.setdefault(master, {})
            elif words[0] == "PIN" and master:
                pin = words[1]
            elif words[0] == "DIRECTION" and master and pin:
                pins[master][pin] = words[1].lower()
            elif words[0] == "END" and len(words) > 1 and words[1] == master:
                master = None
    return pins


class Netlist:
    """Cells with pins on nets, flattened with "/" between instance names as OpenROAD names
    the cells and nets of a hierarchical netlist"""

    def __init__(self, path, top, lef_pins):
        modules = Parser(tokenize(Path(path).read_text())).modules()
        self.top = modules[top]
        self.lef_pins = lef_pins
        self.parent = {}
        self.cells = {}
        self.ports = {}
        self._flatten(modules, self.top, "", {})
        self._finish()

    def _find(self, name):
        root = name
        while self.parent.setdefault(root, root) != root:
            root = self.parent[root]
        while self.parent[name] != root:
            self.parent[name], name = root, self.parent[name]
        return root

    def _union(self, first, second):
        first, second = self._find(first), self._find(second)
        if first == second:
            return
        # A constant or the name nearest the top represents the net
        if second in CONSTANT_NETS or (first not in CONSTANT_NETS and first.count("/") > second.count("/")):
            first, second = second, first
        self.parent[second] = first

    def _flatten(self, modules, module, prefix, port_map):
        def full(bit):
            if bit in CONSTANT_NETS:
                return bit
            return port_map.get(bit, prefix + bit)

        if not prefix:
            for port in module.ports:
                for bit in module.bits(port):
                    self.ports[bit] = module.directions[port]
                    self._find(bit)
        for left, right in module.assigns:
            for first, second in zip(expand(module, left), expand(module, right)):
                self._union(full(first), full(second))
        for master, name, pins in module.instances:
            if master in modules:
                child = modules[master]
                mapping = {}
                for pin, parts in pins.items():
                    child_bits = child.bits(pin)
                    if parts is None:
                        continue
                    for child_bit, bit in zip(child_bits, expand(module, parts)):
                        mapping[child_bit] = full(bit)
                self._flatten(modules, child, prefix + name + "/", mapping)
                for child_bit, bit in mapping.items():
                    self._union(bit, prefix + name + "/" + child_bit)
                continue
            connections = {}
            for pin, parts in pins.items():
                if parts is None:
                    continue
                # A macro's bus pin is named bit by bit in its LEF, lowest bit 0
                bits = expand(module, parts)
                names = [pin] if len(bits) == 1 else [f"{pin}[{index}]" for index in range(len(bits) - 1, -1, -1)]
                for bit_pin, bit in zip(names, bits):
                    connections[bit_pin] = full(bit)
                    self._find(connections[bit_pin])
            self.cells[prefix + name] = (master, connections)

    def _finish(self):
        """Resolve every pin to its net's representative, and index drivers and loads"""
        self.members = {}
        for name in list(self.parent):
            self.members.setdefault(self._find(name), []).append(name)
        self.driver = {}
        self.loads = {}
        for cell, (master, connections) in self.cells.items():
            directions = self.lef_pins.get(master)
            if directions is None:
                raise ValueError(f"no LEF for {master} ({cell})")
            for pin, bit in list(connections.items()):
                net = self._find(bit)
                connections[pin] = net
                if directions.get(pin) == "output":
                    self.driver[net] = (cell, pin)
                else:
                    self.loads.setdefault(net, []).append((cell, pin))
        for port, direction in self.ports.items():
            if direction == "output":
                self.loads.setdefault(self._find(port), []).append(("", port))

    def net(self, name):
        return self._find(name)

    def direction(self, cell, pin):
        return self.lef_pins[self.cells[cell][0]].get(pin)

    def outputs(self, cell):
        master, connections = self.cells[cell]
        return {pin: net for pin, net in connections.items() if self.lef_pins[master].get(pin) == "output"}

    def inputs(self, cell):
        master, connections = self.cells[cell]
        return {pin: net for pin, net in connections.items() if self.lef_pins[master].get(pin) != "output"}
