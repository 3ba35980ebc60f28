#!/usr/bin/env python3
"""Share of SLVT cells in a mapped ASAP7 netlist; fails above the limit."""
import argparse
import re
import sys

CELL = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*_ASAP7_75t_(R|L|SL|SRAM))\s+\\?\S+\s*\(", re.M)
PHYSICAL = ("TAPCELL", "FILLER", "DECAP", "FILLERxp5")

parser = argparse.ArgumentParser()
parser.add_argument("netlist", nargs="+")
parser.add_argument("--max-pct", type=float, default=35.0)
args = parser.parse_args()

counts = {"R": 0, "L": 0, "SL": 0, "SRAM": 0}
for path in args.netlist:
    try:
        text = open(path).read()
    except OSError as error:
        print(f"vt_share: cannot read {path}: {error}")
        sys.exit(2)
    for match in CELL.finditer(text):
        if match.group(1).startswith(PHYSICAL):
            continue
        counts[match.group(2)] += 1

total = sum(counts.values())
if total == 0:
    print("vt_share: no ASAP7 cell found")
    sys.exit(2)

share = 100.0 * counts["SL"] / total
print(f"cells {total} RVT {counts['R']} LVT {counts['L']} SLVT {counts['SL']} SRAM {counts['SRAM']}")
print(f"FIGURE slvt_pct {share:.2f}")
if share > args.max_pct:
    print(f"vt_share: FAIL, SLVT share {share:.2f}% is above {args.max_pct}%")
    sys.exit(1)
print(f"vt_share: PASS, SLVT share {share:.2f}% is within {args.max_pct}%")
