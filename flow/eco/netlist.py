"""Gate-level Verilog netlists as the synthesis and the layout write them."""

import re

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<mark>[()\[\]{},.;:=#])
""", re.VERBOSE | re.DOTALL)


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}


class Netlist:
    """One flat module: its ports, assigns and instances, with every connection kept as a list of bits."""

    def __init__(self, path, top=None):
        text = open(path).read()
        self.tokens = [m.group() for m in TOKEN.finditer(text) if m.lastgroup not in ("space", "comment")]
        self.at = 0
        self.modules = {}
        while self.at < len(self.tokens):
            self.module()
        self.top = top or list(self.modules)[-1]
        module = self.modules[self.top]
        self.ports = module["ports"]
        self.direction = module["direction"]
        self.ranges = module["ranges"]
        self.assigns = module["assigns"]
        self.instances = module["instances"]

    def take(self, expected=None):
        word = self.tokens[self.at]
        self.at += 1
        if expected is not None and word != expected:
            raise ValueError(f"expected {expected!r}, found {word!r} at token {self.at}")
        return word

    def peek(self):
        return self.tokens[self.at]

    def module(self):
        self.take("module")
        name = self.take()
        module = {"ports": [], "direction": {}, "ranges": {}, "assigns": [], "instances": {}}
        self.modules[name] = module
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                word = self.take()
                if word != ",":
                    module["ports"].append(plain(word))
            self.take(")")
        self.take(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return
            if word in ("input", "output", "inout", "wire"):
                bounds = None
                if self.peek() == "[":
                    self.take("[")
                    msb = int(self.take())
                    self.take(":")
                    lsb = int(self.take())
                    self.take("]")
                    bounds = (msb, lsb)
                while True:
                    net = plain(self.take())
                    if word != "wire":
                        module["direction"][net] = word
                    if bounds:
                        module["ranges"][net] = bounds
                    if self.take() == ";":
                        break
            elif word == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module["assigns"].append((left, right))
            else:
                instance = Instance(word, plain(self.take()))
                self.take("(")
                while self.peek() != ")":
                    if self.take() == ",":
                        continue
                    pin = self.take()
                    self.take("(")
                    instance.pins[pin] = self.expression(module) if self.peek() != ")" else []
                    self.take(")")
                self.take(")")
                self.take(";")
                module["instances"][instance.name] = instance

    def expression(self, module):
        word = self.take()
        if word == "{":
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        if re.match(r"\d*'", word) or word.isdigit():
            value = word.split("'")[-1]
            width = int(word.split("'")[0]) if "'" in word and word.split("'")[0] else 1
            number = int(value[1:], {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]) if "'" in word else int(word)
            return [f"1'b{(number >> k) & 1}" for k in reversed(range(width))]
        net = plain(word)
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            if self.peek() == ":":
                self.take(":")
                lsb = int(self.take())
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [f"{net}[{k}]" for k in range(msb, lsb + step, step)]
            self.take("]")
            return [f"{net}[{msb}]"]
        if net in module["ranges"]:
            msb, lsb = module["ranges"][net]
            step = -1 if msb >= lsb else 1
            return [f"{net}[{k}]" for k in range(msb, lsb + step, step)]
        return [net]


def plain(word):
    """A name in the form in which Verilog writes it: escaped names keep their backslash and end in a space."""
    return word + " " if word.startswith("\\") else word
