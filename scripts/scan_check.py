#!/usr/bin/env python3

import argparse
import fnmatch
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "tb", "scan"))
import asap7_cells  # noqa: E402

SCAN_CELL = re.compile(r"SDFHx[1-4]_ASAP7_75t_(R|L|SL)$")
CHAIN_LIMIT = 700
EXTRA_CYCLES = 50
CLOCK_PERIODS = {"clk": 10.0, "hclk": 14.0}
RESET_PORTS = ("rst_n", "hresetn")


# NETLIST READER
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", re.S)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}           # vector name -> (msb, lsb)
        self.instances = []        # (cell, name, {pin: [bits, msb first]})
        self.assigns = []          # (left bits, right bits)

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


def _plain(token):
    return token[1:] if token.startswith("\\") else token


def _constant_bits(token):
    match = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)", token)
    width = int(match.group(1)) if match.group(1) else 32
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(2).lower()]
    digits = match.group(3).replace("_", "")
    if re.search(r"[xXzZ?]", digits):
        raise ValueError(f"unknown constant {token}")
    value = int(digits, base)
    return ["'1" if value >> index & 1 else "'0" for index in range(width - 1, -1, -1)]


class _Statement:
    def __init__(self, tokens, module):
        self.tokens = tokens
        self.position = 0
        self.module = module

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if expected is not None and token != expected:
            raise ValueError(f"expected {expected!r}, found {token!r} in {' '.join(self.tokens[:12])} ...")
        self.position += 1
        return token

    def number(self):
        return int(self.take())

    def range(self):
        self.take("[")
        msb = self.number()
        lsb = msb
        if self.peek() == ":":
            self.take()
            lsb = self.number()
        self.take("]")
        return msb, lsb

    def expression(self):
        token = self.peek()
        if token == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression()
                if self.peek() == ",":
                    self.take()
                    continue
                self.take("}")
                return bits
        if token is None or token in (")", ","):
            return []
        self.take()
        if "'" in token:
            return _constant_bits(token)
        name = _plain(token)
        if self.peek() == "[":
            msb, lsb = self.range()
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return self.module.bits(name)


def read_netlist(path, modules):
    with open(path) as stream:
        text = COMMENT.sub(" ", stream.read())
    tokens = TOKEN.findall(text)
    module = None
    statement = []
    for token in tokens:
        if token == "endmodule":
            modules[module.name] = module
            module = None
            statement = []
            continue
        statement.append(token)
        if token != ";":
            continue
        words, statement = statement[:-1], []
        if not words:
            continue
        if words[0] == "module":
            module = Module(_plain(words[1]))
            module.ports = [_plain(word) for word in words[2:] if word not in ("(", ")", ",")]
            continue
        if module is None:
            raise ValueError(f"{path}: statement outside a module: {' '.join(words[:6])}")
        parser = _Statement(words, module)
        keyword = parser.take()
        if keyword in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
            span = parser.range() if parser.peek() == "[" else None
            while parser.peek() is not None:
                name = _plain(parser.take())
                if span is not None:
                    module.ranges[name] = span
                if keyword in ("input", "output", "inout"):
                    module.directions[name] = keyword
                if parser.peek() == ",":
                    parser.take()
        elif keyword == "assign":
            left = parser.expression()
            parser.take("=")
            right = parser.expression()
            if len(left) != len(right):
                raise ValueError(f"{path}: assign of unequal widths in {module.name}")
            module.assigns.append((left, right))
        else:
            cell = _plain(keyword)
            if parser.peek() == "#":
                raise ValueError(f"{path}: parameterized instance of {cell} is not supported")
            name = _plain(parser.take())
            parser.take("(")
            connections = {}
            while parser.peek() == ".":
                parser.take()
                pin = _plain(parser.take())
                parser.take("(")
                connections[pin] = parser.expression()
                parser.take(")")
                if parser.peek() == ",":
                    parser.take()
            parser.take(")")
            if parser.peek() is not None:
                raise ValueError(f"{path}: cannot read the instance {name} of {cell}")
            module.instances.append((cell, name, connections))
    if module is not None:
        raise ValueError(f"{path}: module {module.name} has no endmodule")
    return modules


