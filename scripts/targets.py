#!/usr/bin/env python3
import argparse
import hashlib
import json
import math
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LEVELS = ["ire_slice", "ire_project", "ire_top"]
PARTITIONS = ["ire_slice", "ire_project"]
COPIES = {"ire_slice": 4, "ire_project": 1, "ire_top": 1}
DATABASES = {"place": "3_place.odb", "final": "6_final.odb"}
SPARE = re.compile(r"spare_([A-Za-z0-9]+)_\S+")
ITEMS = {
    "ire_slice": ["utilization_pct", "slvt_pct", "spare_area_pct", "spare_distance_um"],
    "ire_project": ["utilization_pct", "slvt_pct", "spare_area_pct", "spare_distance_um"],
    "ire_top": ["channel_um", "aspect_ratio", "pin_sides", "clock_entry_um", "slvt_pct", "spare_area_pct",
                "spare_distance_um"],
}

# LIMITS
# The aspect ratio may lie within aspect_tolerance_pct of 3:2, and clk within
# clock_offset_pct of the die width from the middle of the south edge.
LIMITS = {
    "channel_um": 12.0,
    "aspect_ratio": 1.5,
    "aspect_tolerance_pct": 10.0,
    "clock_offset_pct": 2.0,
    "slvt_pct": 25.0,
    "spare_min_pct": 2.0,
    "spare_max_pct": 3.0,
    "spare_reach_um": 25.0,
    "ir_drop_pct": 3.0,
}

PIN_SIDES = [
    ("south", re.compile(r"(in|out)_.*")),
    ("west", re.compile(r"h.*|irq")),
]


class Results:
    def __init__(self):
        self.lines = []
        self.failed = 0

    def item(self, level, name, value, limit, passed, details=()):
        self.failed += not passed
        figure = value if isinstance(value, str) else f"{value:.4g}"
        self.lines.append(f"TARGET targets/{level}/{name} {figure} limit {limit} {'PASS' if passed else 'FAIL'}")
        self.lines += [f"  {detail}" for detail in details]
        print("\n".join(self.lines[-1 - len(details):]), flush=True)

    def note(self, text):
        self.lines.append(text)
        print(text, flush=True)


# DATABASES
def shown(path):
    path = Path(os.path.abspath(path))
    return str(path.relative_to(ROOT)) if path.is_relative_to(ROOT) else str(path)


def database(level, stage):
    return ROOT / "build/flow" / level / "results/asap7" / level / "base" / DATABASES[stage]


def dump(level, stage, out):
    odb = database(level, stage)
    if not odb.is_file():
        return None, f"no database {shown(odb)}"
    # The flow marks a finished stage by a hash beside its last result, which
    # for the final stage is the GDS.
    marker = odb.with_name("6_final.gds.hash") if stage == "final" else Path(f"{odb}.hash")
    if not marker.is_file():
        return None, f"{shown(marker)} is missing, so the stage of {odb.name} did not complete"
    target = out / "dumps" / f"{level}.{stage}.json"
    target.unlink(missing_ok=True)
    log = out / "dumps" / f"{level}.{stage}.log"
    environment = dict(os.environ, TARGETS_ODB=str(odb), TARGETS_JSON=str(target))
    command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1",
               str(ROOT / "flow/scripts/targets_dump.tcl")]
    try:
        with open(log, "w") as stream:
            run = subprocess.run(command, env=environment, stdout=stream, stderr=subprocess.STDOUT, timeout=1800)
    except FileNotFoundError:
        return None, "openroad is not installed"
    except subprocess.TimeoutExpired:
        return None, f"OpenROAD timed out on {odb.name}; see {shown(log)}"
    if run.returncode != 0 or not target.is_file():
        return None, f"OpenROAD failed on {odb.name} (exit {run.returncode}); see {shown(log)}"
    return read_dump(target)


def read_dump(path):
    try:
        return json.loads(Path(path).read_text()), None
    except (OSError, ValueError) as error:
        return None, f"unreadable dump {path}: {error}"


