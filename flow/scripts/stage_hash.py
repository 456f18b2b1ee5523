#!/usr/bin/env python3
import hashlib
import os
import re
import subprocess
import sys
from pathlib import Path

import yaml

STAGES = ["synth", "floorplan", "place", "cts", "route", "final"]

# Flow stages of the variable table that fold into one of ours.
FOLDED = {"grt": "route", "generate_abstract": "final", "test": "final"}

# Project variables, by the stage that reads them. None: read by no stage.
PROJECT = {
    "MACROS": "synth",
    "RTL_SEARCH": "synth",
    "CORNERS": "synth",
    "SLOW_LIB_FILES": "synth",
    "FAST_LIB_FILES": "synth",
    "TYPICAL_LIB_FILES": None,
    "MACRO_PLAN": "floorplan",
    "PDN_STRAP_PITCH": "floorplan",
    "SCAN_PLAN": "place",
    "SCAN_CHAIN_LIMIT": "place",
    "SCAN_PORT_BUFFER": "place",
    "SCAN_BANDS": "place",
    "SPARE_PITCH": "place",
    "SPARE_SHARE": "place",
    "SPARE_TIE_CELL": "place",
    "SPARE_REACH": "place",
    "KEPT_NETS": "synth",
    "PIN_PLAN": "place",
    "PARTITION_PLAN": "floorplan",
    "TOP_MARGIN": "floorplan",
    "TOP_CHANNEL": "floorplan",
    "TOP_HALO": "floorplan",
    "TOP_MEMORY_GAP": "floorplan",
    "TOP_MEMORY_LIFT": "floorplan",
    "TOP_MEMORY_HEADROOM": "floorplan",
    "TOP_FENCE_DENSITY": "place",
    "TOP_FENCE_MINIMUM": "place",
    "TOP_AHB_BAND": "place",
    "TOP_FENCE_EXTRA": "place",
    "PROJECT_SDC": "cts",
    "CTS_MEMORY_BUFFER": "cts",
    "CTS_MEMORY_OFFSET": "cts",
    "CTS_LEAF_SPAN": "cts",
    "CTS_SPARE_REACH": "cts",
    "CTS_DELAY_TRIM": "cts",
    "CTS_STRAY_REACH": "cts",
    "CTS_GATE_LEAF": "cts",
    "CTS_GATE_SPAN": "cts",
    "CTS_GATE_CELL": "cts",
    "CTS_GATE_PROXY": "cts",
    "GRT_LAYER_ADJUSTMENTS": "route",
    "ENABLE_RESISTANCE_AWARE": "route",
    "CTS_PARTITION_BUFFER": "cts",
    "CTS_ROOT_BUFFER": "cts",
    "CTS_DELAY_CELL": "cts",
    "CTS_DELAY_ESTIMATE": "cts",
    "CTS_BRANCH_STEP": "cts",
    "CTS_BALANCE_CLOCKS": "cts",
    "REPAIR_SETUP_MARGIN": "cts",
    "REPAIR_SLEW_MARGIN": "route",
    "REPAIR_MAX_WIRE": "route",
    "REPAIR_MAX_FANOUT": "route",
    "GATED_TREE_NDR": "route",
    "GDS_ALLOW_EMPTY": "final",
    "FINAL_ECO_MARGIN": "final",
    "FINAL_ECO_HOLD": "final",
    "PARTITIONS": None,
    "ABSTRACT_DIR": None,
    "STUB_DIR": None,
    "FLOW_DIR": None,
    "PROJECT_ROOT": None,
    "NUM_CORES": None,
    "MACRO_PIN_CHANNEL": None,
    "UTILIZATION_ROUTED": None,
    "UTILIZATION_GROWTH": None,
    "UTILIZATION_WINDOW": None,
}


def stage_of(name, table):
    if name in PROJECT:
        return PROJECT[name]
    stages = [FOLDED.get(stage, stage) for stage in table.get(name, {}).get("stages", [])]
    known = [stage for stage in STAGES if stage in stages]
    return known[0] if known else "synth"


