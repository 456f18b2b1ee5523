#!/usr/bin/env python3
"""Print the top's RTL files, with a port-only copy of each partition in place of its RTL.

Synthesis keeps the partitions as black boxes (SYNTH_BLACKBOXES). The slang
frontend elaborates a black box's body all the same, so the body is left out:
the copy holds the module header alone, and the memories and cells below a
partition need no definition here. A module that the top also uses stays.
"""
import re
import sys
from pathlib import Path


def port_stub(source, stub_folder):
    text = source.read_text()
    header = re.search(r"^module\b.*?^\);", text, flags=re.S | re.M)
    if not header:
        sys.exit(f"top_rtl_files: no ANSI module header in {source}")
    # Without its parameter list, so that the black box carries none into the
    # netlist. The top keeps every partition parameter at its default.
    header_text = re.sub(r"^(module\s+\w+)\s*#\s*\(.*?\)\s*\(", r"\1 (", header.group(0), flags=re.S)
    stub_folder.mkdir(parents=True, exist_ok=True)
    stub = stub_folder / source.name
    content = f"// Port-only copy of {source.name}, written by flow/ire_top/top_rtl_files.py.\n{header_text}\nendmodule\n"
    if not stub.exists() or stub.read_text() != content:
        stub.write_text(content)
    return stub.resolve()


def main():
    top, partitions, stub_folder = sys.argv[1], set(sys.argv[2].split()), Path(sys.argv[3])
    folders = [Path(f) for f in sys.argv[4:]]
    modules = {}
    for folder in reversed(folders):
        for path in sorted(folder.glob("*.sv")):
            modules[path.stem] = path.resolve()

    if top not in modules:
        sys.exit(f"top_rtl_files: no {top}.sv in {' '.join(map(str, folders))}")
    missing = partitions - modules.keys()
    if missing:
        sys.exit(f"top_rtl_files: no RTL for {' '.join(sorted(missing))}")

    order = []
    pending = [top]
    while pending:
        name = pending.pop(0)
        if name in order:
            continue
        order.append(name)
        text = re.sub(r"/\*.*?\*/", "", modules[name].read_text(), flags=re.S)
        text = re.sub(r"//.*", "", text)
        for word in sorted(set(re.findall(r"\b[A-Za-z_]\w*\b", text))):
            if word in modules and word not in order and word not in partitions:
                pending.append(word)

    files = [str(modules[name]) for name in reversed(order)]
    files += [str(port_stub(modules[name], stub_folder)) for name in sorted(partitions)]
    print(" ".join(files))


if __name__ == "__main__":
    main()
