#!/usr/bin/env python3
"""Print the top's RTL files, leaving out the partitions and everything below them.

Synthesis takes each partition from its Liberty view as a black box, so its RTL
must not be read: a parameter of its own would then reach the black box, which
has none. A module that the top also uses stays in the list.
"""
import re
import sys
from pathlib import Path


def main():
    top, partitions, folders = sys.argv[1], set(sys.argv[2].split()), [Path(f) for f in sys.argv[3:]]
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

    print(" ".join(str(modules[name]) for name in reversed(order)))


if __name__ == "__main__":
    main()