# FLAT DESIGN
class Design:
    def __init__(self, modules, top, library):
        self.library = library
        self.parent = {}
        self.instances = []        # (name, cell, {pin bit: net})
        self.blocks = []           # paths of the partition instances
        self.top = modules[top]
        self.modules = modules
        self.ports = {}
        for port in self.top.ports:
            for bit in self.top.bits(port):
                self.ports[bit] = self.top.directions.get(port)
        self._expand(self.top, "", {})
        self._resolve()

    def find(self, net):
        parent = self.parent
        root = net
        while parent.get(root, root) != root:
            root = parent[root]
        while parent.get(net, net) != root:
            parent[net], net = root, parent[net]
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        # Constants and ports keep their names as the net's root.
        if second.startswith("'") or (second in self.ports and not first.startswith("'")):
            first, second = second, first
        self.parent[second] = first

    def _pin_bits(self, cell, pin, count):
        if count == 1 and (cell not in self.library or pin in self.library[cell].pins):
            return [pin]
        return [f"{pin}[{index}]" for index in range(count - 1, -1, -1)]

    def _expand(self, module, prefix, port_map):
        def net(bit):
            if bit.startswith("'"):
                return bit
            return port_map.get(bit, prefix + bit)

        for left, right in module.assigns:
            for first, second in zip(left, right):
                self.union(net(first), net(second))
        for cell, name, connections in module.instances:
            if cell in self.modules:
                child = self.modules[cell]
                child_map = {}
                for pin, bits in connections.items():
                    pin_bits = child.bits(pin)
                    if len(pin_bits) != len(bits):
                        raise ValueError(f"{prefix}{name}: pin {pin} of {cell} has {len(pin_bits)} bits, "
                                         f"connected to {len(bits)}")
                    for pin_bit, bit in zip(pin_bits, bits):
                        child_map[pin_bit] = net(bit)
                self.blocks.append(prefix + name)
                self._expand(child, prefix + name + "/", child_map)
            else:
                pins = {}
                for pin, bits in connections.items():
                    for pin_bit, bit in zip(self._pin_bits(cell, pin, len(bits)), bits):
                        pins[pin_bit] = net(bit)
                self.instances.append((prefix + name, cell, pins))

    def _resolve(self):
        self.drivers = {}
        self.loads = {}
        for index, (name, cell, pins) in enumerate(self.instances):
            view = self.library.get(cell)
            for pin, net in pins.items():
                net = self.find(net)
                pins[pin] = net
                if view is not None and view.pins.get(pin) == "output":
                    self.drivers.setdefault(net, []).append((index, pin))
                else:
                    self.loads[net] = self.loads.get(net, 0) + 1
        for bit, direction in self.ports.items():
            net = self.find(bit)
            if direction == "input":
                self.drivers.setdefault(net, []).append((None, bit))
            else:
                self.loads[net] = self.loads.get(net, 0) + 1
        for constant in ("'0", "'1"):
            self.drivers.setdefault(self.find(constant), []).append((None, constant))


# CELL ROLES
def cell_roles(library, cells):
    roles = {}
    for name in cells:
        view = library.get(name)
        if view is None:
            roles[name] = "unknown"
        elif view.macro:
            roles[name] = "macro"
        elif view.clock_gate:
            roles[name] = "clock gate"
        elif SCAN_CELL.match(name):
            roles[name] = "scan flop"
        elif view.storage == "ff":
            roles[name] = "flop"
        elif view.storage == "latch":
            roles[name] = "latch"
        else:
            inputs, outputs = view.inputs(), view.outputs()
            role = "logic"
            if not inputs and len(outputs) == 1:
                role = "tie"
            elif len(inputs) == 1 and len(outputs) == 1:
                function = asap7_cells.verilog_expression(view.functions.get(outputs[0], "0"))
                if function == inputs[0]:
                    role = "buffer"
                elif function == "~" + inputs[0]:
                    role = "inverter"
            roles[name] = role
    return roles


class Trace:
    def __init__(self, kind, name, inversions, cells, pin=None):
        self.kind = kind           # port, constant, instance, open or contention
        self.name = name           # port bit, constant or instance index
        self.inversions = inversions
        self.cells = cells         # buffers and inverters passed
        self.pin = pin


