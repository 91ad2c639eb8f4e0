#!/usr/bin/env python3
import argparse
import gzip
import itertools
import re
import sys
from pathlib import Path


class LibertyError(Exception):
    pass


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}          # name -> direction
        self.functions = {}     # output pin -> Liberty expression
        self.registers = []     # ff and latch groups
        self.statetables = []

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]

    def kind(self):
        """'buffer' or 'inverter' for a one-input cell that passes or inverts its input."""
        inputs, outputs = self.inputs(), self.outputs()
        if len(inputs) != 1 or len(outputs) != 1 or self.registers or self.statetables:
            return None
        text = re.sub(r"[\s()]", "", self.functions.get(outputs[0], ""))
        if text == inputs[0]:
            return "buffer"
        if text in (f"!{inputs[0]}", f"{inputs[0]}'"):
            return "inverter"
        return None


# READING
def open_text(path):
    path = Path(path)
    if not path.is_file():
        raise LibertyError(f"no Liberty file {path}")
    if path.suffix == ".gz":
        return gzip.open(path, "rt")
    return open(path)


GROUP = re.compile(r"^\s*(\w+)\s*\(\s*([^)]*?)\s*\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*(.*?)\s*;?\s*$")


def unquote(value):
    return value.strip().strip('"').strip()


def read_cells(paths, wanted=None):
    cells = {}
    for path in paths:
        with open_text(path) as text:
            read_library(text, path, cells, wanted)
    return cells


def read_library(text, path, cells, wanted):
    stack = []
    cell = pin = group = None
    pending = None
    for number, line in enumerate(text, 1):
        if pending is not None:
            pending[1].append(line.rstrip("\\\n "))
            if '"' in line and not line.rstrip().endswith("\\"):
                finish_pending(pending, group)
                pending = None
            stack_change(stack, line)
            continue
        match = GROUP.match(line)
        depth = len(stack)
        if match:
            keyword, argument = match[1], unquote(match[2])
            if depth == 1 and keyword == "cell":
                cell = None if wanted is not None and argument not in wanted else Cell(argument)
                if cell is not None:
                    cells[argument] = cell
            elif cell is not None and depth == 2:
                group = None
                if keyword == "pin":
                    pin = argument
                elif keyword in ("ff", "latch"):
                    names = [unquote(name) for name in argument.split(",")]
                    group = {"kind": keyword, "names": names, "line": f"{path}:{number}"}
                    cell.registers.append(group)
                elif keyword == "statetable":
                    names = [unquote(part).split() for part in argument.split('",')]
                    group = {"kind": "statetable", "inputs": names[0], "nodes": names[1], "rows": []}
                    cell.statetables.append(group)
                elif keyword == "bus":
                    raise LibertyError(f"{path}:{number}: bus pins of {cell.name} are not modelled")
            stack.append(keyword)
            stack_change(stack, line[match.end():])
            continue
        if cell is not None and depth == 3:
            attribute = ATTRIBUTE.match(line)
            if attribute and stack[-1] == "pin" and pin is not None:
                name, value = attribute[1], unquote(attribute[2])
                if name == "direction":
                    cell.pins[pin] = value
                elif name in ("function", "state_function"):
                    cell.functions[pin] = value
            elif attribute and group is not None and group["kind"] in ("ff", "latch"):
                group[attribute[1]] = unquote(attribute[2])
            elif attribute and group is not None and attribute[1] == "table":
                pending = (group, [attribute[2].rstrip("\\ ")])
                if attribute[2].count('"') == 2:
                    finish_pending(pending, group)
                    pending = None
        stack_change(stack, line)
        if len(stack) < 2:
            cell = None
        if len(stack) < 3:
            pin = None
            group = None
    if stack:
        raise LibertyError(f"{path}: {len(stack)} groups left open at the end")


def stack_change(stack, text):
    for character in text:
        if character == "{":
            stack.append("{")
        elif character == "}":
            if not stack:
                raise LibertyError("unbalanced braces")
            stack.pop()


