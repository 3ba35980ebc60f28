#!/usr/bin/env python3
import argparse
import random
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parents[1] / "model"))

import cdpc_model as model  # noqa: E402
import coefgen  # noqa: E402

MARK = "// Made by tests/cases/gen_cases.py; do not edit."
UNITY_GAIN = 0x40000000
NONE = 0xFFFFFFFF
SILENT = 0xFF                     # take that no stream answers
IGNORED = 0xFE                    # take at edge 0 or 1 of a stream
UNFLAGGED = 2                     # edges before a first write at which a read is unspecified but not flagged

FRAME = model.FRAME_CYCLES
WORDS = model.WORDS_PER_FRAME

# Plan layout, one 32-bit word a line
PLAN_FIELDS = ["arrivals", "takes", "streams", "gain_x", "gain_y", "reset_assert", "reset_release", "swap_edge"]
STREAM_FIELDS = ["start", "frames", "close", "word_base", "in_underrun first", "in_underrun last",
                 "in_overrun first", "in_overrun last", "rate_breach first", "rate_breach last"]
INPUT_FLAGS = ["in_underrun", "in_overrun", "rate_breach"]
MAX_STREAMS = 3


# STIMULUS HELPERS
def random_symbols(rng, count):
    return [(rng.randint(-32, 31), rng.randint(-32, 31)) for _ in range(count)]


def burst(rng, frames, start):
    return model.burst_arrivals(random_symbols(rng, WORDS * frames), random_symbols(rng, WORDS * frames), start)


def sparse(rng, frames, start):
    return model.sparse_arrivals(random_symbols(rng, WORDS * frames), random_symbols(rng, WORDS * frames), start)


def stalled(arrivals, symbol, lag):
    """The hub stops for lag cycles before the given symbol, then sends on every cycle until it is back on schedule."""
    moved = []
    for index, (edge, sym_x, sym_y) in enumerate(arrivals):
        if index == symbol:
            edge += lag
        elif index > symbol:
            edge = max(edge, moved[-1][0] + 1)
        moved.append((edge, sym_x, sym_y))
    return moved


def event_edges(stream, start):
    """First and last edge of each input event, counted from the test's edge 0."""
    edges = []
    for flag in INPUT_FLAGS:
        seen = [start + edge for edge, name in stream.events if name == flag]
        edges += [min(seen), max(seen)] if seen else [NONE, NONE]
    return edges


def framed(arrivals, start):
    """Block former result for the stream that opens with the arrival at edge start."""
    rebased = [(edge - start, sym_x, sym_y) for edge, sym_x, sym_y in arrivals if edge >= start]
    return model.frame_stream(rebased)


def occupancy_is_clear(arrivals, start, stream):
    """True when no symbol meets a nearly full FIFO next to a draw, so the drops do not hang on the order of a write and a draw."""
    rebased = [(edge - start, sym_x, sym_y) for edge, sym_x, sym_y in arrivals if edge >= start]
    draws = {model.draw_edge(*place) for place in stream.placement if place is not None}
    writes = sorted(edge + 1 for (edge, _, _), place in zip(rebased, stream.placement) if place is not None)
    dropped = {edge for edge, name in stream.events if name == "in_overrun"}
    for edge, _, _ in rebased:
        write = edge + 1
        level = sum(1 for other in writes if other < write) - sum(1 for other in draws if other < write)
        near_draw = any(other in draws for other in (write - 1, write, write + 1))
        if (level >= model.FIFO_DEPTH - 1 or write in dropped) and near_draw:
            return False
    return True


# TAKE SCHEDULES
def take_class(start, edge, word):
    """early, normal, overrun or unflagged, by the output timing of the interface note."""
    relative = edge - start
    block, offset = divmod(word, WORDS)
    if relative <= model.write_done_edge(block):
        return "early"
    late_all = model.write_start_edge(block + 4)
    late_tail = model.write_start_edge(block + 3)
    if relative > late_all or (offset < 8 and relative > late_tail):
        return "overrun"
    if relative >= late_all - UNFLAGGED or (offset < 8 and relative >= late_tail - UNFLAGGED):
        return "unflagged"
    return "normal"


def planned_takes(stream_index, start, frames):
    return [(start + model.planned_take_edge(frame, word), stream_index, WORDS * frame + word)
            for frame in range(frames) for word in range(WORDS)]


def takes_from_edges(stream_index, start, edges):
    return [(start + edge, stream_index, word) for word, edge in enumerate(edges)]