def trace_back(design, roles, net, through_clock_gates=False):
    inversions = 0
    cells = 0
    for _ in range(10000):
        drivers = design.drivers.get(net, [])
        if not drivers:
            return Trace("open", net, inversions, cells)
        if len(drivers) > 1:
            return Trace("contention", net, inversions, cells)
        index, pin = drivers[0]
        if index is None:
            return Trace("constant" if pin.startswith("'") else "port", pin, inversions, cells)
        name, cell, pins = design.instances[index]
        role = roles[cell]
        if role in ("buffer", "inverter"):
            inputs = [input_pin for input_pin in pins if input_pin != pin]
            if len(inputs) != 1:
                return Trace("open", net, inversions, cells)
            inversions += role == "inverter"
            cells += 1
            net = pins[inputs[0]]
        elif role == "clock gate" and through_clock_gates and "CLK" in pins:
            net = pins["CLK"]
        elif role == "tie":
            value = design.library[cell].functions.get(pin, "?")
            return Trace("constant", f"'{value} ({cell} {name})", inversions, cells)
        else:
            return Trace("instance", index, inversions, cells, pin)
    raise RuntimeError("loop of buffers at " + net)


# RTL SYNCHRONIZERS
def rtl_instance_paths(folders, top, wanted):
    bodies = {}
    files = [os.path.join(folder, file) for folder in folders for file in sorted(os.listdir(folder))]
    for file in files:
        if file.endswith((".sv", ".v")):
            with open(file) as stream:
                text = COMMENT.sub(" ", stream.read())
            for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
                bodies[match.group(1)] = match.group(2)
    children = {}
    pattern = re.compile(r"(?<![\w.])(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(\w+)\s*\(")
    for module, body in bodies.items():
        children[module] = [(child, instance) for child, instance in pattern.findall(body) if child in bodies]
    found = {name: [] for name in wanted}

    def walk(module, path):
        for child, instance in children.get(module, []):
            child_path = f"{path}/{instance}" if path else instance
            if child in found:
                found[child].append(child_path)
            walk(child, child_path)

    walk(top, "")
    return found, bodies


def registers(body, source=None):
    assigned = re.findall(r"(\w+)\s*<=\s*(\w+)", body)
    return [target for target, value in assigned if source is None or value == source]


def flops_under(design, indices, path, register):
    pattern = re.compile(re.escape(path) + "/" + re.escape(register) + r"(?![\w])")
    return [index for index in indices if pattern.match(design.instances[index][0].replace(".", "/"))]


# CHAINS
class Chain:
    def __init__(self, number):
        self.number = number
        self.flops = []
        self.inverters = 0
        self.buffers = 0
        self.error = None
        self.domains = set()
        self.blocks = []
        self.problems = []
        self.result = None

    @property
    def polarity(self):
        return (len(self.flops) + self.inverters) % 2


