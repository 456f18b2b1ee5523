#!/usr/bin/env python3
"""Checks the project's A1 recipe in eco_a1.tcl against the saturation flag
of the specification, in every case of its inputs.

A gate's cell is the spare kind that a1_map.tcl chooses for its function and
index, in the order of the function's kinds, so the recipe is read as
eco_a1.tcl wires it.
"""

import argparse
import glob
import gzip
import itertools
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LEVEL = "ire_project"

# SPECIFICATION
# Section Saturation flag: the flag register, its clear at the block start
# and st_spare, with in_flight != 0 read from the two QN pins.
INPUTS = ["below_low", "above_high", "s4_valid", "s4_keep", "in_flight_qn[0]",
          "in_flight_qn[1]", "rst_n_q", "block_start_q"]
LATE = ["below_low", "above_high"]


def specification(values, flag):
    in_flight = not (values["in_flight_qn[0]"] and values["in_flight_qn[1]"])
    saturation = (values["s4_valid"] and values["s4_keep"]
                  and (values["below_low"] or values["above_high"]) and in_flight)
    return int(bool((flag or saturation) and values["rst_n_q"] and not values["block_start_q"]))


class CheckError(Exception):
    pass


# TCL LISTS
def tcl_words(text):
    """Words of a Tcl list or command, with braces and quotes taken off."""
    words = []
    i = 0
    n = len(text)
    while True:
        while i < n and text[i] in " \t\r\n":
            i += 1
        if i >= n:
            return words
        if text[i] == "{":
            depth = 0
            start = i + 1
            while i < n:
                if text[i] == "\\":
                    i += 2
                    continue
                if text[i] == "{":
                    depth += 1
                elif text[i] == "}":
                    depth -= 1
                    if depth == 0:
                        break
                i += 1
            if i >= n:
                raise CheckError("unbalanced braces in Tcl text")
            words.append(text[start:i])
            i += 1
        elif text[i] == '"':
            start = i + 1
            i += 1
            while i < n and text[i] != '"':
                i += 2 if text[i] == "\\" else 1
            if i >= n:
                raise CheckError("unbalanced quotes in Tcl text")
            words.append(text[start:i])
            i += 1
        else:
            start = i
            while i < n and text[i] not in " \t\r\n":
                i += 2 if text[i] == "\\" else 1
            words.append(text[start:i])


def tcl_commands(script):
    """Commands of a Tcl script as word lists, without comments."""
    commands = []
    i = 0
    n = len(script)
    while i < n:
        while i < n and script[i] in " \t\r\n;":
            i += 1
        if i >= n:
            break
        if script[i] == "#":
            while i < n and script[i] != "\n":
                i += 1
            continue
        start = i
        depth = 0
        quoted = False
        while i < n:
            c = script[i]
            if c == "\\":
                i += 2
                continue
            if c == '"' and depth == 0:
                quoted = not quoted
            elif c == "{" and not quoted:
                depth += 1
            elif c == "}" and not quoted:
                depth -= 1
            elif c in "\n;" and depth == 0 and not quoted:
                break
            i += 1
        commands.append(tcl_words(script[start:i]))
    return commands


def level_branch(path, section):
    """The script of this level's branch in the switch that follows a section
    comment."""
    with open(path) as handle:
        text = handle.read()
    at = text.find("\n# " + section + "\n")
    if at < 0:
        raise CheckError(f"{path} has no section {section}")
    match = re.compile(r"^switch \$level \{", re.M).search(text, at)
    if not match:
        raise CheckError(f"{path} has no switch on the level after {section}")
    body = tcl_words(text[match.end() - 1:])[0]
    branches = tcl_words(body)
    for pattern, script in zip(branches[0::2], branches[1::2]):
        if pattern == LEVEL:
            return script
    raise CheckError(f"{path} has no branch {LEVEL} after {section}")


def set_values(script):
    values = {}
    for words in tcl_commands(script):
        if len(words) == 3 and words[0] == "set":
            values[words[1]] = words[2]
    return values


