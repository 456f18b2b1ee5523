#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
import subprocess
import sys
import threading
import time
import traceback
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TOP = "ire_top"
PARTITIONS = ["ire_slice", "ire_project"]
RAILS = ["VDD", "VSS"]
MODES = ["calibrate", "midpoint", "spread"]
LIMIT_PCT = 3.0
CALIBRATION_TOLERANCE_PCT = 0.01
INJECTED_MIN = 0.99
TIMEOUT_S = 1800

VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
                  "Node1 Y location", "Current"]

# x' = a x + b y + origin x, y' = c x + d y + origin y
ORIENTS = {
    "R0": (1, 0, 0, 1), "R90": (0, -1, 1, 0), "R180": (-1, 0, 0, -1), "R270": (0, 1, -1, 0),
    "MY": (-1, 0, 0, 1), "MX": (1, 0, 0, -1), "MXR90": (0, 1, 1, 0), "MYR90": (0, -1, -1, 0),
}


class InputError(Exception):
    pass


def shown(path):
    path = Path(os.path.abspath(path))
    return str(path.relative_to(ROOT)) if path.is_relative_to(ROOT) else str(path)


def need(path):
    if not Path(path).is_file():
        raise InputError(f"missing {shown(path)}")
    return Path(path)


# SIGN-OFF INPUTS
def tool_settings(path):
    """Reads the set ::so:: lines of a sign-off ir script."""
    values = {}
    for line in need(path).read_text().splitlines():
        match = re.match(r"set ::so::(\w+) (.*)$", line)
        if match:
            values[match.group(1)] = (line, match.group(2))
    missing = [name for name in ("net", "volts", "watts", "ohms", "sources") if name not in values]
    if missing:
        raise InputError(f"{shown(path)} sets no ::so::{', ::so::'.join(missing)}")
    return values


def quoted(text):
    return re.findall(r'"((?:[^"\\]|\\.)*)"', text)


def watts(settings, path):
    tokens = quoted(settings["watts"][1])
    if not tokens or len(tokens) % 2:
        raise InputError(f"::so::watts in {shown(path)} is not a list of name and power pairs")
    try:
        return {name.replace("\\", ""): float(value) for name, value in zip(tokens[::2], tokens[1::2])}
    except ValueError as error:
        raise InputError(f"::so::watts in {shown(path)}: {error}")


def volts(settings, path):
    try:
        return float(quoted(settings["volts"][1])[0])
    except (IndexError, ValueError):
        raise InputError(f"unreadable ::so::volts in {shown(path)}")


def sources(settings, path):
    boxes = re.findall(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]', settings["sources"][1])
    if not boxes:
        raise InputError(f"::so::sources in {shown(path)} lists no feed box")
    return [(layer, *map(int, box)) for layer, *box in boxes]


def drop_figures(level, folder):
    path = need(folder / level / "report.json")
    try:
        report = json.loads(path.read_text())
    except ValueError as error:
        raise InputError(f"unreadable {shown(path)}: {error}")
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise InputError(f"{shown(path)} has no ir check")
    drops = {}
    for item in check.get("items", []):
        if not item.get("name", "").startswith("drop/"):
            continue
        match = re.match(r"\s*([-+0-9.eE]+) %", item.get("text", ""))
        if item.get("status") == "error" or not match:
            raise InputError(f"{level} ir item {item['name']} has no figure: {item.get('text', '')}")
        drops[item["name"].removeprefix("drop/")] = float(match.group(1))
    missing = [rail for rail in RAILS if rail not in drops]
    if missing:
        raise InputError(f"{shown(path)} has no drop for {', '.join(missing)}")
    return drops