def structural_check(design, level, rtl):
    failures = []
    notes = []
    cells = {cell for _, cell, _ in design.instances}
    roles = cell_roles(design.library, cells)
    unknown = sorted(cell for cell, role in roles.items() if role == "unknown")
    if unknown:
        failures.append("no Liberty or LEF view for " + " ".join(unknown))
        return failures, notes, [], roles

    indices = {role: [] for role in set(roles.values())}
    for index, (_, cell, _) in enumerate(design.instances):
        indices[roles[cell]].append(index)
    scan_flops = indices.get("scan flop", [])
    other_scan = sorted({cell for _, cell, pins in design.instances
                         if "SI" in pins and not SCAN_CELL.match(cell)})
    if other_scan:
        failures.append("scan cells other than SDFH: " + " ".join(other_scan))

    chain_count = sum(1 for bit in design.ports if re.fullmatch(r"scan_in\[\d+\]", bit))
    if chain_count == 0 or "scan_en" not in design.ports:
        failures.append(f"{level} has no scan_in or scan_en port")
        return failures, notes, [], roles

    # Synchronizers from the RTL hierarchy
    # A two-flop synchronizer named like *reset_sync* carries a reset level, and
    # the flow keeps it out of scan like ire_reset_sync itself.
    found, bodies = rtl_instance_paths(rtl, level, ("ire_sync2", "ire_reset_sync"))
    reset_paths = [(path, "ire_reset_sync") for path in found["ire_reset_sync"]]
    reset_paths += [(path, "ire_sync2") for path in found["ire_sync2"]
                    if fnmatch.fnmatch(path.rsplit("/", 1)[-1], "*reset_sync*")]
    sync_paths = [path for path in found["ire_sync2"] if (path, "ire_sync2") not in reset_paths]
    flops = indices.get("scan flop", []) + indices.get("flop", [])
    reset_flops = set()
    for path, module in reset_paths:
        for register in registers(bodies[module]):
            matched = flops_under(design, flops, path, register)
            if not matched:
                failures.append(f"reset synchronizer {path}: no flop found for {register}")
            reset_flops.update(matched)
    first_stages = set()
    first_register = registers(bodies.get("ire_sync2", ""), "async_in")
    if sync_paths and len(first_register) != 1:
        failures.append("cannot find the first-stage register of ire_sync2 in the RTL")
    for path in sync_paths:
        matched = flops_under(design, flops, path, first_register[0]) if first_register else []
        if not matched:
            failures.append(f"synchronizer {path}: no flop found for {first_register[0]}")
        first_stages.update(matched)
    notes.append(f"reset synchronizers, kept out of scan: "
                 f"{', '.join(path for path, _ in reset_paths) or 'none in this level'} ({len(reset_flops)} flops)")
    notes.append(f"two-flop synchronizers, first stage never last in a chain: "
                 f"{', '.join(sync_paths) or 'none in this level'} ({len(first_stages)} first-stage flops)")

    # Spare flops drive nothing and stay out of the chains.
    spares = set()
    for index in scan_flops:
        pins = design.instances[index][2]
        if "QN" not in pins or not design.loads.get(pins["QN"]):
            spares.add(index)
    if spares:
        names = sorted(design.instances[index][0] for index in spares)
        notes.append(f"unloaded scan flops, taken as spares and left out of the chain checks: {len(spares)} "
                     f"({', '.join(names[:3])}{', ...' if len(names) > 3 else ''})")
    scan_flops = [index for index in scan_flops if index not in spares]

    for index in sorted(reset_flops):
        if index in indices.get("scan flop", []):
            failures.append(f"reset synchronizer flop {design.instances[index][0]} is a scan flop")
    add_some(failures, [f"flop {design.instances[index][0]} ({design.instances[index][1]}) is not a scan flop"
                        for index in indices.get("flop", []) if index not in reset_flops])
    add_some(failures, [f"latch {design.instances[index][0]} is outside the chains"
                        for index in indices.get("latch", [])])

    # Scan enable
    enables = []
    for index in scan_flops + indices.get("clock gate", []):
        name, cell, pins = design.instances[index]
        trace = trace_back(design, roles, pins.get("SE", "'0"))
        if trace.kind != "port" or trace.name != "scan_en" or trace.inversions % 2:
            enables.append(f"{name} SE is not driven by scan_en ({describe(design, trace)})")
    add_some(failures, enables)

    # Clock domains
    domain = {}
    clocks = []
    for index in scan_flops:
        name, cell, pins = design.instances[index]
        trace = trace_back(design, roles, pins.get("CLK", "'0"), through_clock_gates=True)
        if trace.kind != "port":
            clocks.append(f"{name} clock does not reach a port ({describe(design, trace)})")
            domain[index] = "unknown"
        else:
            domain[index] = trace.name + (" inverted" if trace.inversions % 2 else "")
    add_some(failures, clocks)

    # Trace from each scan_out back to its scan_in
    predecessor = {}
    for index in scan_flops:
        predecessor[index] = trace_back(design, roles, design.instances[index][2].get("SI", "'0"))
    tied = {trace.name for trace in predecessor.values() if trace.kind == "constant"}
    if predecessor and all(trace.kind == "constant" for trace in predecessor.values()):
        failures.append(f"chains are not stitched: every SI pin is tied to {', '.join(sorted(tied))}")
    member = {}
    chains = []
    for number in range(chain_count):
        chain = Chain(number)
        chains.append(chain)
        out_bit = f"scan_out[{number}]"
        if out_bit not in design.ports:
            chain.error = f"no port {out_bit}"
            continue
        trace = trace_back(design, roles, design.find(out_bit))
        walked = []
        seen = set()
        while True:
            chain.inverters += trace.inversions
            chain.buffers += trace.cells - trace.inversions
            if trace.kind == "instance" and trace.name in predecessor and trace.pin == "QN":
                if trace.name in seen:
                    chain.error = f"loop at {design.instances[trace.name][0]}"
                    break
                seen.add(trace.name)
                walked.append(trace.name)
                trace = predecessor[trace.name]
                continue
            if trace.kind == "port" and trace.name == f"scan_in[{number}]":
                break
            where = (f"SI of {design.instances[walked[-1]][0]}" if walked else out_bit)
            chain.error = f"{where} is driven by {describe(design, trace)}"
            break
        chain.flops = walked[::-1]
        for index in chain.flops:
            member.setdefault(index, []).append(number)
            chain.domains.add(domain.get(index, "unknown"))

    for chain in chains:
        if chain.error:
            chain.problems.append(f"broken: {chain.error} ({len(chain.flops)} flops traced back from scan_out)")
        if len(chain.flops) > CHAIN_LIMIT:
            chain.problems.append(f"holds {len(chain.flops)} flops, over {CHAIN_LIMIT}")
        if not chain.flops and not chain.error:
            chain.problems.append("holds no flop")
        if len(chain.domains) > 1:
            chain.problems.append(f"mixes clock domains: {', '.join(sorted(chain.domains))}")
        if chain.flops and chain.flops[-1] in first_stages:
            chain.problems.append(f"ends on the synchronizer first stage {design.instances[chain.flops[-1]][0]}")
        chain.blocks = sorted({block for block in design.blocks for index in chain.flops[:1] + chain.flops[-1:]
                               if design.instances[index][0].startswith(block + "/")})
        failures += [f"chain {chain.number} {problem}" for problem in chain.problems]

    add_some(failures, [f"scan flop {design.instances[index][0]} is in no chain"
                        for index in scan_flops if index not in member])
    add_some(failures, [f"scan flop {design.instances[index][0]} is in chains {numbers}"
                        for index, numbers in member.items() if len(numbers) > 1])
    for index in set(member) & reset_flops:
        failures.append(f"reset synchronizer flop {design.instances[index][0]} is in a chain")

    notes.append(f"{len(scan_flops)} scan flops, {len(indices.get('clock gate', []))} clock gates, "
                 f"{len(design.instances)} instances")
    return failures, notes, chains, roles