def finish_pending(pending, group):
    text = " ".join(pending[1])
    text = text[text.index('"') + 1:text.rindex('"')]
    for row in text.split(","):
        row = row.strip()
        parts = [part.split() for part in row.split(":")]
        if len(parts) != 3:
            raise LibertyError(f"unparsed statetable row '{row}'")
        group["rows"].append(parts)


# EXPRESSIONS
TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_]*)|([01])|(.))")


def expression(text, names):
    """Liberty boolean expression as a fully bracketed Verilog one."""
    tokens = []
    for match in TOKEN.finditer(text):
        if match[1]:
            tokens.append(("name", match[1]))
        elif match[2]:
            tokens.append(("constant", match[2]))
        elif match[3] and not match[3].isspace():
            tokens.append(("operator", match[3]))
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else (None, None)

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        kind, value = take() if position < len(tokens) else (None, None)
        if kind == "name":
            if value not in names:
                raise LibertyError(f"unknown name {value} in '{text}'")
            result = value
        elif kind == "constant":
            result = f"1'b{value}"
        elif value == "(":
            result = disjunction()
            if take()[1] != ")":
                raise LibertyError(f"unbalanced brackets in '{text}'")
        elif value == "!":
            result = f"(~{primary()})"
        else:
            raise LibertyError(f"unparsed expression '{text}'")
        while peek()[1] == "'":
            take()
            result = f"(~{result})"
        return result

    def exclusive():
        result = primary()
        while peek()[1] == "^":
            take()
            result = f"({result} ^ {primary()})"
        return result

    def conjunction():
        result = exclusive()
        while peek()[1] in ("*", "&") or peek()[0] in ("name", "constant") or peek()[1] in ("(", "!"):
            if peek()[1] in ("*", "&"):
                take()
            result = f"({result} & {exclusive()})"
        return result

    def disjunction():
        result = conjunction()
        while peek()[1] in ("+", "|"):
            take()
            result = f"({result} | {conjunction()})"
        return result

    result = disjunction()
    if position != len(tokens):
        raise LibertyError(f"unparsed expression '{text}'")
    return result