def probed_edges(frames):
    """Frame 0 on the earliest normal edges, frame 1 probing the write completion of block 1, the rest on plan."""
    edges = [model.write_done_edge(0) + 1 + word for word in range(WORDS)]
    edges += [model.write_done_edge(1), model.write_done_edge(1) + 1]
    edges += [model.planned_take_edge(1, word) for word in range(2, WORDS)]
    edges += [model.planned_take_edge(frame, word) for frame in range(2, frames) for word in range(WORDS)]
    return edges


def lagging_edges(frames):
    """Early takes, a take alone, takes up to the overrun limit and one just inside it, a pause past it, and a catch-up."""
    edges = [model.write_done_edge(0)]
    edges += [model.write_done_edge(0) + word for word in range(1, 10)]
    edges += [model.write_done_edge(0) + 14]
    edges += [edges[-1] + 1 + word for word in range(WORDS - 11)]
    edges += [model.write_done_edge(1) - 4, model.write_done_edge(1), model.write_done_edge(1) + 1]
    edges += [model.write_done_edge(1) + 2 + word for word in range(WORDS - 3)]

    # Frame 2 takes its tail words on the last normal edges, and frame 3 its last tail word on an unflagged edge.
    tail_limit = model.write_start_edge(2 + 3) - UNFLAGGED
    edges += [tail_limit - 8 + word for word in range(8)]
    edges += [tail_limit + word for word in range(WORDS - 8)]
    tail_limit = model.write_start_edge(3 + 3) - UNFLAGGED
    edges += [tail_limit - 7 + word for word in range(8)]
    edges += [edges[-1] + 1 + word for word in range(WORDS - 8)]

    # Frames 4 to 7 catch up at one take a cycle, frame 8 waits until its tail words are overrun, and the
    # later frames catch up again.
    edge = edges[-1] + 1
    for frame in range(4, frames):
        if frame == 8:
            edge = model.write_start_edge(8 + 3) + 20
        for word in range(WORDS):
            edge = max(edge, model.planned_take_edge(frame, word))
            while take_class(0, edge, WORDS * frame + word) == "unflagged":
                edge += 1
            edges.append(edge)
            edge += 1
    return edges


# CASE
class Case:
    def __init__(self, name):
        self.name = name
        self.arrivals = []
        self.takes = []
        self.streams = []
        self.words = []
        self.gain_x = UNITY_GAIN
        self.gain_y = UNITY_GAIN
        self.reset_assert = 0
        self.reset_release = 0
        self.swap_edge = 0
        self.extra = {}

    def add_stream(self, start, stream, words):
        self.streams.append([start, stream.n_frames, NONE if stream.close_edge is None else start + stream.close_edge,
                             len(self.words), *event_edges(stream, start)])
        self.words += words

    def check(self):
        edges = [edge for edge, _, _ in self.arrivals]
        if edges != sorted(set(edges)):
            raise ValueError(f"{self.name}: arrivals not one per edge")
        last = -1
        for edge, stream_index, word in self.takes:
            if edge <= last:
                raise ValueError(f"{self.name}: takes not one per edge")
            last = edge
            if stream_index not in (SILENT, IGNORED) and take_class(self.streams[stream_index][0], edge, word) == "unflagged":
                if self.name != "takes":
                    raise ValueError(f"{self.name}: take of word {word} at edge {edge} is next to an overrun limit")
        if len(self.streams) > MAX_STREAMS:
            raise ValueError(f"{self.name}: too many streams")

    def plan(self):
        values = [len(self.arrivals), len(self.takes), len(self.streams), self.gain_x, self.gain_y,
                  self.reset_assert, self.reset_release, self.swap_edge]
        names = list(PLAN_FIELDS)
        for index in range(MAX_STREAMS):
            fields = self.streams[index] if index < len(self.streams) else [0] * len(STREAM_FIELDS)
            values += fields
            names += [f"stream {index} {field}" for field in STREAM_FIELDS]
        return values, names


def write_hex(path, lines, comments=()):
    text = [MARK, *(f"// {comment}" for comment in comments), *lines]
    path.write_text("\n".join(text) + "\n")


def word_line(word):
    return "".join(f"{part:06x}" for part in word)


