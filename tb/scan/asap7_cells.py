#!/usr/bin/env python3

import argparse
import glob
import gzip
import os
import re
import sys

PLATFORM = os.environ.get("ASAP7_PLATFORM", "/opt/orfs/flow/platforms/asap7")
THRESHOLDS = {"RVT": "R", "LVT": "L", "SLVT": "SL"}
LIBRARY_GROUPS = ("AO", "OA", "SIMPLE", "INVBUF", "SEQ")


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}             # pin name -> input, output or inout
        self.functions = {}        # output pin -> Liberty expression
        self.storage = None        # ff or latch
        self.state = ()            # state variable names
        self.attributes = {}       # clocked_on, next_state, clear, preset, enable, data_in
        self.clock_gate = False
        self.macro = False

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]


# LIBERTY READER
def _open(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_liberty(path, cells):
    depth = 0
    cell = None
    pin = None
    group = None
    cell_depth = pin_depth = group_depth = None
    with _open(path) as stream:
        for line in stream:
            if "{" not in line and "}" not in line and ":" not in line:
                continue
            text = line.strip()
            match = re.match(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{', text)
            if match:
                kind, argument = match.groups()
                if kind == "cell" and cell is None:
                    cell = Cell(argument.strip())
                    cell_depth = depth
                elif cell is not None and depth == cell_depth + 1:
                    if kind == "pin":
                        pin = argument.strip()
                        pin_depth = depth
                    elif kind in ("ff", "latch"):
                        cell.storage = kind
                        cell.state = tuple(name.strip() for name in argument.split(","))
                        group = kind
                        group_depth = depth
            elif cell is not None:
                match = re.match(r'(\w+)\s*:\s*"?([^";]*)"?\s*;', text)
                if match:
                    key, value = match.group(1), match.group(2).strip()
                    if key == "clock_gating_integrated_cell":
                        cell.clock_gate = True
                    elif pin is not None and depth == pin_depth + 1:
                        if key == "direction":
                            cell.pins[pin] = value
                        elif key == "function":
                            cell.functions[pin] = value
                    elif group is not None and depth == group_depth + 1:
                        cell.attributes[key] = value
            depth += text.count("{") - text.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if group is not None and depth <= group_depth:
                group = None
            if cell is not None and depth <= cell_depth:
                cell.pins = {name: direction for name, direction in cell.pins.items()
                             if direction in ("input", "output", "inout")}
                cells[cell.name] = cell
                cell = None
    return cells


def read_lef_macros(path, cells):
    """Memories, and physical cells without signal pins, from the LEF views."""
    macro = None
    pin = None
    block = False
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = Cell(words[1])
                macro.macro = True
                block = False
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                block = words[1].rstrip(";") == "BLOCK"
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                macro.pins[pin] = words[1].lower().rstrip(";").strip()
            elif words[0] == "USE" and pin is not None and words[1].rstrip(";") in ("POWER", "GROUND"):
                macro.pins.pop(pin, None)
                pin = None
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro.name:
                    if block or not macro.pins:
                        cells.setdefault(macro.name, macro)
                    macro = None
    return cells


def load_library(platform=PLATFORM):
    cells = {}
    for threshold in THRESHOLDS:
        for group in LIBRARY_GROUPS:
            found = sorted(glob.glob(os.path.join(platform, "lib", "NLDM",
                                                  f"asap7sc7p5t_{group}_{threshold}_TT_nldm_*.lib*")))
            if not found:
                raise FileNotFoundError(f"no TT Liberty file for {group} {threshold} under {platform}")
            read_liberty(found[-1], cells)
    for lef in sorted(glob.glob(os.path.join(platform, "lef", "*.lef"))):
        read_lef_macros(lef, cells)
    return cells


# LIBERTY EXPRESSIONS
def _tokens(expression):
    for token in re.findall(r"[A-Za-z_][A-Za-z_0-9]*|[01]|[!'*&+|^()]|\S", expression):
        yield token


class _Expression:
    def __init__(self, expression):
        self.tokens = list(_tokens(expression))
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse(self):
        result = self.disjunction()
        if self.peek() is not None:
            raise ValueError(f"unexpected {self.peek()!r} in {' '.join(self.tokens)}")
        return result

    def disjunction(self):
        terms = [self.conjunction()]
        while self.peek() in ("+", "|"):
            self.take()
            terms.append(self.conjunction())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def conjunction(self):
        terms = [self.exclusive()]
        while self.peek() in ("*", "&") or (self.peek() is not None and self.peek() not in ("+", "|", ")")):
            if self.peek() in ("*", "&"):
                self.take()
            terms.append(self.exclusive())
        return terms[0] if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def exclusive(self):
        terms = [self.unary()]
        while self.peek() == "^":
            self.take()
            terms.append(self.unary())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def unary(self):
        token = self.take()
        if token == "!":
            result = "~" + self.unary()
        elif token == "(":
            result = self.disjunction()
            if self.take() != ")":
                raise ValueError("unbalanced parentheses in " + " ".join(self.tokens))
        elif token in ("0", "1"):
            result = "1'b" + token
        elif token is not None and re.match(r"[A-Za-z_]", token):
            result = token
        else:
            raise ValueError(f"unexpected {token!r} in {' '.join(self.tokens)}")
        while self.peek() == "'":
            self.take()
            result = "~" + result
        return result


def verilog_expression(expression):
    return _Expression(expression).parse()


def _edge(expression):
    """Event control of a clock or asynchronous pin given as PIN or !PIN."""
    text = verilog_expression(expression)
    match = re.fullmatch(r"(~?)(\w+)", text)
    if not match:
        raise ValueError(f"cannot model the event {expression!r}")
    return ("negedge " if match.group(1) else "posedge ") + match.group(2)


# MODEL WRITER
def macro_stub(cell):
    """Ports of a memory or physical cell, with every output held low."""
    ports = {}
    for pin, direction in cell.pins.items():
        match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
        name, bit = (match.group(1), int(match.group(2))) if match else (pin, None)
        width, _ = ports.get(name, (None, direction))
        if bit is not None:
            width = max(width or 0, bit + 1)
        ports[name] = (width, direction)
    lines = [f"module {cell.name} ({', '.join(ports)});"]
    for name, (width, direction) in ports.items():
        vector = f" [{width - 1}:0]" if width else ""
        lines.append(f"  {direction}{vector} {name};")
    for name, (width, direction) in ports.items():
        if direction == "output":
            lines.append(f"  assign {name} = {width or 1}'b0;")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def model(cell):
    if cell.macro:
        return macro_stub(cell)
    pins = list(cell.pins)
    lines = [f"module {cell.name} ({', '.join(pins)});"]
    for pin, direction in cell.pins.items():
        lines.append(f"  {direction} {pin};")

    if cell.clock_gate:
        enables = [pin for pin in cell.inputs() if pin != "CLK"]
        output = cell.outputs()[0]
        lines += [
            "  reg enable_latch;",
            f"  always @(CLK or {' or '.join(enables)})",
            f"    if (!CLK) enable_latch = {' | '.join(enables)};",
            f"  assign {output} = CLK & enable_latch;",
        ]
    elif cell.storage == "ff":
        state, inverse = cell.state
        attributes = cell.attributes
        events = [_edge(attributes["clocked_on"])]
        lines.append(f"  reg {state};")
        lines.append(f"  wire {inverse} = ~{state};")
        body = []
        if "clear" in attributes:
            events.append(_edge(attributes["clear"]))
            body.append(f"if ({verilog_expression(attributes['clear'])}) {state} <= 1'b0;")
        if "preset" in attributes:
            events.append(_edge(attributes["preset"]))
            prefix = "else " if body else ""
            body.append(f"{prefix}if ({verilog_expression(attributes['preset'])}) {state} <= 1'b1;")
        prefix = "else " if body else ""
        body.append(f"{prefix}{state} <= {verilog_expression(attributes['next_state'])};")
        lines.append(f"  always @({' or '.join(events)})")
        lines += ["    " + statement for statement in body]
    elif cell.storage == "latch":
        state, inverse = cell.state
        enable = verilog_expression(cell.attributes["enable"])
        data = verilog_expression(cell.attributes["data_in"])
        lines.append(f"  reg {state};")
        lines.append(f"  wire {inverse} = ~{state};")
        lines.append(f"  always @*")
        lines.append(f"    if ({enable}) {state} = {data};")

    if not cell.clock_gate:
        for pin in cell.outputs():
            if pin not in cell.functions:
                raise ValueError(f"{cell.name}: output {pin} has no function")
            lines.append(f"  assign {pin} = {verilog_expression(cell.functions[pin])};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def write_models(cells, names, path):
    missing = sorted(set(names) - set(cells))
    if missing:
        raise KeyError("no Liberty or LEF view for: " + " ".join(missing))
    with open(path, "w") as stream:
        stream.write("// Generated by tb/scan/asap7_cells.py from the ASAP7 Liberty and LEF views.\n")
        stream.write("`timescale 1ns/1ps\n")
        for name in sorted(names):
            stream.write(model(cells[name]))


def main():
    parser = argparse.ArgumentParser(description="Functional Verilog models of ASAP7 cells from their Liberty views.")
    parser.add_argument("output")
    parser.add_argument("cells", nargs="*", help="cells to model (default: every cell)")
    arguments = parser.parse_args()
    cells = load_library()
    write_models(cells, arguments.cells or list(cells), arguments.output)
    print(f"{len(arguments.cells or cells)} models written to {arguments.output}")


if __name__ == "__main__":
    sys.exit(main())