# LIBERTY
def liberty_files(directory):
    files = sorted(glob.glob(os.path.join(directory, "asap7sc7p5t_*_RVT_SS_*.lib*")))
    if not files:
        raise CheckError(f"no RVT SS Liberty in {directory}")
    return files


def braced(text, start):
    """Text between the brace at or after start and its match."""
    open_at = text.index("{", start)
    depth = 0
    for i in range(open_at, len(text)):
        if text[i] == "{":
            depth += 1
        elif text[i] == "}":
            depth -= 1
            if depth == 0:
                return text[open_at + 1:i]
    raise CheckError("unbalanced Liberty group")


def groups(text, kind):
    """Top groups of a kind in the text, as (name, body)."""
    found = []
    depth = 0
    i = 0
    pattern = re.compile(r"\b" + kind + r"\s*\(([^)]*)\)\s*\{")
    while True:
        match = pattern.search(text, i)
        if not match:
            return found
        depth = text.count("{", 0, match.start()) - text.count("}", 0, match.start())
        body = braced(text, match.end() - 1)
        if depth == 0:
            found.append((match.group(1).strip().strip('"'), body))
        i = match.end() - 1 + len(body) + 2


def liberty_cells(files, names):
    cells = {}
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for name in names:
            if name in cells:
                continue
            match = re.search(r"\bcell\s*\(\s*\"?" + re.escape(name) + r"\"?\s*\)\s*\{", text)
            if not match:
                continue
            body = braced(text, match.end() - 1)
            pins = {}
            for pin, pin_body in groups(body, "pin"):
                direction = re.search(r"\bdirection\s*:\s*(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                pins[pin] = {"direction": direction.group(1) if direction else "",
                             "function": function.group(1) if function else None}
            flop = None
            for states, flop_body in groups(body, "ff"):
                next_state = re.search(r"\bnext_state\s*:\s*\"([^\"]*)\"", flop_body)
                clocked = re.search(r"\bclocked_on\s*:\s*\"([^\"]*)\"", flop_body)
                state = [s.strip() for s in states.split(",")]
                flop = {"state": state[0], "state_n": state[1] if len(state) > 1 else None,
                        "next": next_state.group(1), "clock": clocked.group(1)}
            cells[name] = {"pins": pins, "flop": flop, "file": os.path.basename(path)}
    missing = [name for name in names if name not in cells]
    if missing:
        raise CheckError(f"cells not found in the Liberty: {', '.join(missing)}")
    return cells


# LIBERTY FUNCTIONS
# OR is lowest, then XOR, then AND (also by juxtaposition), then NOT.
def tokens(expression):
    found = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()]|\s+", expression)
    if "".join(found) != expression:
        raise CheckError(f"Liberty function not understood: {expression}")
    return [t for t in found if not t.isspace()] + [None]


def evaluate(expression, values):
    items = tokens(expression)
    position = [0]

    def peek():
        return items[position[0]]

    def take():
        position[0] += 1
        return items[position[0] - 1]

    def primary():
        token = take()
        if token == "!":
            value = 1 - primary()
        elif token == "(":
            value = either()
            if take() != ")":
                raise CheckError(f"unbalanced Liberty function: {expression}")
        elif token in ("0", "1"):
            value = int(token)
        elif token is not None and re.match(r"[A-Za-z_]", token):
            if token not in values:
                raise CheckError(f"Liberty function {expression} reads {token}, which has no value")
            value = values[token]
        else:
            raise CheckError(f"Liberty function not understood: {expression}")
        while peek() == "'":
            take()
            value = 1 - value
        return value

    def both():
        value = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            value &= primary()
        return value

    def exclusive():
        value = both()
        while peek() == "^":
            take()
            value ^= both()
        return value

    def either():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value |= exclusive()
        return value

    value = either()
    if peek() is not None:
        raise CheckError(f"Liberty function not understood: {expression}")
    return value


