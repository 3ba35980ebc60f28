#!/usr/bin/env python3
"""Take latency and symbol-to-sample latency, measured from port traces of the testbench."""
import argparse
import sys

TAKE_LIMIT = 8

parser = argparse.ArgumentParser()
parser.add_argument("--workload", required=True, help="trace of the workload run")
parser.add_argument("--isolated", required=True, help="trace of the isolated-symbol run")
parser.add_argument("--symbol-to-sample", type=int, default=482, help="the specification's figure")
parser.add_argument("--slips", help="trace of a run with slips (slip revision)")
parser.add_argument("--slip-takes", help="that run's take list: edge, stream and served word of each take")
parser.add_argument("--slip-words", help="the model's words of that run's stream, by word")
args = parser.parse_args()


def read_trace(path, with_slip=False):
    """Rows of (edge, sym_valid, sym_x, sym_y, take, smp words), and slip last when with_slip. A row shows the inputs sampled at its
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
            row = (int(fields[0]), fields[2] == "1", int(fields[3], 16), int(fields[4], 16),
                   fields[5][0] == "1", tuple(int(word, 16) for word in fields[6:10]))
            if len(fields[5]) != 2 or fields[5][1] not in "01":
                raise ValueError
            rows.append(row + (fields[5][1] == "1",) if with_slip else row)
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

# TAKES WITH SLIPS
# In a run with slips the delay is the one L for which the word presented L edges after every take is
# the model's word for that take; a slip take serves the word after the discarded one, so a reader
# that ignores slip matches no delay.
if args.slips:
    if not args.slip_words or not args.slip_takes:
        sys.exit("latency: --slips needs --slip-takes and --slip-words")
    rows = read_trace(args.slips, with_slip=True)

    def hex_lines(path, digits):
        values = []
        try:
            for number, line in enumerate(open(path), 1):
                line = line.split("//")[0].strip()
                if not line:
                    continue
                if len(line) != digits:
                    sys.exit(f"latency: {path}:{number}: expected {digits} hex digits")
                values.append(int(line, 16))
        except (OSError, ValueError) as error:
            sys.exit(f"latency: cannot read {path}: {error}")
        return values

    stream_words = hex_lines(args.slip_words, 24)
    listed = hex_lines(args.slip_takes, 14)
    if any((take >> 16) & 0xFF for take in listed):
        sys.exit("latency: the slip run must be one stream (stream 0 in every take)")
    expected = []
    for take in listed:
        word = take & 0xFFFF
        if word >= len(stream_words):
            sys.exit(f"latency: take of word {word} has no model word")
        value = stream_words[word]
        expected.append(tuple((value >> shift) & 0xFFFFFF for shift in (72, 48, 24, 0)))
    # The outputs presented from edge e show in the row of edge e + 1.
    shown = {row[0] - 1: row[5] for row in rows}
    takes = [(row[0], row[6]) for row in rows if row[4]]
    slip_takes = sum(1 for _, slip in takes if slip)
    print(f"slip run: takes {len(takes)} slip takes {slip_takes} listed takes {len(expected)}")
    if not takes or slip_takes == 0:
        failures.append("the slip run has no takes or no slip takes")
    else:
        # A bench run stopped by its errors leaves fewer takes; the delay is judged on those it made.
        if len(takes) != len(expected):
            failures.append(f"the slip run has {len(takes)} takes and its take list {len(expected)}")
        matching = [delay for delay in range(1, 16)
                    if all(shown.get(edge + delay) == word for (edge, _), word in zip(takes, expected))]
        slip_latency = matching[0] if len(matching) == 1 else None
        print(f"FIGURE take_latency_with_slips_cycles {slip_latency}")
        if slip_latency is None:
            best = max(range(1, 16), key=lambda delay: sum(
                shown.get(edge + delay) == word for (edge, _), word in zip(takes, expected)))
            misses = [index for index, ((edge, _), word) in enumerate(zip(takes, expected))
                      if shown.get(edge + best) != word]
            failures.append(f"no single delay presents the model's word for every take of the slip run "
                            f"(at {best} edges, {len(misses)} takes miss, the first take {misses[0]})")
        elif slip_latency > TAKE_LIMIT:
            failures.append(f"take latency with slips {slip_latency} is above {TAKE_LIMIT}")

for failure in failures:
    print(f"latency: FAIL, {failure}")
if failures:
    sys.exit(1)
print("latency: PASS")