def add_some(failures, messages, limit=20):
    failures += messages[:limit]
    if len(messages) > limit:
        failures.append(f"... and {len(messages) - limit} more like the above")


def describe(design, trace):
    if trace.kind == "instance":
        name, cell, _ = design.instances[trace.name]
        return f"{cell} {name} pin {trace.pin}"
    if trace.kind == "open":
        return f"nothing (net {trace.name} has no driver)"
    if trace.kind == "contention":
        return f"several drivers on net {trace.name}"
    return f"{trace.kind} {trace.name}"


# SHIFT SIMULATION
def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\" + name + " "


def write_testbench(path, top, chains, cycles):
    count = len(chains)
    clocks = sorted({next(iter(chain.domains)) for chain in chains}
                    | {clock for clock in CLOCK_PERIODS if top.directions.get(clock) == "input"})
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    connections = []
    for port in top.ports:
        span = top.ranges.get(port)
        vector = f" [{span[0]}:{span[1]}]" if span else ""
        name = verilog_name(port)
        if top.directions[port] == "input":
            lines.append(f"  reg{vector} {name} = 0;")
        else:
            lines.append(f"  wire{vector} {name};")
        connections.append(f"    .{name}({name})")
    lines.append(f"  {verilog_name(top.name)} u_dut (\n" + ",\n".join(connections) + "\n  );")
    lines += [
        "  reg shifting = 0;",
        f"  integer checked [0:{count - 1}];",
        f"  integer mismatches [0:{count - 1}];",
        f"  integer unknowns [0:{count - 1}];",
        "  integer index;",
    ]
    lines += [f"  integer seed_{chain.number} = {1 + 7919 * chain.number};" for chain in chains]
    lines += [
        "  initial begin",
        f"    for (index = 0; index < {count}; index = index + 1) begin",
        "      checked[index] = 0; mismatches[index] = 0; unknowns[index] = 0;",
        "    end",
        "    scan_en = 1;",
    ]
    lines += [f"    {reset} = 0;" for reset in RESET_PORTS if reset in top.directions]
    lines += ["    #100;"]
    lines += [f"    {reset} = 1;" for reset in RESET_PORTS if reset in top.directions]
    lines += ["    #50 shifting = 1;", "  end", ""]

    for clock in clocks:
        if clock not in CLOCK_PERIODS or clock not in top.directions:
            raise ValueError(f"no clock port {clock} to drive")
        half = CLOCK_PERIODS[clock] / 2
        members = [chain for chain in chains if next(iter(chain.domains)) == clock]
        lines += [
            f"  always #{half} {clock} = ~{clock};",
            f"  integer cycle_{clock} = 0;",
            f"  reg [{count - 1}:0] history_{clock} [0:{cycles}];",
            "  reg [31:0] random_" + clock + ";",
            f"  always @(negedge {clock}) if (shifting && cycle_{clock} <= {cycles}) begin",
        ]
        for chain in members:
            k, length = chain.number, len(chain.flops)
            lines += [
                f"    if (cycle_{clock} >= {length}) begin",
                f"      checked[{k}] = checked[{k}] + 1;",
                f"      if (scan_out[{k}] !== 1'b0 && scan_out[{k}] !== 1'b1) unknowns[{k}] = unknowns[{k}] + 1;",
                f"      else if (scan_out[{k}] !== (history_{clock}[cycle_{clock} - {length}][{k}] ^ 1'b{chain.polarity}))",
                f"        mismatches[{k}] = mismatches[{k}] + 1;",
                "    end",
                f"    random_{clock} = $random(seed_{k});",
                f"    scan_in[{k}] = random_{clock}[13];",
            ]
        lines += [
            f"    history_{clock}[cycle_{clock}] = scan_in;",
            f"    cycle_{clock} = cycle_{clock} + 1;",
            "  end",
            "",
        ]
    done = " && ".join(f"cycle_{clock} > {cycles}" for clock in clocks)
    lines += [
        "  initial begin",
        f"    wait ({done});",
        f"    for (index = 0; index < {count}; index = index + 1)",
        '      $display("CHAIN %0d checked %0d mismatches %0d unknown %0d", index, checked[index], '
        "mismatches[index], unknowns[index]);",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def simulate(design, chains, netlists, out, timeout):
    cycles = max(len(chain.flops) for chain in chains) + EXTRA_CYCLES
    used = {cell for module in design.modules.values() for cell, _, _ in module.instances
            if cell not in design.modules}
    asap7_cells.write_models(design.library, used, os.path.join(out, "cells.v"))
    write_testbench(os.path.join(out, "scan_shift_tb.v"), design.top, chains, cycles)

    build_log = os.path.join(out, "sim_build.log")
    run_log = os.path.join(out, "sim_run.log")
    image = os.path.join(out, "scan_shift.vvp")
    command = ["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", image,
               os.path.join(out, "scan_shift_tb.v"), os.path.join(out, "cells.v")] + netlists
    with open(build_log, "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout).returncode:
            return [f"simulation build failed, see {build_log}"], cycles
    try:
        with open(run_log, "w") as log:
            subprocess.run(["vvp", "-n", image], stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        return [f"simulation timed out after {timeout} s"], cycles

    failures = []
    results = {}
    with open(run_log) as log:
        for line in log:
            match = re.match(r"CHAIN (\d+) checked (\d+) mismatches (\d+) unknown (\d+)$", line.strip())
            if match:
                results[int(match.group(1))] = tuple(int(value) for value in match.groups()[1:])
    for chain in chains:
        if chain.number not in results:
            failures.append(f"chain {chain.number}: no result from the simulation, see {run_log}")
            continue
        checked, mismatches, unknowns = results[chain.number]
        chain.result = results[chain.number]
        if checked < EXTRA_CYCLES or mismatches or unknowns:
            chain.problems.append(f"{checked} bits compared, {mismatches} mismatches, {unknowns} unknown")
            failures.append(f"chain {chain.number}: {chain.problems[-1]}")
    return failures, cycles


# REPORT
def main():
    parser = argparse.ArgumentParser(description="Scan-chain trace and shift simulation of one level.")
    parser.add_argument("level", help="module name of the level")
    parser.add_argument("netlist", help="netlist of the level")
    parser.add_argument("blocks", nargs="*", help="netlists of the partitions the level instantiates")
    parser.add_argument("--out", help="report folder (default build/scan/LEVEL)")
    parser.add_argument("--rtl", action="append", help="RTL folders for the synchronizer look-up (default rtl)")
    parser.add_argument("--timeout", type=int, default=3600, help="limit of each simulation step, in seconds")
    parser.add_argument("--no-sim", action="store_true", help="structural checks only")
    arguments = parser.parse_args()
    arguments.rtl = arguments.rtl or [os.path.join(ROOT, "rtl")]

    start = time.time()
    out = arguments.out or os.path.join(ROOT, "build", "scan", arguments.level)
    os.makedirs(out, exist_ok=True)
    failures = []
    notes = []
    chains = []
    try:
        library = asap7_cells.load_library()
        modules = {}
        netlists = [arguments.netlist] + arguments.blocks
        for netlist in netlists:
            read_netlist(netlist, modules)
        if arguments.level not in modules:
            raise ValueError(f"module {arguments.level} is not in {arguments.netlist}")
        design = Design(modules, arguments.level, library)
        failures, notes, chains, _ = structural_check(design, arguments.level, arguments.rtl)
        traced = chains and all(chain.error is None and chain.flops for chain in chains) \
            and all(len(chain.domains) == 1 for chain in chains)
        simulation = "not run: --no-sim"
        if not arguments.no_sim:
            if traced:
                sim_failures, cycles = simulate(design, chains, [os.path.abspath(path) for path in netlists],
                                                out, arguments.timeout)
                failures += sim_failures
                simulation = f"Icarus, {cycles} shift cycles a clock, " + \
                             ("failed" if sim_failures else "every chain matched")
            else:
                simulation = "not run: the chains could not all be traced"
                failures.append("shift simulation not run because the chains could not all be traced")
        notes.append("shift simulation: " + simulation)
    # Any error is caught so that the verdict line is still printed.
    except Exception as error:
        failures.append(f"check could not run: {type(error).__name__}: {error}")

    elapsed = time.time() - start
    lines = [f"Scan check of {arguments.level}", ""]
    lines += [f"netlist: {path}" for path in [arguments.netlist] + arguments.blocks]
    lines += notes + [f"run time: {elapsed:.0f} s", ""]
    lines.append(f"{'chain':>5}  {'length':>6}  {'polarity':>8}  {'inverters':>9}  {'buffers':>7}  "
                 f"{'domain':<8}  {'through':<10}  {'compared':>8}  {'mismatch':>8}  {'unknown':>7}  result")
    for chain in chains:
        compared, mismatches, unknowns = chain.result or ("-", "-", "-")
        result = "FAIL" if chain.problems else "pass" if chain.result else "no sim"
        lines.append(f"{chain.number:>5}  {len(chain.flops):>6}  "
                     f"{'inverted' if chain.polarity else 'true':>8}  {chain.inverters:>9}  {chain.buffers:>7}  "
                     f"{'/'.join(sorted(chain.domains)) or '-':<8}  {'+'.join(chain.blocks) or 'own':<10}  "
                     f"{compared:>8}  {mismatches:>8}  {unknowns:>7}  {result}")
    lines.append("")
    lines += [f"FAIL {failure}" for failure in failures[:200]]
    if len(failures) > 200:
        lines.append(f"FAIL ... {len(failures) - 200} more")
    longest = max((len(chain.flops) for chain in chains), default=0)
    verdict = "FAIL" if failures else "PASS"
    summary = (f"SCAN {verdict} level {arguments.level}: {len(chains)} chains, "
               f"{sum(len(chain.flops) for chain in chains)} flops, longest {longest}, "
               f"{len(failures)} failures")
    if arguments.no_sim:
        summary += ", structure only (shift simulation not run)"
    lines.append(summary)
    with open(os.path.join(out, "report.txt"), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
