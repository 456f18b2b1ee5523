#!/usr/bin/env python3
import re
import sys
from pathlib import Path


def main():
    top, folders = sys.argv[1], [Path(folder) for folder in sys.argv[2:]]

    # The first folder that holds a module wins.
    modules = {}
    for folder in reversed(folders):
        for path in sorted(folder.glob("*.sv")):
            modules[path.stem] = path.resolve()

    if top not in modules:
        sys.exit(f"rtl_files: no {top}.sv in {' '.join(map(str, folders))}")

    # One module to a file of its name, so any word of a file that names
    # another file is taken as an instance of that module.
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
            if word in modules and word not in order:
                pending.append(word)

    print(" ".join(str(modules[name]) for name in reversed(order)))


if __name__ == "__main__":
    main()
