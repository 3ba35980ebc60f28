#!/usr/bin/env python3
"""Share of SLVT cells in a mapped ASAP7 netlist, flat or hierarchical; fails above the limit."""
import argparse
import re
import sys
from collections import Counter

MODULE = re.compile(r"^\s*module\s+(\\?\S+?)\s*[(;#]", re.M)
INSTANCE = re.compile(r"^[ \t]*(\\?[A-Za-z_$][\w$.\\]*)[ \t]+(\\?\S+)[ \t]*\(", re.M)
CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "parameter", "localparam"}

parser = argparse.ArgumentParser()
parser.add_argument("netlist", nargs="+")
parser.add_argument("--top")
parser.add_argument("--max-pct", type=float, default=35.0)
args = parser.parse_args()

text = ""
for path in args.netlist:
    try:
        text += open(path).read() + "\n"
    except OSError as error:
        print(f"vt_share: cannot read {path}: {error}")
        sys.exit(2)

# MODULE CONTENTS
modules = {}
for block in re.split(r"\bendmodule\b", text):
    match = MODULE.search(block)
    if not match:
        continue
    body = block[match.end():]
    cells = Counter()
    children = Counter()
    for master, _ in INSTANCE.findall(body):
        if master in KEYWORDS:
            continue
        kind = CELL.search(master)
        if kind:
            if not master.startswith(PHYSICAL):
                cells[kind.group(1)] += 1
        else:
            children[master] += 1
    modules[match.group(1)] = (cells, children)

if not modules:
    print("vt_share: no module found")
    sys.exit(2)

instantiated = {child for _, children in modules.values() for child in children}
tops = [args.top] if args.top else [name for name in modules if name not in instantiated]
if len(tops) != 1 or tops[0] not in modules:
    print(f"vt_share: cannot tell the top module from {tops}")
    sys.exit(2)

# HIERARCHICAL TOTALS
memo = {}


def total(name):
    if name in memo:
        return memo[name]
    cells, children = modules.get(name, (Counter(), Counter()))
    result = Counter(cells)
    for child, count in children.items():
        for kind, number in total(child).items():
            result[kind] += count * number
    memo[name] = result
    return result


counts = total(tops[0])
cell_count = sum(counts.values())
if cell_count == 0:
    print("vt_share: no ASAP7 cell found")
    sys.exit(2)

share = 100.0 * counts["SL"] / cell_count
print(f"top {tops[0]} cells {cell_count} RVT {counts['R']} LVT {counts['L']} SLVT {counts['SL']} SRAM {counts['SRAM']}")
print(f"FIGURE slvt_pct {share:.2f}")
if share > args.max_pct:
    print(f"vt_share: FAIL, SLVT share {share:.2f}% is above {args.max_pct}%")
    sys.exit(1)
print(f"vt_share: PASS, SLVT share {share:.2f}% is within {args.max_pct}%")
