#!/usr/bin/env python3
import argparse
import re
import sys

INSTANCE = re.compile(r"^(\s*SDFH\w+\s+)(\\\S+\s|\w+\s)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\((\\\S+\s|[^()\s]+)\s*\)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("broken")
    parser.add_argument("--flop", help="flop whose scan input moves (default: the first that allows it)")
    options = parser.parse_args()

    with open(options.netlist) as source:
        text = source.read()
    flops = {}
    for match in INSTANCE.finditer(text):
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        flops[match.group(2).strip()] = (match, pins)
    driver = {pins["QN"]: name for name, (_, pins) in flops.items() if "QN" in pins}

    # The flop's scan input moves to the net ahead of its scan neighbour, so the chain loses that
    # neighbour and its inversion flips. The scan shift simulation must fail on the copy.
    for name, (match, pins) in flops.items():
        if options.flop and name != options.flop:
            continue
        bypassed = driver.get(pins.get("SI"))
        if bypassed is None or bypassed == name:
            continue
        upstream = flops[bypassed][1].get("SI")
        if upstream is None or driver.get(upstream) in (None, name):
            continue
        body = re.sub(r"\.SI\((\\\S+\s|[^()\s]+)\s*\)", lambda _: f".SI({upstream}{' ' if upstream.startswith(chr(92)) else ''})", match.group(3))
        broken = text[:match.start(3)] + body + text[match.end(3):]
        with open(options.broken, "w") as output:
            output.write(broken)
        print(f"scan input of {name} moved from {pins['SI']} to {upstream}, bypassing {bypassed}")
        return
    sys.exit("no flop with two scan flops ahead of it was found")


if __name__ == "__main__":
    main()