def inside(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def strap_currents(level, rail, folder, dbu):
    """Current that the partition's own run feeds through each node of its supply pins."""
    script = folder / level / "ir" / f"{rail}.tcl"
    settings = tool_settings(script)
    pins = sources(settings, script)
    expected = sum(watts(settings, script).values()) / volts(settings, script)
    layers = {pin[0] for pin in pins}

    def pin_of(layer, x, y):
        if layer not in layers:
            return None
        for index, pin in enumerate(pins):
            if pin[0] == layer and inside(pin[1:], x, y):
                return index
        return None

    nodes = {}
    inner = 0.0
    path = need(folder / level / "ir" / f"{rail}.current.csv")
    with open(path, newline="") as stream:
        rows = csv.reader(stream)
        if next(rows, None) != CURRENT_HEADER:
            raise InputError(f"{shown(path)} does not start with the solver's current header")
        for number, row in enumerate(rows, start=2):
            try:
                ends = [(row[0], round(float(row[1]) * dbu), round(float(row[2]) * dbu)),
                        (row[3], round(float(row[4]) * dbu), round(float(row[5]) * dbu))]
                current = abs(float(row[6]))
            except (IndexError, ValueError):
                raise InputError(f"{shown(path)} line {number} is not a segment: {','.join(row)}")
            owners = [pin_of(*end) for end in ends]
            if owners[0] is not None and owners[1] is not None:
                inner += current
                continue
            for end, owner in zip(ends, owners):
                if owner is not None:
                    key = (owner, end[1], end[2])
                    nodes[key] = nodes.get(key, 0.0) + current
    total = sum(nodes.values())
    if not nodes or abs(total - expected) > 0.01 * expected:
        raise InputError(f"{level} {rail}: its pins feed {total * 1e3:.3f} mA in {shown(path)}, "
                         f"its power is {expected * 1e3:.3f} mA")
    # The pins are ideal in the partition's own run, so a segment between two
    # of their nodes carries nothing.
    if inner > 1e-6 * expected:
        raise InputError(f"{level} {rail}: {inner * 1e3:.4f} mA flow between nodes of its ideal pins")
    return pins, nodes, total


# LAYOUT
def openroad(script, environment, log):
    command = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(ROOT / "flow/scripts" / script)]
    start = time.monotonic()
    try:
        with open(log, "w") as stream:
            run = subprocess.run(command, env=dict(os.environ, **environment), stdout=stream,
                                 stderr=subprocess.STDOUT, timeout=TIMEOUT_S)
    except FileNotFoundError:
        raise InputError("openroad is not installed")
    except subprocess.TimeoutExpired:
        raise InputError(f"{script} timed out after {TIMEOUT_S} s; see {shown(log)}")
    text = Path(log).read_text(errors="replace")
    if run.returncode != 0 or "IR_SPREAD" not in text or re.search(r"^(Error|\[ERROR)", text, re.M):
        raise InputError(f"{script} failed (exit {run.returncode}); see {shown(log)}")
    return text, time.monotonic() - start


def read_dump(path):
    layout = {"nets": {}, "instances": {}, "masters": {}, "pins": {}, "supplies": {}}
    for line in need(path).read_text().splitlines():
        fields = line.split() or [""]
        if fields[0] == "dbu":
            layout["dbu"] = int(fields[1])
        elif fields[0] == "net":
            layout["nets"][fields[1]] = fields[2]
        elif fields[0] == "inst":
            name, master, orient = fields[1:4]
            origin = tuple(map(int, fields[4:6]))
            layout["instances"][name] = {"master": master, "orient": orient, "origin": origin,
                                         "bbox": tuple(map(int, fields[6:10]))}
        elif fields[0] == "supply":
            layout["supplies"].setdefault(fields[1], {})[fields[2]] = fields[3]
        elif fields[0] == "master":
            layout["masters"][fields[1]] = tuple(map(int, fields[2:4]))
        elif fields[0] == "pin":
            layout["pins"].setdefault((fields[1], fields[2]), []).append((fields[3], *map(int, fields[4:8])))
    return layout


def placer(instance):
    a, b, c, d = ORIENTS[instance["orient"]]
    ox, oy = instance["origin"]

    def point(x, y):
        return a * x + b * y + ox, c * x + d * y + oy

    def box(x1, y1, x2, y2):
        (u1, v1), (u2, v2) = point(x1, y1), point(x2, y2)
        return min(u1, u2), min(v1, v2), max(u1, u2), max(v1, v2)
    return point, box