def settings(level, out):
    names = ["UTILIZATION_ROUTED", "UTILIZATION_GROWTH", "UTILIZATION_WINDOW"]
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    command = ["make", "-C", flow_home, "--no-print-directory", f"DESIGN_CONFIG={ROOT / 'flow' / level / 'config.mk'}",
               f"WORK_HOME={out / 'make'}"] + [f"print-{name}" for name in names]
    run = subprocess.run(command, capture_output=True, text=True, env=dict(os.environ, FLOW_HOME=flow_home))
    values = dict(re.findall(r"^(\w+): *(\S+)\s*$", run.stdout, re.M))
    missing = [name for name in names if name not in values]
    if run.returncode != 0 or missing:
        return None, f"settings {', '.join(missing) or names} not read from flow/{level}/config.mk"
    return {name: float(values[name]) for name in names}, None


# CELLS
def classify(data):
    groups = {"cells": [], "taps": [], "fill": [], "macros": []}
    for name, master, box, status in data["instances"]:
        kind = data["masters"][master]["type"]
        area = (box[2] - box[0]) * (box[3] - box[1])
        entry = (name, master, box, area)
        if kind == "BLOCK":
            groups["macros"].append(entry)
        elif kind == "CORE_WELLTAP":
            groups["taps"].append(entry)
        elif kind == "CORE_SPACER":
            groups["fill"].append(entry)
        else:
            groups["cells"].append(entry)
    return groups


def slvt_count(groups):
    cells = groups["cells"]
    return sum(master.endswith("_ASAP7_75t_SL") for _, master, _, _ in cells), len(cells)


def centre(box):
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