# RECIPE AS WIRED
def spare_masters(spares_path):
    with open(spares_path) as handle:
        text = handle.read()
    match = re.search(r"^set unit \{([^}]*)\}", text, re.M)
    if not match:
        raise CheckError(f"{spares_path} has no spare unit")
    masters = {}
    for cell in match.group(1).split():
        kind = re.match(r"^([A-Z0-9]+)x", cell)
        if kind:
            masters.setdefault(kind.group(1), cell + "_ASAP7_75t_R")
    return masters


def function_kinds(map_path):
    """Spare kinds of each function in the order of the map's choices: the
    kinds as first listed, each as often as it is listed."""
    values = set_values(level_branch(map_path, "FUNCTIONS OF REVISION A1"))
    if "functions" not in values or "signals" not in values:
        raise CheckError(f"{map_path} sets no functions or signals for {LEVEL}")
    kinds = {}
    clocks = {}
    for function in tcl_words(values["functions"]):
        words = tcl_words(function)
        if len(words) != 6:
            raise CheckError(f"{map_path}: function {words[:1]} has {len(words)} fields, not 6")
        name, _, needs, _, _, clock = words
        order = []
        for kind in tcl_words(needs):
            if kind not in order:
                order.append(kind)
        listed = tcl_words(needs)
        kinds[name] = [kind for kind in order for _ in range(listed.count(kind))]
        clocks[name] = clock
    signals = tcl_words(values["signals"])[0::2]
    return kinds, clocks, signals


def recipe(recipe_path):
    values = set_values(level_branch(recipe_path, "RECIPES"))
    if "gates" not in values:
        raise CheckError(f"{recipe_path} sets no gates for {LEVEL}")
    gates = []
    for gate in tcl_words(values["gates"]):
        words = tcl_words(gate)
        if len(words) != 4:
            raise CheckError(f"gate {gate.strip()} has {len(words)} fields, not 4")
        function, index, pins, output = words
        pins = tcl_words(pins)
        if len(pins) % 2:
            raise CheckError(f"gate {gate.strip()} has an odd pin list")
        gates.append({"function": function, "index": index, "pins": list(zip(pins[0::2], pins[1::2])),
                      "output": output, "text": " ".join(gate.split())})
    return gates, tcl_words(values.get("moves", ""))


def signal_kind(signal):
    match = re.match(r"^(tap|eco):(.+)$", signal)
    if not match:
        raise CheckError(f"signal {signal} is neither tap: nor eco:")
    return match.group(1), match.group(2)


def build(gates, kinds, clocks, signals, masters, cells):
    used = set()
    drivers = {}
    for gate in gates:
        function, index = gate["function"], gate["index"]
        if function not in kinds:
            raise CheckError(f"{gate['text']}: the map has no function {function}")
        if not index.isdigit() or int(index) >= len(kinds[function]):
            raise CheckError(f"{gate['text']}: {function} has {len(kinds[function])} spares, no number {index}")
        if (function, index) in used:
            raise CheckError(f"{gate['text']}: spare {function} {index} is wired twice")
        used.add((function, index))
        kind = kinds[function][int(index)]
        if kind not in masters:
            raise CheckError(f"{gate['text']}: no spare cell of kind {kind}")
        gate["kind"] = kind
        gate["master"] = masters[kind]
        cell = cells[gate["master"]]
        inputs = [pin for pin, info in cell["pins"].items() if info["direction"] == "input"]
        outputs = [pin for pin, info in cell["pins"].items() if info["direction"] == "output"]
        if len(outputs) != 1:
            raise CheckError(f"{gate['master']} has {len(outputs)} outputs")
        gate["out_pin"] = outputs[0]
        clock = cell["flop"]["clock"] if cell["flop"] else None
        named = [pin for pin, _ in gate["pins"]]
        for pin in named:
            if pin not in inputs or pin == clock:
                raise CheckError(f"{gate['text']}: {gate['master']} has no data input {pin}")
            if named.count(pin) > 1:
                raise CheckError(f"{gate['text']}: pin {pin} is named twice")
        gate["inputs"] = {pin: "tie:low" for pin in inputs if pin != clock}
        for pin, signal in gate["pins"]:
            source, name = signal_kind(signal)
            if source == "tap" and name not in signals:
                raise CheckError(f"{gate['text']}: the map taps no signal {name}")
            gate["inputs"][pin] = signal
        source, name = signal_kind(gate["output"])
        if source == "tap" and name not in signals:
            raise CheckError(f"{gate['text']}: the map taps no signal {name}")
        if gate["output"] in drivers:
            raise CheckError(f"{gate['output']} has two drivers: {drivers[gate['output']]['text']} and {gate['text']}")
        drivers[gate["output"]] = gate
        gate["flop"] = cell["flop"]
        if cell["flop"] and clocks[function] != "clk":
            raise CheckError(f"{gate['text']}: the flop's function {function} is on '{clocks[function]}', not clk")
    for gate in gates:
        for signal in gate["inputs"].values():
            if signal.startswith("eco:") and signal not in drivers:
                raise CheckError(f"{gate['text']}: {signal} has no driver")
    return drivers