# SINKS
def build_edits(layout, partition_data, partition_power, work):
    """Writes one edit list per mode: strap wires, detached supplies and current sinks."""
    edits = {mode: [] for mode in MODES}
    owners = {mode: {} for mode in MODES}
    for name, instance in sorted(layout["instances"].items()):
        level = instance["master"]
        point, box = placer(instance)
        width, height = layout["masters"][level]
        if box(0, 0, width, height) != instance["bbox"]:
            raise InputError(f"{name}: its orientation {instance['orient']} does not give its bounding box")
        for mode in ("midpoint", "spread"):
            edits[mode].append(f"detach {name}")
        for mterm, net in sorted(layout["supplies"].get(name, {}).items()):
            if net not in RAILS:
                continue
            if mterm not in partition_data[level]:
                raise InputError(f"{name} connects {net} to {mterm}, which the run of {level} does not analyse")
            pins, nodes, total = partition_data[level][mterm]
            abstract = sorted(layout["pins"].get((level, mterm), []))
            if abstract != sorted(pins):
                raise InputError(f"the {mterm} pins of {level} in the top differ from the feed boxes of its own run")
            share = partition_power[name] / len(pins)
            for index, (layer, *pin) in enumerate(pins):
                x1, y1, x2, y2 = box(*pin)
                for mode in ("midpoint", "spread"):
                    edits[mode].append(f"wire {net} {layer} {x1} {y1} {x2} {y2}")
                for mode in ("calibrate", "midpoint"):
                    sink = f"irs_{name}_{net}_{index}"
                    edits[mode].append(f"sink {sink} {net} {layer} {(x1 + x2) // 2} {(y1 + y2) // 2} {share!r}")
                    owners[mode][sink] = name
            for index, ((pin, x, y), current) in enumerate(sorted(nodes.items())):
                sink = f"irs_{name}_{net}_n{index}"
                u, v = point(x, y)
                edits["spread"].append(f"sink {sink} {net} {pins[pin][0]} {u} {v} "
                                       f"{partition_power[name] * current / total!r}")
                owners["spread"][sink] = name
    for mode in MODES:
        (work / f"{mode}.edits").write_text("\n".join(edits[mode]) + "\n")
    return owners


# RESULTS
def read_voltages(path):
    voltages = {}
    with open(need(path), newline="") as stream:
        rows = csv.reader(stream)
        if next(rows, None) != VOLTAGE_HEADER:
            raise InputError(f"{shown(path)} does not start with the solver's voltage header")
        for number, row in enumerate(rows, start=2):
            try:
                place = (float(row[3]), float(row[4]))
                voltage = float(row[5])
            except (IndexError, ValueError):
                raise InputError(f"{shown(path)} line {number} is not an instance voltage: {','.join(row)}")
            if row[0] not in voltages or voltage < voltages[row[0]][0]:
                voltages[row[0]] = (voltage, place)
    return voltages


def layer_currents(path, boxes, dbu):
    """Via current and largest wire current of each layer inside each partition."""
    flows = {name: {} for name in boxes}
    with open(need(path), newline="") as stream:
        rows = csv.reader(stream)
        if next(rows, None) != CURRENT_HEADER:
            raise InputError(f"{shown(path)} does not start with the solver's current header")
        for number, row in enumerate(rows, start=2):
            try:
                x1, y1, x2, y2 = (float(row[1]) * dbu, float(row[2]) * dbu, float(row[4]) * dbu, float(row[5]) * dbu)
                current = abs(float(row[6]))
            except (IndexError, ValueError):
                raise InputError(f"{shown(path)} line {number} is not a segment: {','.join(row)}")
            for name, box in boxes.items():
                if inside(box, x1, y1) and inside(box, x2, y2):
                    if row[0] == row[3]:
                        key = row[0]
                        flows[name][key] = max(flows[name].get(key, 0.0), current)
                    else:
                        low = min(row[0], row[3], key=lambda layer: int(layer[1:]))
                        key = "V" + low[1:]
                        flows[name][key] = flows[name].get(key, 0.0) + current
                    break
    return flows


class Report:
    def __init__(self):
        self.lines = []
        self.failed = 0
        self.items = 0

    def item(self, name, value, limit, passed, details=()):
        self.items += 1
        self.failed += not passed
        figure = value if isinstance(value, str) else f"{value:.4f}"
        self.lines.append(f"ITEM ir_spread/{name} {figure} limit {limit} {'PASS' if passed else 'FAIL'}")
        self.lines += [f"  {detail}" for detail in details]
        print("\n".join(self.lines[-1 - len(details):]), flush=True)

    def note(self, text):
        self.lines.append(text)
        print(text, flush=True)


def percent(voltage, rail, supply, types):
    drop = supply - voltage if types[rail] == "POWER" else voltage
    return 100.0 * drop / supply


