#!/usr/bin/env python3
"""Take latency and symbol-to-sample latency, measured from port traces of the testbench."""
import argparse
import sys

TAKE_LIMIT = 8

parser = argparse.ArgumentParser()
parser.add_argument("--workload", required=True, help="trace of the workload run")
parser.add_argument("--isolated", required=True, help="trace of the isolated-symbol run")
parser.add_argument("--symbol-to-sample", type=int, default=482, help="the specification's figure")
args = parser.parse_args()


def read_trace(path):
    """Rows of (edge, sym_valid, sym_x, sym_y, take, smp words). A row shows the inputs sampled at its
    edge and the outputs as they were before that edge."""
    rows = []
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        sys.exit(f"latency: cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        fields = line.split()
        if len(fields) != 17:
            sys.exit(f"latency: {path}:{number}: {len(fields)} fields, expected 17")
        try:
            rows.append((int(fields[0]), fields[2] == "1", int(fields[3], 16), int(fields[4], 16),
                         fields[5][0] == "1", tuple(int(word, 16) for word in fields[6:10])))
        except ValueError:
            sys.exit(f"latency: {path}:{number}: cannot parse '{line}'")
    if not rows:
        sys.exit(f"latency: {path} holds no trace")
    return rows


def signed12(value):
    return value - 4096 if value & 0x800 else value


failures = []

# TAKE LATENCY
# The take latency is the one delay L for which every output update has a take L edges before it.
# The pauses between frames rule out every other delay.
rows = read_trace(args.workload)
takes = {edge for edge, _, _, _, take, _ in rows if take}
updates = set()
edges = set()
for previous, row in zip(rows, rows[1:]):
    edges.add(row[0] - 1)
    if row[5] != previous[5]:
        updates.add(row[0] - 1)
if not takes or not updates:
    sys.exit("latency: the workload trace has no takes or no output updates")
candidates = []
for delay in range(1, 16):
    shifted = {take + delay for take in takes if take + delay in edges}
    if not updates - shifted:
        candidates.append(delay)
print(f"takes {len(takes)} output updates {len(updates)} consistent delays {candidates}")
take_latency = candidates[0] if len(candidates) == 1 else None
print(f"FIGURE take_latency_cycles {take_latency}")
if take_latency is None:
    failures.append(f"no single take latency explains the trace (consistent delays {candidates})")
elif take_latency > TAKE_LIMIT:
    failures.append(f"take latency {take_latency} is above {TAKE_LIMIT}")

# SYMBOL TO SAMPLE
# The isolated run sends one symbol; its pulse centre is the largest sample on the X rails.
rows = read_trace(args.isolated)
symbols = [edge for edge, valid, _, _, _, _ in rows if valid]
if len(symbols) != 1:
    failures.append(f"the isolated trace has {len(symbols)} symbols, expected 1")
else:
    best = None
    for previous, row in zip(rows, rows[1:]):
        if row[5] == previous[5]:
            continue
        for lane in (0, 1):
            word = row[5][lane]
            magnitude = abs(signed12(word >> 12)) + abs(signed12(word & 0xFFF))
            if best is None or magnitude > best[0]:
                best = (magnitude, row[0] - 1)
    if best is None or best[0] == 0:
        failures.append("the isolated run shows no pulse")
    else:
        latency = best[1] - symbols[0]
        print(f"symbol at edge {symbols[0]}, pulse centre presented at edge {best[1]}")
        print(f"FIGURE symbol_to_sample_cycles {latency}")
        if latency != args.symbol_to_sample:
            failures.append(f"symbol-to-sample latency {latency}, specified {args.symbol_to_sample}")

for failure in failures:
    print(f"latency: FAIL, {failure}")
if failures:
    sys.exit(1)
print("latency: PASS")