def order(gates, drivers):
    """Combinational gates in an order that evaluates each after its inputs."""
    done = set()
    sorted_gates = []
    visiting = set()

    def visit(gate):
        key = id(gate)
        if key in done:
            return
        if key in visiting:
            raise CheckError(f"combinational loop through {gate['text']}")
        visiting.add(key)
        for signal in gate["inputs"].values():
            driver = drivers.get(signal)
            if driver is not None and not driver["flop"]:
                visit(driver)
        visiting.discard(key)
        done.add(key)
        sorted_gates.append(gate)

    for gate in gates:
        if not gate["flop"]:
            visit(gate)
    return sorted_gates


def settle(combinational, flop, cells, drivers, values, state):
    nets = {"tie:low": 0}
    for label, value in values.items():
        nets["tap:" + label] = value
    flop_cell = cells[flop["master"]]
    nets[flop["output"]] = evaluate(flop_cell["pins"][flop["out_pin"]]["function"],
                                    {flop_cell["flop"]["state"]: state,
                                     flop_cell["flop"]["state_n"]: 1 - state})
    for gate in combinational:
        pins = {pin: nets[signal] for pin, signal in gate["inputs"].items()}
        cell = cells[gate["master"]]
        nets[gate["output"]] = evaluate(cell["pins"][gate["out_pin"]]["function"], pins)
    next_state = evaluate(flop["flop"]["next"], {pin: nets[signal] for pin, signal in flop["inputs"].items()})
    return nets, next_state