# MAIN
def run(args, report, figures):
    folder = args.signoff
    work = args.out / "work"
    work.mkdir(parents=True, exist_ok=True)
    odb = need(folder / TOP / "layout" / "final.odb")

    top = {}
    for rail in RAILS:
        script = folder / TOP / "ir" / f"{rail}.tcl"
        top[rail] = tool_settings(script)
        if quoted(top[rail]["net"][1]) != [rail]:
            raise InputError(f"{shown(script)} analyses {top[rail]['net'][1]}, not {rail}")
        (work / f"settings_{rail}.tcl").write_text(
            "\n".join(top[rail][name][0] for name in ("net", "volts", "watts", "ohms", "sources")) + "\n")
    supply = volts(top["VDD"], folder / TOP / "ir/VDD.tcl")
    power = watts(top["VDD"], folder / TOP / "ir/VDD.tcl")
    tool = drop_figures(TOP, folder)
    own = {level: drop_figures(level, folder) for level in PARTITIONS}
    feeds = {rail: len(sources(top[rail], folder / TOP / "ir" / f"{rail}.tcl")) for rail in RAILS}
    report.note(f"inputs {shown(folder)}: {TOP} feeds {feeds['VDD']} VDD and {feeds['VSS']} VSS boxes on M9")

    (work / "layout.txt").unlink(missing_ok=True)
    openroad("ir_spread_dump.tcl", {"IR_ODB": str(odb), "IR_DUMP": str(work / "layout.txt"),
                                       "IR_MASTERS": " ".join(PARTITIONS)}, work / "dump.log")
    layout = read_dump(work / "layout.txt")
    dbu = layout.get("dbu")
    types = layout["nets"]
    if dbu is None or any(types.get(rail) not in ("POWER", "GROUND") for rail in RAILS):
        raise InputError(f"the layout dump {shown(work / 'layout.txt')} lacks the units or the supply nets")
    found = {instance["master"] for instance in layout["instances"].values()}
    if found != set(PARTITIONS):
        raise InputError(f"{TOP} places {', '.join(sorted(found)) or 'no partition'}, not {', '.join(PARTITIONS)}")
    partition_power = {}
    for name in layout["instances"]:
        if name not in power:
            raise InputError(f"::so::watts of {TOP} has no power for {name}")
        partition_power[name] = power[name]
        if sorted(layout["supplies"].get(name, {}).values()) != sorted(RAILS):
            raise InputError(f"{name} does not connect its supplies to {' and '.join(RAILS)}")

    partition_data = {}
    for level in PARTITIONS:
        partition_data[level] = {}
        for rail in RAILS:
            pins, nodes, total = strap_currents(level, rail, folder, dbu)
            partition_data[level][rail] = (pins, nodes, total)
            report.note(f"{level} {rail}: {len(pins)} pins feed {total * 1e3:.2f} mA at {len(nodes)} nodes")
    owners = build_edits(layout, partition_data, partition_power, work)

    # SOLVES
    slots = threading.Semaphore(args.jobs)
    outcome = {}
    problems = []

    def solve(mode, rail):
        stem = work / f"{mode}_{rail}"
        environment = {"IR_SETTINGS": str(work / f"settings_{rail}.tcl"), "IR_ODB": str(work / f"{mode}.odb"),
                       "IR_EDITS": str(work / f"{mode}.edits"), "IR_STEM": str(stem),
                       "IR_PARTITIONS": " ".join(sorted(layout["instances"]))}
        for suffix in (".voltage.csv", ".current.csv"):
            Path(f"{stem}{suffix}").unlink(missing_ok=True)
        with slots:
            outcome[mode, rail] = openroad("ir_spread_solve.tcl", environment, Path(f"{stem}.log"))

    def prepare(mode):
        try:
            (work / f"{mode}.odb").unlink(missing_ok=True)
            environment = {"IR_ODB": str(odb), "IR_EDITS": str(work / f"{mode}.edits"),
                           "IR_OUT_ODB": str(work / f"{mode}.odb")}
            with slots:
                outcome[mode, "sinks"] = openroad("ir_spread_sinks.tcl", environment, work / f"{mode}.sinks.log")
            made = re.search(r"IR_SPREAD SINKS (\d+)", outcome[mode, "sinks"][0])
            expected = sum(line.startswith("sink ") for line in open(work / f"{mode}.edits"))
            if not made or int(made.group(1)) != expected:
                raise InputError(f"{mode}: OpenROAD placed {made.group(1) if made else 'no'} of {expected} sinks")
            rails = [threading.Thread(target=guarded, args=(solve, mode, rail)) for rail in RAILS]
            for thread in rails:
                thread.start()
            for thread in rails:
                thread.join()
        except Exception as error:
            problems.append(str(error))

    def guarded(function, *arguments):
        try:
            function(*arguments)
        except Exception as error:
            problems.append(str(error))

    threads = [threading.Thread(target=prepare, args=(mode,)) for mode in MODES]
    for thread in threads:
        thread.start()
    for thread in threads:
        thread.join()
    if problems:
        raise InputError("; ".join(problems))
    for (mode, step), (_, seconds) in sorted(outcome.items()):
        report.note(f"openroad {mode} {step}: {seconds:.0f} s")

    # FIGURES
    results = {}
    for mode in MODES:
        for rail in RAILS:
            log = outcome[mode, rail][0]
            if f"All shapes on net {rail} are connected" not in log:
                raise InputError(f"the {mode} {rail} solve does not report its grid connected; see "
                                 f"{shown(work / f'{mode}_{rail}.log')}")
            voltages = read_voltages(work / f"{mode}_{rail}.voltage.csv")
            if not voltages:
                raise InputError(f"{mode} {rail} lists no instance voltage")
            sinks = {sink: name for sink, name in owners[mode].items() if sink.split("_")[-2] == rail}
            missing = [sink for sink in sinks if sink not in voltages]
            if missing:
                raise InputError(f"{mode} {rail}: {len(missing)} sinks have no voltage, {missing[0]} among them")
            drops = {name: percent(voltage, rail, supply, types) for name, (voltage, _) in voltages.items()}

            # The sign-off model reads a partition at its own supply node, the
            # others at the worst of its sinks.
            pins = {}
            for name in layout["instances"]:
                group = [name] if mode == "calibrate" else [sink for sink, owner in sinks.items() if owner == name]
                if not all(member in voltages for member in group):
                    raise InputError(f"{mode} {rail} lists no voltage for {name}")
                worst = max(group, key=drops.get)
                pins[name] = figure(drops[worst], voltages[worst][1])
            cells = [name for name in voltages if name not in layout["instances"] and name not in owners[mode]]
            worst_cell = max(cells, key=drops.get)
            worst = max(drops, key=drops.get)
            results[mode, rail] = {"worst": figure(drops[worst], voltages[worst][1], worst), "pins": pins,
                                   "cells": figure(drops[worst_cell], voltages[worst_cell][1], worst_cell)}

    boxes = {name: instance["bbox"] for name, instance in layout["instances"].items()}
    flows = {(mode, rail): layer_currents(work / f"{mode}_{rail}.current.csv", boxes, dbu)
             for mode in ("midpoint", "spread") for rail in RAILS}

    # CALIBRATION
    # Sinks at the pin midpoints, with each partition's own supply node kept,
    # are the sign-off run's model, so the solve must give the tool's figure.
    for rail in RAILS:
        calibrated = results["calibrate", rail]
        value = calibrated["worst"]["pct"]
        report.item(f"calibration/{rail}", value, f"{tool[rail]:.4f}+-{CALIBRATION_TOLERANCE_PCT:g}",
                    abs(value - tool[rail]) <= CALIBRATION_TOLERANCE_PCT,
                    [f"sign-off run {tool[rail]:.4f} %, this solve {value:.4f} % at {calibrated['worst']['instance']}",
                     f"top cells {calibrated['cells']['pct']:.3f} % at {calibrated['cells']['instance']}"])

    # INJECTION
    # Each sink's current leaves its strap through the V5 vias, so the vias
    # over a partition carry at least its whole current.
    for rail in RAILS:
        details = []
        ratios = []
        for name in sorted(boxes):
            current = partition_power[name] / supply
            through = flows["spread", rail][name].get("V5", 0.0)
            ratios.append(through / current)
            details.append(f"{name} V5 {through * 1e3:.2f} mA of {current * 1e3:.2f} mA")
        report.item(f"injection/{rail}", 100.0 * min(ratios), f">={100 * INJECTED_MIN:g}%",
                    min(ratios) >= INJECTED_MIN, details)

    # BUDGET
    for rail in RAILS:
        details = []
        sums = {}
        for name in sorted(boxes):
            level = layout["instances"][name]["master"]
            at_pins = results["spread", rail]["pins"][name]
            sums[name] = at_pins["pct"] + own[level][rail]
            details.append(f"{name} top {at_pins['pct']:.3f} at ({at_pins['at'][0]:.3f}, {at_pins['at'][1]:.3f}) "
                           f"+ {level} {own[level][rail]:.3f} = {sums[name]:.3f} %")
        worst = max(sums, key=sums.get)
        report.item(f"sum/{rail}", sums[worst], f"<={args.limit:g}", sums[worst] <= args.limit, details)

        figures[rail] = {
            "limit_pct": args.limit,
            "worst_sum_pct": round(sums[worst], 4),
            "sum_pct": {name: round(value, 4) for name, value in sums.items()},
            "partition_own_pct": {level: own[level][rail] for level in PARTITIONS},
            "tool_pct": tool[rail],
            "calibrate": results["calibrate", rail],
        }
        for mode in ("midpoint", "spread"):
            figures[rail][mode] = dict(results[mode, rail], layer_current_a={
                name: {layer: float(f"{value:.4g}") for layer, value in sorted(flow.items())}
                for name, flow in flows[mode, rail].items()})

    # COMPARISON
    report.note("Models: midpoint puts each partition's current at its pin midpoints, equal per pin, and "
                "spread where its own run feeds it; both keep the straps as wires and drop the partition's "
                "own supply node.")
    for rail in RAILS:
        report.note(f"{rail} top drop (%)   midpoint  spread")
        for name in sorted(boxes):
            report.note(f"  {name:17s} {results['midpoint', rail]['pins'][name]['pct']:8.3f} "
                        f"{results['spread', rail]['pins'][name]['pct']:7.3f}")
        report.note(f"  {'top cells':17s} {results['midpoint', rail]['cells']['pct']:8.3f} "
                    f"{results['spread', rail]['cells']['pct']:7.3f}  (not judged here)")
    for rail in RAILS:
        report.note(f"{rail} current inside each partition's outline, spread (mA): sum over each via layer, "
                    f"largest segment of each wire layer (the M9 straps are the ideal feeds)")
        for name in sorted(boxes):
            flow = flows["spread", rail][name]
            order = sorted(flow, key=lambda layer: (int(layer[1:]), layer[0]))
            report.note(f"  {name:10s} " + " ".join(f"{layer} {flow[layer] * 1e3:.2f}" for layer in order))