def write_case(folder, case):
    case.check()
    values, names = case.plan()
    write_hex(folder / f"{case.name}_plan.hex", [f"{value & 0xFFFFFFFF:08x}" for value in values],
              [f"{index:2d} {name}" for index, name in enumerate(names)])
    if not case.arrivals:
        return
    write_hex(folder / f"{case.name}_sym.hex",
              [f"{edge:08x}{model.pack_symbol(*sym_x):03x}{model.pack_symbol(*sym_y):03x}" for edge, sym_x, sym_y in case.arrivals],
              ["edge, sym_x, sym_y"])
    write_hex(folder / f"{case.name}_take.hex", [f"{edge:08x}{stream:02x}{word:04x}" for edge, stream, word in case.takes],
              ["edge, stream, word"])
    write_hex(folder / f"{case.name}_words.hex", [word_line(word) for word in case.words], ["smp_x0, smp_x1, smp_y0, smp_y1"])
    for suffix, words in case.extra.items():
        write_hex(folder / f"{case.name}_{suffix}.hex", [word_line(word) for word in words], ["smp_x0, smp_x1, smp_y0, smp_y1"])


def words_of(stream, table_x, table_y, gain_x=UNITY_GAIN, gain_y=UNITY_GAIN):
    frames = stream.n_frames
    return model.tile_words(stream.blocks_x, stream.blocks_y, [table_x] * frames, [table_y] * frames, gain_x, gain_y)


# TESTS
def workload(rng, table):
    case = Case("workload")
    case.gain_x = model.pack_pair16(21299, 3277)        # 1.3 + 0.2j, so the largest peaks clip
    case.gain_y = model.pack_pair16(14336, -4096)       # 0.875 - 0.25j
    case.arrivals = burst(rng, 40, 0)
    stream = framed(case.arrivals, 0)
    case.add_stream(0, stream, words_of(stream, table, table, case.gain_x, case.gain_y))
    case.takes = planned_takes(0, 0, stream.n_frames)
    return case


def restart(rng, table):
    case = Case("restart")
    first = burst(rng, 6, 0)
    opened = framed(first, 0)
    second_start = opened.close_edge + 600
    case.arrivals = first + sparse(rng, 6, second_start)
    whole = model.frame_stream(case.arrivals)
    if case.arrivals[whole.next_start][0] != second_start:
        raise ValueError("restart: the second stream does not open where planned")
    case.add_stream(0, opened, words_of(opened, table, table))
    reopened = framed(case.arrivals, second_start)
    case.add_stream(second_start, reopened, words_of(reopened, table, table))
    case.takes = takes_from_edges(0, 0, probed_edges(opened.n_frames))
    case.takes += takes_from_edges(1, second_start, probed_edges(reopened.n_frames))
    return case


def stall(rng, table):
    case = Case("stall")
    case.arrivals = stalled(burst(rng, 8, 0), 3 * WORDS + 20, 12)
    stream = framed(case.arrivals, 0)
    if not stream.in_underrun:
        raise ValueError("stall: the stall leaves no underrun")
    case.add_stream(0, stream, words_of(stream, table, table))
    case.takes = planned_takes(0, 0, stream.n_frames)
    return case


def core_reset(rng, table, other):
    case = Case("core_reset")
    case.gain_x = model.pack_pair16(12288, 8192)        # 0.75 + 0.5j
    case.gain_y = model.pack_pair16(18022, -1638)       # 1.1 - 0.1j
    case.reset_assert = model.planned_take_edge(5, 30)
    case.reset_release = case.reset_assert + 800
    hub = [arrival for arrival in sparse(rng, 24, 0) if arrival[0] < case.reset_release]
    first_cycle = (case.reset_release, *random_symbols(rng, 2))
    second_start = case.reset_release + 700
    later = burst(rng, 4, second_start)
    case.arrivals = hub + [first_cycle] + later

    before = model.frame_stream([arrival for arrival in hub if arrival[0] < case.reset_assert])
    case.add_stream(0, before, words_of(before, table, table, case.gain_x, case.gain_y))
    after = framed(later, second_start)
    case.add_stream(second_start, after, words_of(after, other, other))

    takes = planned_takes(0, 0, before.n_frames)
    case.takes = [(edge, 0 if edge < case.reset_assert else SILENT, word) for edge, _, word in takes if edge < case.reset_release]
    case.takes.append((case.reset_release, SILENT, 0))
    case.takes += takes_from_edges(1, second_start, probed_edges(after.n_frames))
    return case


def ring_reset(rng, table):
    case = Case("ring_reset")
    case.gain_x = model.pack_pair16(15565, -2458)       # 0.95 - 0.15j
    case.arrivals = sparse(rng, 14, 0)
    stream = framed(case.arrivals, 0)
    case.add_stream(0, stream, words_of(stream, table, table, case.gain_x, case.gain_y))
    case.takes = planned_takes(0, 0, stream.n_frames)
    return case