def depths(combinational, drivers, flop):
    """Gates from each tapped input to the flop's D, the D driver included."""
    reach = {}
    for gate in combinational:
        mine = {}
        for signal in gate["inputs"].values():
            if signal.startswith("tap:") and signal not in drivers:
                mine[signal[4:]] = max(mine.get(signal[4:], 0), 1)
            elif signal in drivers and not drivers[signal]["flop"]:
                for label, depth in reach[id(drivers[signal])].items():
                    mine[label] = max(mine.get(label, 0), depth + 1)
            elif signal in drivers:
                mine["flop"] = max(mine.get("flop", 0), 1)
        reach[id(gate)] = mine
    data = [signal for pin, signal in flop["inputs"].items() if signal != "tie:low"]
    found = {}
    for signal in data:
        driver = drivers.get(signal)
        if driver is None:
            continue
        for label, depth in reach.get(id(driver), {}).items():
            found[label] = max(found.get(label, 0), depth)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--recipe", default=os.path.join(ROOT, "flow/scripts/eco_a1.tcl"))
    parser.add_argument("--map", default=os.path.join(ROOT, "flow/scripts/a1_map.tcl"))
    parser.add_argument("--spares", default=os.path.join(ROOT, "flow/scripts/spares.tcl"))
    parser.add_argument("--liberty", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms/asap7/lib/NLDM"))
    parser.add_argument("--clamp-depth", type=int, default=2,
                        help="most gates from below_low or above_high to the flag's D")
    args = parser.parse_args()

    try:
        gates, moves = recipe(args.recipe)
        kinds, clocks, signals = function_kinds(args.map)
        masters = spare_masters(args.spares)
        cells = liberty_cells(liberty_files(args.liberty), sorted(set(masters.values())))
        drivers = build(gates, kinds, clocks, signals, masters, cells)
        if moves:
            raise CheckError(f"the {LEVEL} recipe moves loads ({' '.join(moves)}), which the flag does not model")
        flops = [gate for gate in gates if gate["flop"]]
        if len(flops) != 1:
            raise CheckError(f"the recipe has {len(flops)} flops, not the one flag register")
        flop = flops[0]
        if "tap:st_spare" not in drivers:
            raise CheckError("no gate drives tap:st_spare")
        combinational = order(gates, drivers)
        read = sorted({signal[4:] for gate in gates for signal in gate["inputs"].values()
                       if signal.startswith("tap:") and signal not in drivers})
        strange = [label for label in read if label not in INPUTS]
        if strange:
            raise CheckError(f"the recipe reads tapped signals outside the flag's function: {', '.join(strange)}")
    except (CheckError, OSError) as error:
        print(f"FAIL {error}")
        return 1

    print(f"Recipe {os.path.relpath(args.recipe, ROOT)} ({LEVEL}), spares of {os.path.relpath(args.map, ROOT)}")
    print(f"Cells from {args.liberty}")
    print("GATES")
    for gate in gates:
        pins = " ".join(f"{pin}={signal}" for pin, signal in gate["inputs"].items())
        print(f"  {gate['function']} {gate['index']} {gate['master']}: {pins} -> {gate['output']}")

    mismatches = 0
    cases = 0
    for bits in itertools.product((0, 1), repeat=len(INPUTS) + 1):
        values = dict(zip(INPUTS, bits[:-1]))
        flag_qn = bits[-1]
        cases += 1
        try:
            nets, next_state = settle(combinational, flop, cells, drivers, values, flag_qn)
            after, _ = settle(combinational, flop, cells, drivers, values, next_state)
        except CheckError as error:
            print(f"FAIL {error}")
            return 1
        flag = 1 - nets[flop["output"]]
        expected = specification(values, flag)
        data = nets[flop["inputs"]["D"]] if "D" in flop["inputs"] else None
        found = {"flag_next (D)": data, "flag after the edge": 1 - after[flop["output"]],
                 "st_spare": nets["tap:st_spare"], "st_spare after the edge": after["tap:st_spare"]}
        wanted = {"flag_next (D)": expected, "flag after the edge": expected,
                  "st_spare": flag, "st_spare after the edge": expected}
        for what in found:
            if found[what] != wanted[what]:
                mismatches += 1
                if mismatches <= 10:
                    text = " ".join(f"{label}={value}" for label, value in values.items())
                    print(f"MISMATCH {what} {found[what]}, specification {wanted[what]}: {text} flag_qn={flag_qn}")

    reach = depths(combinational, drivers, flop)
    print("DEPTH TO D")
    for label in INPUTS + ["flop"]:
        name = "flag_qn" if label == "flop" else label
        print(f"  {name:18s} {reach.get(label, '-')}")

    status = 0
    if mismatches:
        print(f"FAIL {mismatches} mismatches in {cases} cases")
        status = 1
    else:
        print(f"PASS flag_next, the flag after the edge and st_spare equal the specification in all {cases} cases")
    missing = [label for label in LATE if label not in reach]
    deep = [f"{label} {reach[label]}" for label in LATE if label in reach and reach[label] > args.clamp_depth]
    if missing or deep:
        print(f"FAIL the clamp condition enters deeper than {args.clamp_depth} gates before D: "
              f"{', '.join(deep + [label + ' not at all' for label in missing])}")
        status = 1
    else:
        print(f"PASS the clamp condition enters {max(reach[label] for label in LATE)} gates before D "
              f"(at most {args.clamp_depth})")
    return status


if __name__ == "__main__":
    sys.exit(main())
