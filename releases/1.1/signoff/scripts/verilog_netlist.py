#!/usr/bin/env python3
import re
from pathlib import Path


class NetlistError(Exception):
    pass


TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}.,;:=])
""", re.X | re.S)


def tokens(text, path):
    position = 0
    line = 1
    found = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"{path}:{line}: unparsed text '{text[position:position + 20]}'")
        kind = match.lastgroup
        if kind != "space":
            found.append((kind, match.group(kind), line))
        line += text.count("\n", position, match.end())
        position = match.end()
    return found


class Instance:
    def __init__(self, master, name, line):
        self.master = master
        self.name = name
        self.line = line
        self.pins = {}          # pin -> list of bit nets, most significant first


class Netlist:
    """One flat structural module as OpenROAD's write_verilog writes it."""

    def __init__(self, path):
        self.path = Path(path)
        if not self.path.is_file():
            raise NetlistError(f"no netlist {self.path}")
        self.ports = {}         # name -> (direction, msb, lsb)
        self.order = []
        self.widths = {}        # declared vectors: name -> (msb, lsb)
        self.instances = []
        self.assigns = []       # (left bit, right bit)
        self.top = None
        self.parse(tokens(self.path.read_text(), self.path))

    def parse(self, found):
        self.found = found
        self.position = 0
        modules = 0
        while self.position < len(found):
            kind, value, line = self.take()
            if value != "module":
                raise NetlistError(f"{self.path}:{line}: '{value}' outside a module")
            modules += 1
            if modules > 1:
                raise NetlistError(f"{self.path}:{line}: more than one module, the netlist must be flat")
            self.parse_module()

    def take(self, wanted=None):
        if self.position >= len(self.found):
            raise NetlistError(f"{self.path}: unexpected end")
        token = self.found[self.position]
        self.position += 1
        if wanted is not None and token[1] != wanted:
            raise NetlistError(f"{self.path}:{token[2]}: expected '{wanted}', found '{token[1]}'")
        return token

    def peek(self):
        return self.found[self.position][1] if self.position < len(self.found) else None

    def identifier(self):
        kind, value, line = self.take()
        if kind == "escaped":
            return value
        if kind != "name":
            raise NetlistError(f"{self.path}:{line}: expected a name, found '{value}'")
        return value

    def parse_module(self):
        self.top = self.identifier()
        self.take("(")
        while self.peek() != ")":
            self.order.append(self.identifier())
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        while True:
            kind, value, line = self.take()
            if value == "endmodule":
                return
            if value in ("input", "output", "inout", "wire"):
                self.parse_declaration(value)
            elif value == "assign":
                left = self.parse_expression()
                self.take("=")
                right = self.parse_expression()
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{self.path}:{line}: assign of unequal widths")
                self.assigns += list(zip(left, right))
            elif kind in ("name", "escaped"):
                self.parse_instance(value, line)
            else:
                raise NetlistError(f"{self.path}:{line}: unparsed statement at '{value}'")

    def parse_range(self):
        self.take("[")
        msb = int(self.take()[1])
        self.take(":")
        lsb = int(self.take()[1])
        self.take("]")
        return msb, lsb

    def parse_declaration(self, keyword):
        bounds = self.parse_range() if self.peek() == "[" else None
        while True:
            name = self.identifier()
            if bounds:
                self.widths[name] = bounds
            if keyword != "wire":
                self.ports[name] = (keyword, *(bounds or (None, None)))
            if self.take()[1] == ";":
                return

    def bits(self, name):
        if name not in self.widths:
            return [name]
        msb, lsb = self.widths[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def parse_expression(self):
        if self.peek() == "{":
            self.take()
            result = []
            while True:
                result += self.parse_expression()
                if self.take()[1] == "}":
                    return result
        kind, value, line = self.take()
        if kind == "constant":
            width = int(value.split("'")[0] or 1)
            digits = value.split("'")[1][1:]
            if width != 1:
                raise NetlistError(f"{self.path}:{line}: constant {value} wider than one bit")
            return [f"1'b{digits}"]
        if kind == "escaped":
            return [value]
        if kind != "name":
            raise NetlistError(f"{self.path}:{line}: unparsed connection at '{value}'")
        if self.peek() == "[":
            self.take()
            first = int(self.take()[1])
            if self.peek() == ":":
                self.take()
                last = int(self.take()[1])
                self.take("]")
                step = -1 if first >= last else 1
                return [f"{value}[{index}]" for index in range(first, last + step, step)]
            self.take("]")
            return [f"{value}[{first}]"]
        return self.bits(value)

    def parse_instance(self, master, line):
        instance = Instance(master, self.identifier(), line)
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.identifier()
            self.take("(")
            instance.pins[pin] = [] if self.peek() == ")" else self.parse_expression()
            self.take(")")
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        self.instances.append(instance)