def swap(rng, table, other):
    case = Case("swap")
    case.arrivals = burst(rng, 16, 0)
    case.swap_edge = model.planned_take_edge(2, 0)
    stream = framed(case.arrivals, 0)
    case.add_stream(0, stream, words_of(stream, table, table))
    switched = words_of(stream, other, other)
    case.extra["b"] = switched

    # Block b on the new table with the tail of block b - 1 from the old one.
    frames = stream.n_frames
    mixed = model.tile_words(stream.blocks_x[:1], stream.blocks_y[:1], [other], [other])
    for frame in range(1, frames):
        pair = model.tile_words(stream.blocks_x[frame - 1:frame + 1], stream.blocks_y[frame - 1:frame + 1],
                                [table, other], [table, other])
        mixed += pair[WORDS:]
    case.extra["ab"] = mixed
    case.takes = planned_takes(0, 0, frames)
    return case


def takes(rng, table):
    case = Case("takes")
    case.arrivals = burst(rng, 10, 0)
    stream = framed(case.arrivals, 0)
    case.add_stream(0, stream, words_of(stream, table, table))
    case.takes = [(0, IGNORED, 0), (1, IGNORED, 0)] + takes_from_edges(0, 0, lagging_edges(stream.n_frames))
    return case


def isolated(rng, table):
    case = Case("isolated")
    case.arrivals = [(0, (25, -13), (-32, 31))]
    stream = framed(case.arrivals, 0)
    case.add_stream(0, stream, words_of(stream, table, table))
    case.takes = planned_takes(0, 0, stream.n_frames)
    return case


def rate(rng, table):
    case = Case("rate")

    # The hub runs ahead through frames 2 to 4 so that the FIFO fills up in the draw gap of frame 3, stops
    # there until the draws have taken the level below 15, and then falls back to the burst pattern.
    edges = [FRAME * (k // WORDS) + k % WORDS for k in range(2 * WORDS)]
    edges += list(range(128, 190)) + list(range(192, 260)) + list(range(269, 312))
    edges += [FRAME * frame + index for frame in range(5, 8) for index in range(WORDS)]
    symbols_x = random_symbols(rng, len(edges))
    symbols_y = random_symbols(rng, len(edges))
    first = [(edge, sym_x, sym_y) for edge, sym_x, sym_y in zip(edges, symbols_x, symbols_y)]
    opened = framed(first, 0)
    if not opened.in_overrun or not occupancy_is_clear(first, 0, opened):
        raise ValueError("rate: the overrun is missing or falls on a draw")

    breach = [(opened.close_edge + 200, *random_symbols(rng, 2)), (opened.close_edge + 600, *random_symbols(rng, 2))]
    second_start = breach[-1][0] + 600
    later = sparse(rng, 4, second_start)
    case.arrivals = first + breach + later
    whole = model.frame_stream(case.arrivals)
    if case.arrivals[whole.next_start][0] != second_start or not whole.rate_breach:
        raise ValueError("rate: the second stream does not open where planned")
    case.add_stream(0, whole, words_of(whole, table, table))
    reopened = framed(case.arrivals, second_start)
    case.add_stream(second_start, reopened, words_of(reopened, table, table))
    case.takes = planned_takes(0, 0, whole.n_frames) + takes_from_edges(1, second_start, probed_edges(reopened.n_frames))
    return case


def ring():
    return Case("ring")


def main(argv):
    parser = argparse.ArgumentParser(description="Writes the testbench's vector files")
    parser.add_argument("--out", default=str(HERE), help="folder for the hex files")
    parser.add_argument("--seed", type=int, default=20240607)
    args = parser.parse_args(argv)
    folder = Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)
    rng = random.Random(args.seed)

    table_a = coefgen.coefficients()
    table_b = coefgen.coefficients(dispersion=-40000.0, rolloff=0.15)
    write_hex(folder / "table_a.hex", [f"{word:08x}" for word in coefgen.table_words(table_a)], ["C[m] = {C_I, C_Q}"])
    write_hex(folder / "table_b.hex", [f"{word:08x}" for word in coefgen.table_words(table_b)], ["C[m] = {C_I, C_Q}"])

    cases = [workload(rng, table_a), restart(rng, table_a), stall(rng, table_a), core_reset(rng, table_a, table_b),
             ring_reset(rng, table_a), swap(rng, table_a, table_b), takes(rng, table_a), isolated(rng, table_a),
             rate(rng, table_a), ring()]
    for case in cases:
        write_case(folder, case)
        print(f"{case.name}: {len(case.arrivals)} symbols, {len(case.takes)} takes, "
              f"streams {[(s[0], s[1], s[2]) for s in case.streams]}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
