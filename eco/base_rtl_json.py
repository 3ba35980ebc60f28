#!/usr/bin/env python3
"""Design file of the base RTL under the slip revision's bench: the case that the slip checks must fail on.

Usage: eco/base_rtl_json.py BASE_JSON SLIP_JSON OUTPUT
"""
import json
import pathlib
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    base, slip, output = map(pathlib.Path, sys.argv[1:4])
    design = json.loads(slip.read_text())
    design["files"] = json.loads(base.read_text())["files"]
    output.write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
