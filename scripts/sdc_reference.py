#!/usr/bin/env python3
"""Fails on a hand-off SDC whose port delays do not count from a register's clock pin."""
import argparse
import re
import sys

DELAY_COMMANDS = ("set_input_delay", "set_output_delay")


def commands(path):
    joined = ""
    with open(path) as sdc:
        for line in sdc:
            line = line.rstrip("\n")
            if line.endswith("\\"):
                joined += line[:-1] + " "
                continue
            joined += line
            if joined.strip() and not joined.lstrip().startswith("#"):
                yield joined.strip()
            joined = ""
    if joined.strip():
        yield joined.strip()


def port_names(command):
    found = re.findall(r"get_ports\s+(?:\{([^}]*)\}|([^\s\]]+))", command)
    return " ".join(braced or bare for braced, bare in found).split() or ["(no port)"]


def check(path):
    delays = 0
    missing = []
    try:
        parsed = list(commands(path))
    except OSError as error:
        print(f"FAIL {path}: {error.strerror}")
        return False
    for command in parsed:
        name = command.split()[0]
        if name not in DELAY_COMMANDS:
            continue
        delays += 1
        if "-reference_pin" not in command.split():
            missing.extend(port_names(command))
    if delays == 0:
        print(f"FAIL {path}: no set_input_delay or set_output_delay")
        return False
    if missing:
        shown = " ".join(missing[:8]) + (" ..." if len(missing) > 8 else "")
        print(f"FAIL {path}: {len(missing)} port delays of {delays} commands have no reference pin ({shown})")
        return False
    print(f"PASS {path}: {delays} port delay commands, each with a reference pin")
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdc", nargs="+")
    arguments = parser.parse_args()
    results = [check(path) for path in arguments.sdc]
    sys.exit(0 if all(results) else 1)


if __name__ == "__main__":
    main()