def check_utilization(results, level, data, groups, limits, stage):
    core = data["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = sum(entry[3] for group in ("cells", "taps", "macros") for entry in groups[group])
    target = limits["UTILIZATION_ROUTED"] - (limits["UTILIZATION_GROWTH"] if stage == "place" else 0)
    window = limits["UTILIZATION_WINDOW"]
    if core_area <= 0:
        results.item(level, "utilization_pct", "-", f"{target:g}+/-{window:g}", False, ["the core area is zero"])
        return
    value = 100 * used / core_area
    results.item(level, "utilization_pct", value, f"{target:g}+/-{window:g}", abs(value - target) <= window, [
        f"{used:.0f} um2 of cells, taps and macros (no fill or decap) over {core_area:.0f} um2 of core"])


def check_slvt(results, level, groups, limit):
    slvt, cells = slvt_count(groups)
    if cells == 0:
        results.item(level, "slvt_pct", "-", f"<={limit:g}", False, ["no standard cells"])
        return
    value = 100 * slvt / cells
    results.item(level, "slvt_pct", value, f"<={limit:g}", value <= limit,
                 [f"{slvt} SLVT of {cells} standard cells (no fill, decap or tap)"])


def check_spares(results, level, groups, limits):
    cells = groups["cells"]
    cell_area = sum(entry[3] for entry in cells)
    members = {}
    for name, _, box, area in cells:
        match = SPARE.fullmatch(name)
        if match:
            members.setdefault(match.group(1), []).append((centre(box), area))
    spare_area = sum(area for group in members.values() for _, area in group)

    # Share of the cell area
    bounds = f"{limits['spare_min_pct']:g}..{limits['spare_max_pct']:g}"
    share = 100 * spare_area / cell_area if cell_area else 0.0
    details = [f"{spare_area:.1f} um2 in {len(members)} spare groups of {cell_area:.0f} um2 of standard cells"]
    if not members:
        details.append("no instance is named spare_GROUP_CELL")
    results.item(level, "spare_area_pct", share, bounds,
                 bool(members) and limits["spare_min_pct"] <= share <= limits["spare_max_pct"], details)

    reach = limits["spare_reach_um"]
    if not members:
        results.item(level, "spare_distance_um", "-", f"<={reach:g}", False, ["no spare groups"])
        return
    # Distance to the nearest centroid
    centroids = []
    for group, entries in sorted(members.items()):
        x = sum(point[0] for point, _ in entries) / len(entries)
        y = sum(point[1] for point, _ in entries) / len(entries)
        centroids.append((group, x, y))
    worst = (0.0, None, None)
    beyond = 0
    for name, _, box, _ in cells:
        x, y = centre(box)
        nearest = min(math.hypot(x - cx, y - cy) for _, cx, cy in centroids)
        beyond += nearest > reach
        if nearest > worst[0]:
            worst = (nearest, name, (x, y))
    details = [f"{len(cells)} standard cells, {beyond} farther than {reach:g} um from a group centroid"]
    if worst[1] is not None:
        details.append(f"farthest {worst[1]} at ({worst[2][0]:.1f}, {worst[2][1]:.1f})")
    results.item(level, "spare_distance_um", worst[0], f"<={reach:g}", beyond == 0, details)


# TOP FLOORPLAN
def check_channels(results, data, groups, limit):
    partitions = [(name, master, box) for name, master, box, _ in groups["macros"] if master in PARTITIONS]
    counts = {master: sum(entry[1] == master for entry in partitions) for master in PARTITIONS}
    expected = {master: COPIES[master] for master in PARTITIONS}
    if counts != expected:
        results.item("ire_top", "channel_um", "-", f"<={limit:g}", False,
                     [f"partition instances {counts}, expected {expected}"])
        return

    # Each partition's nearest neighbour on each side, among those that face it
    # over part of its edge, makes one channel.
    channels = {}
    overlaps = []
    for name, _, box in partitions:
        for other, _, facing in partitions:
            if other == name:
                continue
            beside = min(box[3], facing[3]) - max(box[1], facing[1]) > 0
            above = min(box[2], facing[2]) - max(box[0], facing[0]) > 0
            if beside and above and name < other:
                overlaps.append(f"{name} overlaps {other}")
            for side, gap, faces in (("east", facing[0] - box[2], beside), ("west", box[0] - facing[2], beside),
                                     ("north", facing[1] - box[3], above), ("south", box[1] - facing[3], above)):
                gap = round(gap, 4)
                if faces and gap >= 0 and ((name, side) not in channels or gap < channels[(name, side)][1]):
                    channels[(name, side)] = (other, gap)
    pairs = {}
    for (name, side), (other, gap) in channels.items():
        if side in ("west", "south"):
            name, other, side = other, name, {"west": "east", "south": "north"}[side]
        pairs[(name, other)] = (side, gap)
    if not pairs:
        results.item("ire_top", "channel_um", "-", f"<={limit:g}", False, ["no two partitions face each other"] + overlaps)
        return
    widest = max(gap for _, gap in pairs.values())
    details = [f"{name} to {other} ({side}) {gap:.3f} um" for (name, other), (side, gap) in sorted(pairs.items())]
    results.item("ire_top", "channel_um", widest, f"<={limit:g}", widest <= limit and not overlaps, details + overlaps)


def check_outline(results, data, limits):
    die = data["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    target, tolerance = limits["aspect_ratio"], limits["aspect_tolerance_pct"]
    low, high = target * (1 - tolerance / 100), target * (1 + tolerance / 100)
    if height <= 0:
        results.item("ire_top", "aspect_ratio", "-", f"{low:.3g}..{high:.3g}", False, ["the die has no height"])
        return
    ratio = width / height
    rectangle = bool(data["die_rectangle"])
    details = [f"die {width:.2f} x {height:.2f} um, {target:g} within {tolerance:g}%"]
    if not rectangle:
        details.append("the die is not a rectangle")
    results.item("ire_top", "aspect_ratio", ratio, f"{low:.3g}..{high:.3g}", rectangle and low <= ratio <= high, details)


def side_of(box, die):
    if box is None:
        return "unplaced"
    for side, edge, index in (("west", die[0], 0), ("east", die[2], 2), ("south", die[1], 1), ("north", die[3], 3)):
        if abs(box[index] - edge) < 1e-3:
            return side
    return "inside"


def check_pins(results, data, limits):
    die = data["die"]
    wrong = []
    counted = {side: 0 for side, _ in PIN_SIDES}
    for name, kind, box in data["pins"]:
        if kind in ("POWER", "GROUND"):
            continue
        for side, pattern in PIN_SIDES:
            if pattern.fullmatch(name):
                counted[side] += 1
                found = side_of(box, die)
                if found != side:
                    wrong.append(f"{name} is {found}, planned {side}")
                break
    details = [f"{count} stream pins on the south edge" if side == "south" else f"{count} AHB-Lite and irq pins on the west edge"
               for side, count in counted.items()]
    details += [f"no pin matches the {side} group" for side, count in counted.items() if count == 0]
    results.item("ire_top", "pin_sides", len(wrong), "0", not wrong and all(counted.values()), details + wrong[:20])

    width = die[2] - die[0]
    allowed = width * limits["clock_offset_pct"] / 100
    clocks = [box for name, _, box in data["pins"] if name == "clk"]
    if len(clocks) != 1 or side_of(clocks[0], die) != "south":
        where = side_of(clocks[0], die) if clocks else "missing"
        results.item("ire_top", "clock_entry_um", "-", f"<={allowed:.3g}", False, [f"clk is {where}, planned south"])
        return
    offset = abs(centre(clocks[0])[0] - (die[0] + die[2]) / 2)
    results.item("ire_top", "clock_entry_um", offset, f"<={allowed:.3g}", offset <= allowed,
                 [f"clk at x {centre(clocks[0])[0]:.2f} on the south edge, die centre {(die[0] + die[2]) / 2:.2f}"])


# WHOLE ENGINE
def check_engine_slvt(results, classified, limit):
    missing = [level for level in LEVELS if level not in classified]
    if missing:
        results.item("ire_top", "slvt_all_pct", "-", f"<={limit:g}", False, [f"no database for {', '.join(missing)}"])
        return
    slvt = cells = 0
    details = []
    for level in LEVELS:
        count, total = slvt_count(classified[level])
        slvt += COPIES[level] * count
        cells += COPIES[level] * total
        details.append(f"{level} x {COPIES[level]}: {count} SLVT of {total} cells")
    value = 100 * slvt / cells if cells else 0.0
    results.item("ire_top", "slvt_all_pct", value, f"<={limit:g}", cells > 0 and value <= limit, details)


def worst_drops(level, folder):
    path = folder / level / "report.json"
    if not path.is_file():
        return None, f"no sign-off report {shown(path)}"
    try:
        report = json.loads(path.read_text())
    except ValueError as error:
        return None, f"unreadable {shown(path)}: {error}"
    check = report.get("checks", {}).get("ir")
    if check is None:
        return None, f"{shown(path)} has no ir check (run without --only)"
    drops = {}
    for item in check.get("items", []):
        if not item["name"].startswith("drop/"):
            continue
        rail = item["name"].removeprefix("drop/")
        match = re.match(r"\s*([-+0-9.eE]+) %", item.get("text", ""))
        if item["status"] == "error" or not match:
            return None, f"{level} ir item {item['name']} has no figure: {item.get('text', '')}"
        drops[rail] = float(match.group(1))
    if not drops:
        return None, f"{shown(path)} lists no drop per rail"

    # A report of another database is stale. The run lists the database's
    # hash only when it sees it inside the project, so the file times decide
    # otherwise.
    final = database(level, "final")
    if not final.is_file():
        return None, f"no database {shown(final)} for the report {shown(path)}"
    if shown(final) in report.get("inputs", {}):
        stale = hashlib.sha256(final.read_bytes()).hexdigest() != report["inputs"][shown(final)]
    else:
        stale = final.stat().st_mtime > path.stat().st_mtime
    if stale:
        return None, f"{shown(path)} was made on an older {final.name}"
    return drops, None


def check_ir(results, folder, limit):
    drops = {}
    problems = []
    for level in LEVELS:
        drops[level], problem = worst_drops(level, folder)
        if problem:
            problems.append(problem)
    if problems:
        results.item("ire_top", "ir_drop_pct", "-", f"<={limit:g}", False, problems)
        return
    for rail, top in sorted(drops["ire_top"].items()):
        sums = []
        details = []
        for level in PARTITIONS:
            if rail not in drops[level]:
                details.append(f"{level} has no drop on {rail}")
                sums.append(math.inf)
                continue
            sums.append(top + drops[level][rail])
            details.append(f"ire_top {top:.3f} + {level} {drops[level][rail]:.3f} = {sums[-1]:.3f} %")
        worst = max(sums)
        figure = "-" if math.isinf(worst) else worst
        results.item("ire_top", f"ir_drop_pct/{rail}", figure, f"<={limit:g}", worst <= limit, details)


# MAIN
def main():
    parser = argparse.ArgumentParser(prog="scripts/targets.py")
    parser.add_argument("--level", action="extend", nargs="+", choices=LEVELS, help="levels to judge; all three by default")
    parser.add_argument("--stage", choices=sorted(DATABASES), default="final", help="database to read (default final)")
    parser.add_argument("--limit", action="append", default=[], metavar="NAME=VALUE", help="override a limit")
    parser.add_argument("--dumps", type=Path, help="read LEVEL.STAGE.json dumps from here instead of the databases")
    parser.add_argument("--signoff", type=Path, default=ROOT / "build/signoff", help="folder of the levels' sign-off runs")
    parser.add_argument("--out", type=Path, default=ROOT / "build/targets")
    args = parser.parse_args()
    levels = [level for level in LEVELS if level in (args.level or LEVELS)]
    limits = dict(LIMITS)
    for entry in args.limit:
        name, _, value = entry.partition("=")
        if name not in LIMITS:
            parser.error(f"unknown limit {name}; known: {', '.join(LIMITS)}")
        limits[name] = float(value)

    start = time.monotonic()
    (args.out / "dumps").mkdir(parents=True, exist_ok=True)
    results = Results()
    results.note(f"stage {args.stage}, levels {' '.join(levels)}")
    for name in sorted(set(entry.partition("=")[0] for entry in args.limit)):
        results.note(f"limit {name} overridden to {limits[name]:g}")

    # The engine's SLVT share needs every level, so the top brings in both partitions.
    needed = LEVELS if "ire_top" in levels else levels
    if args.dumps:
        loaded = {level: read_dump(args.dumps / f"{level}.{args.stage}.json") for level in needed}
    else:
        with ThreadPoolExecutor(max_workers=2) as pool:
            futures = {level: pool.submit(dump, level, args.stage, args.out) for level in needed}
            loaded = {level: future.result() for level, future in futures.items()}
    for level, (data, _) in loaded.items():
        unplaced = [entry[0] for entry in data["instances"] if entry[3] in ("NONE", "UNPLACED")] if data else []
        if unplaced:
            loaded[level] = None, f"{len(unplaced)} instances are not placed, {unplaced[0]} among them"
    classified = {level: classify(data) for level, (data, _) in loaded.items() if data is not None}

    for level in levels:
        data, problem = loaded[level]
        if data is None:
            for name in ITEMS[level]:
                results.item(level, name, "-", "-", False, [problem])
            continue
        results.note(f"{level}: {shown(data['database'])}")
        groups = classified[level]
        if level in PARTITIONS:
            values, problem = settings(level, args.out)
            if values is None:
                results.item(level, "utilization_pct", "-", "-", False, [problem])
            else:
                check_utilization(results, level, data, groups, values, args.stage)
        else:
            check_channels(results, data, groups, limits["channel_um"])
            check_outline(results, data, limits)
            check_pins(results, data, limits)
        check_slvt(results, level, groups, limits["slvt_pct"])
        check_spares(results, level, groups, limits)

    if "ire_top" in levels:
        check_engine_slvt(results, classified, limits["slvt_pct"])
        check_ir(results, args.signoff, limits["ir_drop_pct"])

    items = sum(line.startswith("TARGET ") for line in results.lines)
    failed = results.failed or not items
    footer = [f"elapsed {time.monotonic() - start:.0f} s", f"{items - results.failed} passed, {results.failed} failed",
              "TARGETS FAIL" if failed else "TARGETS PASS"]
    print("\n".join(footer))
    (args.out / "report.txt").write_text("\n".join(results.lines + footer) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
