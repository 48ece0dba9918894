"""Gate-level Verilog as OpenROAD writes it, and the LEF macros it refers to."""

import gzip
import pathlib
import re

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<mark>[()\[\]{},;:.=])
""", re.VERBOSE | re.DOTALL)


class NetlistError(Exception):
    pass


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"line {line}: cannot read {text[position:position + 30]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        yield kind, value


class Instance:
    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.pins = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = {}

    def nets(self):
        """Net name to a list of (instance, pin) pairs."""
        found = {}
        for instance in self.instances.values():
            for pin, nets in instance.pins.items():
                for net in nets:
                    if net is not None:
                        found.setdefault(net, []).append((instance, pin))
        return found


class Reader:
    def __init__(self, text):
        self.stream = list(tokens(text))
        self.at = 0

    def peek(self):
        return self.stream[self.at][1] if self.at < len(self.stream) else None

    def take(self, expected=None):
        if self.at >= len(self.stream):
            raise NetlistError("netlist ends early")
        value = self.stream[self.at][1]
        if expected is not None and value != expected:
            raise NetlistError(f"expected {expected!r}, found {value!r} near token {self.at}")
        self.at += 1
        return value

    def signal(self):
        """One net, with a bit select if it has one; None for a constant."""
        kind, value = self.stream[self.at]
        self.at += 1
        if kind == "number":
            return None
        if kind != "name":
            raise NetlistError(f"expected a net, found {value!r} near token {self.at}")
        if self.peek() == "[":
            self.take("[")
            index = self.take()
            if self.peek() == ":":
                raise NetlistError(f"part select of {value} is not read")
            self.take("]")
            value = f"{value}[{index}]"
        return value

    def expression(self):
        if self.peek() == ")":
            return []
        if self.peek() == "{":
            self.take("{")
            nets = [self.signal()]
            while self.peek() == ",":
                self.take(",")
                nets.append(self.signal())
            self.take("}")
            return nets
        return [self.signal()]

    def skip_statement(self):
        while self.take() != ";":
            pass

    def module(self):
        self.take("module")
        module = Module(self.take())
        self.skip_statement()
        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout"):
                width = None
                if self.peek() == "[":
                    self.take("[")
                    high = int(self.take())
                    self.take(":")
                    low = int(self.take())
                    self.take("]")
                    width = (high, low)
                while True:
                    module.ports[self.take()] = (word, width)
                    if self.take() == ";":
                        break
            elif word in ("wire", "supply0", "supply1", "tri"):
                self.skip_statement()
            elif word == "assign":
                raise NetlistError(f"assign statements are not read (module {module.name})")
            else:
                instance = Instance(self.take(), word)
                self.take("(")
                while self.peek() == ".":
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    instance.pins[pin] = self.expression()
                    self.take(")")
                    if self.peek() == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                if instance.name in module.instances:
                    raise NetlistError(f"instance {instance.name} appears twice")
                module.instances[instance.name] = instance


def read_netlist(path):
    """All modules of a netlist, by name."""
    reader = Reader(pathlib.Path(path).read_text())
    modules = {}
    while reader.peek() is not None:
        module = reader.module()
        modules[module.name] = module
    if not modules:
        raise NetlistError(f"{path} holds no module")
    return modules


class Macro:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.directions = {}

    @property
    def area(self):
        return self.width * self.height


def read_lef(paths):
    """Macros of LEF files, by name, with class, size and pin directions."""
    macros = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as channel:
            macro = None
            pin = None
            for line in channel:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = Macro(words[1])
                    macros[macro.name] = macro
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    macro.kind = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "SIZE":
                    macro.width = float(words[1])
                    macro.height = float(words[3])
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    macro.directions[pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro.name:
                        macro = None
    return macros


def pin_base(pin):
    """Pin name without its bit select."""
    return pin.split("[")[0]


def direction(macros, instance, pin):
    macro = macros.get(instance.cell)
    if macro is None:
        raise NetlistError(f"no LEF macro for {instance.cell} ({instance.name})")
    for name in (pin, pin_base(pin)):
        if name in macro.directions:
            return macro.directions[name]
    for name, value in macro.directions.items():
        if name.startswith(pin + "["):
            return value
    raise NetlistError(f"LEF macro {instance.cell} has no pin {pin}")


def read_def_components(path):
    """Instance name to master of every component of a DEF, escapes removed."""
    components = {}
    declared = None
    with open(path) as channel:
        inside = False
        for line in channel:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                inside = True
                declared = int(words[1])
            elif inside and words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                break
            elif inside and words[0] == "-":
                components[words[1].replace("\\", "")] = words[2]
    if declared is None or len(components) != declared:
        raise NetlistError(f"{path}: {len(components)} components read, {declared} declared")
    return components
