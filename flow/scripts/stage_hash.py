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
    "SCAN_CHAINS": "floorplan",
    "SCAN_CHAIN_LIMIT": "floorplan",
    "PIN_PLAN": "place",
    "PARTITION_PLAN": "floorplan",
    "TOP_MARGIN": "floorplan",
    "TOP_CHANNEL": "floorplan",
    "TOP_HALO": "floorplan",
    "TOP_MEMORY_GAP": "floorplan",
    "TOP_MEMORY_LIFT": "floorplan",
    "TOP_FENCE_DENSITY": "place",
    "TOP_FENCE_MINIMUM": "place",
    "TOP_AHB_BAND": "place",
    "PROJECT_SDC": "cts",
    "GDS_ALLOW_EMPTY": "final",
    "PARTITIONS": None,
    "ABSTRACT_DIR": None,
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


def file_digest(path, seen):
    path = path.resolve()
    if path in seen:
        return b""
    seen.add(path)
    data = path.read_bytes()
    digest = hashlib.sha256(data).digest()
    if path.suffix == ".tcl":
        for word in sorted(set(re.findall(rb"[\w.-]+\.(?:tcl|py)\b", data))):
            helper = path.parent / word.decode()
            if helper.is_file():
                digest += file_digest(helper, seen)
    return digest


def tool_versions():
    lines = []
    for command in (["openroad", "-version"], ["yosys", "-V"]):
        try:
            lines.append(subprocess.run(command, capture_output=True, text=True, timeout=60).stdout.strip())
        except OSError as error:
            sys.exit(f"stage_hash: {command[0]}: {error}")
    return "\n".join(lines).encode()


# Reads make's print-VAR lines and prints one hash for each stage, chained to
# the stage before. A variable counts toward the first stage that reads it, a
# value that names a file adds the file's content, and a Tcl hook adds the
# helpers that it sources.
def main():
    flow_home = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    table = yaml.safe_load((flow_home / "scripts" / "variables.yaml").read_text())

    values = {stage: [] for stage in STAGES}
    for line in sys.stdin:
        name, _, value = line.rstrip("\n").partition(": ")
        stage = stage_of(name, table)
        if stage is not None:
            values[stage].append((name, value.strip()))

    previous = hashlib.sha256(tool_versions()).hexdigest()
    for stage in STAGES:
        digest = hashlib.sha256(previous.encode())
        seen = set()
        for name, value in sorted(values[stage]):
            digest.update(f"{name}={value}\n".encode())
            for word in value.split():
                if word.startswith("/") and Path(word).is_file():
                    digest.update(file_digest(Path(word), seen))
        previous = digest.hexdigest()
        print(stage, previous)


if __name__ == "__main__":
    main()
