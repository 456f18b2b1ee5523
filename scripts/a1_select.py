#!/usr/bin/env python3
"""Finds the nets of a gate netlist that compute a given function of a few
input nets, with the cells' Liberty functions.

Each net whose whole support lies in the given inputs is evaluated in every
case of them. A net prints as 'TRUE name' when it equals the wanted function
and as 'COMPLEMENT name' when it equals its complement. The wanted function
is given by the cases in which it is 1, each case a number whose bit i is
the value of the i-th input.

The A1 spare map of the top (flow/scripts/a1_map.tcl) uses it to find the
ID register's select, index 0 of haddr[5:2], in A0's netlist. It exits 1
when no net matches, and 2 when the netlist or a cell cannot be read.
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import a1_recipe  # noqa: E402  (Liberty reader and function evaluator)

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC|TIE|DECAP|FILL|TAP)")


def instances(path):
    """(master, name, {pin: net}) of every standard cell of the netlist."""
    with open(path) as handle:
        text = handle.read()
    found = []
    for match in re.finditer(r"^\s*(\w+_ASAP7_75t_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.M | re.S):
        master, name, body = match.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body):
            net = net.strip()
            if net.startswith("\\"):
                net = net[1:]
            if net:
                pins[pin] = net
        found.append((master, name.lstrip("\\"), pins))
    if not found:
        raise a1_recipe.CheckError(f"no ASAP7 cell instance in {path}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--inputs", required=True, help="input nets, bit 0 first, separated by spaces")
    parser.add_argument("--ones", required=True, help="cases in which the function is 1, separated by spaces")
    parser.add_argument("--liberty", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms/asap7/lib/NLDM"))
    args = parser.parse_args()

    inputs = args.inputs.split()
    cases = 1 << len(inputs)
    ones = {int(word) for word in args.ones.split()}
    wanted = [1 if case in ones else 0 for case in range(cases)]
    try:
        cells = instances(args.netlist)
        known = {net: [(case >> i) & 1 for case in range(cases)] for i, net in enumerate(inputs)}
        seen = {net for _, _, pins in cells for net in pins.values()}
        absent = [net for net in inputs if net not in seen]
        if absent:
            raise a1_recipe.CheckError(f"inputs not in the netlist: {' '.join(absent)}")
        files = a1_recipe.liberty_files(args.liberty)
        library = {}
        changed = True
        while changed:
            changed = False
            for master, _, pins in cells:
                kind = re.sub(r"_ASAP7_75t_\w+$", "", master)
                if SEQUENTIAL.match(kind) or not any(net in known for net in pins.values()):
                    continue
                if master not in library:
                    # Liberty files are per flavour: read the RVT cell for
                    # its function, which the flavours share.
                    rvt = re.sub(r"_ASAP7_75t_\w+$", "_ASAP7_75t_R", master)
                    library[master] = a1_recipe.liberty_cells(files, [rvt])[rvt]
                cell = library[master]
                ins = [pin for pin, data in cell["pins"].items() if data["direction"] == "input"]
                if not all(pins.get(pin) in known for pin in ins):
                    continue
                for pin, data in cell["pins"].items():
                    net = pins.get(pin)
                    if data["direction"] != "output" or net is None or net in known:
                        continue
                    if data["function"] is None:
                        raise a1_recipe.CheckError(f"{master} pin {pin} has no Liberty function")
                    known[net] = [a1_recipe.evaluate(data["function"], {p: known[pins[p]][case] for p in ins})
                                  for case in range(cases)]
                    changed = True
    except (a1_recipe.CheckError, OSError) as error:
        print(f"FAIL {error}")
        return 2

    complement = [1 - value for value in wanted]
    matches = 0
    for net in sorted(known):
        if net in inputs:
            continue
        if known[net] == wanted:
            print(f"TRUE {net}")
            matches += 1
        elif known[net] == complement:
            print(f"COMPLEMENT {net}")
            matches += 1
    print(f"# {len(known) - len(inputs)} nets with their support in {' '.join(inputs)}, {matches} match")
    return 0 if matches else 1


if __name__ == "__main__":
    sys.exit(main())