# Helpers that a hook sources only when a variable is set, by the variable:
# cts_post.tcl sources cts_balance.tcl only under CTS_BALANCE_CLOCKS, which
# only the top sets, so the partitions' clock tree does not rest on it.
GUARDED_HELPERS = {"cts_balance.tcl": "CTS_BALANCE_CLOCKS"}


def file_digest(path, seen, settings):
    path = path.resolve()
    if path in seen:
        return b""
    seen.add(path)
    data = path.read_bytes()
    digest = hashlib.sha256(data).digest()
    if path.suffix == ".tcl":
        for word in sorted(set(re.findall(rb"[\w.-]+\.(?:tcl|py)\b", data))):
            name = word.decode()
            guard = GUARDED_HELPERS.get(name)
            if guard is not None and not settings.get(guard):
                continue
            helper = path.parent / name
            if helper.is_file():
                digest += file_digest(helper, seen, settings)
    return digest


def tool_versions():
    lines = []
    for command in (["openroad", "-version"], ["yosys", "-V"]):
        try:
            lines.append(subprocess.run(command, capture_output=True, text=True, timeout=60).stdout.strip())
        except OSError as error:
            sys.exit(f"stage_hash: {command[0]}: {error}")
    return "\n".join(lines).encode()


# Reads make's print-VAR lines and prints two hashes for each stage, each
# chained to the stage before. A variable counts toward the first stage that
# reads it, a value that names a file adds the file's content, and a Tcl hook
# adds the helpers that it sources. The first hash of the later stages rests
# on the netlist that synthesis wrote (its digest in SYNTH_OUTPUT) in place of
# the RTL, so that an RTL change that leaves the netlist as it was, such as an
# assertion, keeps the layout stages valid. The second rests on the RTL.
RTL_VARIABLES = {"VERILOG_FILES", "RTL_SEARCH"}


# Paths inside the checkout count relative to it, so that a clone at another
# path keeps its results valid. build/ is usually a link, and the top's
# partition stubs are named by their resolved path, so the link's target
# counts as build/ too.
ROOT = os.environ.get("PROJECT_ROOT") or str(Path(__file__).resolve().parents[2])
BUILD = os.path.realpath(os.path.join(ROOT, "build"))


def relative(value):
    value = re.sub(rf"{re.escape(BUILD)}(?=/|$)", "<root>/build", value)
    return re.sub(rf"{re.escape(ROOT)}(?=/|$)", "<root>", value)


def stage_digest(previous, values, settings):
    digest = hashlib.sha256(previous.encode())
    seen = set()
    for name, value in sorted(values):
        digest.update(f"{name}={relative(value)}\n".encode())
        for word in value.split():
            if word.startswith("/") and Path(word).is_file():
                digest.update(file_digest(Path(word), seen, settings))
    return digest.hexdigest()


def main():
    flow_home = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    table = yaml.safe_load((flow_home / "scripts" / "variables.yaml").read_text())

    values = {stage: [] for stage in STAGES}
    settings = {}
    for line in sys.stdin:
        name, _, value = line.rstrip("\n").partition(": ")
        settings[name] = value.strip()
        stage = stage_of(name, table)
        if stage is not None:
            values[stage].append((name, value.strip()))

    tools = hashlib.sha256(tool_versions()).hexdigest()
    by_rtl = stage_digest(tools, values["synth"], settings)
    netlist = os.environ.get("SYNTH_OUTPUT", "")
    if netlist:
        rest = [item for item in values["synth"] if item[0] not in RTL_VARIABLES]
        by_netlist = stage_digest(tools, rest + [("SYNTH_OUTPUT", netlist)], settings)
    else:
        by_netlist = by_rtl
    print("synth", by_rtl, by_rtl)
    for stage in STAGES[1:]:
        by_netlist = stage_digest(by_netlist, values[stage], settings)
        by_rtl = stage_digest(by_rtl, values[stage], settings)
        print(stage, by_netlist, by_rtl)


if __name__ == "__main__":
    main()
