#!/usr/bin/env python3
import pathlib
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s*(?:#|[A-Za-z_\\])", re.M)


def find(name, folders):
    for folder in folders:
        path = pathlib.Path(folder) / f"{name}.v"
        if path.is_file():
            return path
    return None


def main():
    top, folders = sys.argv[1], sys.argv[2:]
    order, queue = [], [top]
    while queue:
        name = queue.pop(0)
        path = find(name, folders)
        if path is None:
            if name == top:
                sys.exit(f"rtl_files: no {top}.v in {' '.join(folders)}")
            continue
        if path in order:
            continue
        order.append(path)
        text = re.sub(r"/\*.*?\*/", "", re.sub(r"//.*", "", path.read_text()), flags=re.S)
        queue += [word for word in INSTANCE.findall(text) if word != name]
    print(" ".join(str(path) for path in reversed(order)))


if __name__ == "__main__":
    main()