# VERILOG
def module(cell):
    pins = [pin for pin in cell.pins if cell.pins[pin] in ("input", "output")]
    lines = [f"module {cell.name} ({', '.join(pins)});"]
    lines += [f"  {cell.pins[pin]} {pin};" for pin in pins]
    if len(cell.registers) + len(cell.statetables) > 1:
        raise LibertyError(f"{cell.name}: more than one state group")
    reserved = {"clock", "next", "enable", "data", "clear", "preset"}
    if reserved & set(cell.pins):
        raise LibertyError(f"{cell.name}: a pin name clashes with a model wire")
    names = set(cell.inputs())
    for register in cell.registers:
        names.update(register["names"])
    for table in cell.statetables:
        names.update(table["nodes"])
    for register in cell.registers:
        lines += register_lines(register, names)
    for table in cell.statetables:
        lines += statetable_lines(table, names)
    for pin in cell.outputs():
        if pin not in cell.functions:
            raise LibertyError(f"{cell.name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {expression(cell.functions[pin], names)};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def register_lines(register, names):
    var1, var2 = register["names"]
    lines = [f"  reg {var1};", f"  wire {var2};"]
    if register["kind"] == "ff":
        if "next_state" not in register or "clocked_on" not in register:
            raise LibertyError(f"{register['line']}: ff without next_state or clocked_on")
        lines.append(f"  wire clock = {expression(register['clocked_on'], names)};")
        lines.append(f"  wire next = {expression(register['next_state'], names)};")
    else:
        if "data_in" not in register or "enable" not in register:
            raise LibertyError(f"{register['line']}: latch without data_in or enable")
        lines.append(f"  wire enable = {expression(register['enable'], names)};")
        lines.append(f"  wire data = {expression(register['data_in'], names)};")
    asynchronous = [name for name in ("clear", "preset") if name in register]
    for name in asynchronous:
        lines.append(f"  wire {name} = {expression(register[name], names)};")

    levels = {"L": "1'b0", "H": "1'b1"}
    if register["kind"] == "ff":
        lines.append(f"  always @({' or '.join(f'posedge {name}' for name in ['clock', *asynchronous])})")
    else:
        lines.append("  always @*")
    body = []
    if len(asynchronous) == 2:
        both = levels.get(register.get("clear_preset_var1"), "1'bx")
        body.append(f"if (clear && preset) {var1} <= {both};")
    body += [f"if ({name}) {var1} <= 1'b{int(name == 'preset')};" for name in asynchronous]
    body.append(f"{var1} <= next;" if register["kind"] == "ff" else f"if (enable) {var1} <= data;")
    lines += [("    " if index == 0 else "    else ") + statement for index, statement in enumerate(body)]
    if len(asynchronous) == 2:
        both = levels.get(register.get("clear_preset_var2"), "1'bx")
        lines.append(f"  assign {var2} = (clear && preset) ? {both} : ~{var1};")
    else:
        lines.append(f"  assign {var2} = ~{var1};")
    return lines


def statetable_lines(table, names):
    # The table is expanded over unknown inputs as well, and an unknown input leaves the node
    # unknown only where its two values lead to different states. A gate whose test pin is high
    # then stays open whatever its enable is.
    if len(table["nodes"]) != 1 or len(table["inputs"]) > 4:
        raise LibertyError("statetable with more than one node or more than four inputs")
    node = table["nodes"][0]
    inputs = table["inputs"]
    for row_inputs, current, following in table["rows"]:
        if len(row_inputs) != len(inputs) or current != ["-"] or len(following) != 1 \
                or following[0] not in ("L", "H", "N") or set(row_inputs) - {"L", "H", "-"}:
            raise LibertyError(f"unparsed statetable row {' '.join(row_inputs)}")

    def state(levels):
        for row_inputs, _, following in table["rows"]:
            if all(wanted in ("-", level) for wanted, level in zip(row_inputs, levels)):
                return following[0]
        return "X"

    levels = ", ".join(f"{name} === 1'b1 ? 1'b1 : {name} === 1'b0 ? 1'b0 : 1'bx" for name in inputs)
    lines = [f"  reg {node};", f"  wire [{len(inputs) - 1}:0] {node}_inputs = {{{levels}}};",
             "  always @*", f"    case ({node}_inputs)"]
    for combination in itertools.product("LHX", repeat=len(inputs)):
        choices = [("L", "H") if level == "X" else (level,) for level in combination]
        states = {state(levels) for levels in itertools.product(*choices)}
        key = f"{len(inputs)}'b" + "".join({"L": "0", "H": "1", "X": "x"}[level] for level in combination)
        if states == {"N"}:
            lines.append(f"      {key}: ;")
        elif states in ({"L"}, {"H"}):
            lines.append(f"      {key}: {node} = 1'b{int(states == {'H'})};")
        elif states in ({"N", "L"}, {"N", "H"}):
            value = f"1'b{int('H' in states)}"
            lines.append(f"      {key}: {node} = {node} === {value} ? {value} : 1'bx;")
    lines += [f"      default: {node} = 1'bx;", "    endcase"]
    return lines


def physical(name):
    return f"module {name};\nendmodule\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("cells", nargs="+")
    arguments = parser.parse_args()
    try:
        cells = read_cells(arguments.lib, set(arguments.cells))
        missing = [name for name in arguments.cells if name not in cells]
        if missing:
            raise LibertyError(f"no Liberty cell for {', '.join(missing)}")
        text = "".join(module(cells[name]) for name in arguments.cells)
    except LibertyError as error:
        sys.exit(f"liberty_models: {error}")
    Path(arguments.out).write_text(f"// Generated by releases/1.1/signoff/scripts/liberty_models.py from the kit's Liberty.\n{text}")


if __name__ == "__main__":
    main()