def figure(pct, at, instance=None):
    entry = {"pct": round(pct, 4), "at": [round(at[0], 4), round(at[1], 4)]}
    if instance is not None:
        entry["instance"] = instance
    return entry


def main():
    parser = argparse.ArgumentParser(prog="scripts/ir_spread.py")
    parser.add_argument("--signoff", type=Path, default=ROOT / "build/signoff", help="folder of the levels' sign-off runs")
    parser.add_argument("--out", type=Path, default=ROOT / "build/ir_spread")
    parser.add_argument("--jobs", type=int, default=4, help="OpenROAD runs at once, one thread each (default 4)")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="limit on the top's plus a partition's drop (%%)")
    args = parser.parse_args()
    if args.jobs < 1:
        parser.error("--jobs must be at least 1")

    start = time.monotonic()
    args.out.mkdir(parents=True, exist_ok=True)
    report = Report()
    figures = {}
    try:
        run(args, report, figures)
    except InputError as error:
        report.item("inputs", "-", "-", False, [str(error)])
    except Exception as error:
        traceback.print_exc()
        report.item("run", "-", "-", False, [f"{type(error).__name__}: {error}"])
    elapsed = time.monotonic() - start
    failed = report.failed or not report.items
    footer = [f"elapsed {elapsed:.0f} s", f"{report.items - report.failed} passed, {report.failed} failed",
              "IR_SPREAD FAIL" if failed else "IR_SPREAD PASS"]
    print("\n".join(footer))
    (args.out / "report.txt").write_text("\n".join(report.lines + footer) + "\n")
    (args.out / "figures.json").write_text(json.dumps(
        {"signoff": shown(args.signoff), "elapsed_s": round(elapsed, 1), "passed": not failed, "rails": figures},
        indent=1) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
