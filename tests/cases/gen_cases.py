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
HELD = 0xFD                       # take before the first take time E or before the stream: zero word, reader stays
UNFLAGGED = 2                     # edges before a first write at which a read is unspecified but not flagged

FRAME = model.FRAME_CYCLES
WORDS = model.WORDS_PER_FRAME

# Plan layout, one 32-bit word a line
PLAN_FIELDS = ["arrivals", "takes", "streams", "gain_x", "gain_y", "reset_assert", "reset_release", "swap_edge"]
STREAM_FIELDS = ["start", "frames", "close", "word_base", "in_underrun first", "in_underrun last",
                 "in_overrun first", "in_overrun last", "rate_breach first", "rate_breach last"]
INPUT_FLAGS = ["in_underrun", "in_overrun", "rate_breach"]
MAX_STREAMS = 3

# Vector tables are made for a fiber of the opposite sign, which is a legal input. Keep that sign, because
# the golden trace was recorded on these tables.
VECTOR_FIBER_SIGN = -1


# STIMULUS HELPERS
def vector_table(**settings):
    return coefgen.coefficients(fiber_sign=VECTOR_FIBER_SIGN, **settings)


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


def read_by_model(stream_index, start, edges):
    """Takes at stream edges (negative before the stream opens), with the word that the model's reader gives each."""
    codes = {"ignored": IGNORED, "held": HELD}
    return [(start + edge, codes.get(kind, stream_index), 0 if word is None else word)
            for edge, (kind, word) in zip(edges, model.read_takes(edges))]


def planned_edges(frames):
    return [model.planned_take_edge(frame, word) for frame in range(frames) for word in range(WORDS)]


def probed_edges(frames):
    """A take held at E - 1, frames 0 and 1 at one take a cycle from E, frame 2 probing the write completion
    of block 2, the rest on plan."""
    edges = [model.FIRST_TAKE - 1]
    edges += [model.FIRST_TAKE + word for word in range(2 * WORDS)]

    # Block 2 is the first whose completion edge the reader can meet after E at one take a cycle.
    edges += [model.write_done_edge(2), model.write_done_edge(2) + 1]
    edges += [model.planned_take_edge(2, word) for word in range(2, WORDS)]
    edges += [model.planned_take_edge(frame, word) for frame in range(3, frames) for word in range(WORDS)]
    return edges


def lagging_edges(frames):
    """Takes held on both sides of block 0's completion and at E - 1, a take alone, frames 0 and 1 at one
    take a cycle, early takes into block 2, takes up to the overrun limit and one just inside it, a pause
    past it, and a catch-up."""
    edges = [model.write_done_edge(0), model.write_done_edge(0) + 1, model.FIRST_TAKE - 1]
    edges += [model.FIRST_TAKE + word for word in range(10)]
    edges += [edges[-1] + 5]
    edges += [edges[-1] + 1 + word for word in range(2 * WORDS - 11)]

    # Two takes into block 2 before it is complete, the second at its completion edge, each using up its word.
    edges += [model.write_done_edge(2) - 3, model.write_done_edge(2), model.write_done_edge(2) + 1]

    # Frame 2 takes its last tail words on the last normal edges, and frame 3 its last tail word on an unflagged edge.
    tail_limit = model.write_start_edge(2 + 3) - UNFLAGGED
    edges += [tail_limit - 5 + word for word in range(5)]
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
        self.table = None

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
            if stream_index in (SILENT, IGNORED, HELD):
                continue
            if edge - self.streams[stream_index][0] < model.FIRST_TAKE:
                raise ValueError(f"{self.name}: take of word {word} at edge {edge} advances the reader before E")
            if take_class(self.streams[stream_index][0], edge, word) == "unflagged" and self.name != "takes":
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
    if case.table is not None:
        write_hex(folder / f"{case.name}_table.hex", [f"{word:08x}" for word in coefgen.table_words(case.table)],
                  ["C[m] = {C_I, C_Q}"])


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
    case.takes = read_by_model(0, 0, probed_edges(opened.n_frames))
    case.takes += read_by_model(1, second_start, probed_edges(reopened.n_frames))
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
    case.takes += read_by_model(1, second_start, probed_edges(after.n_frames))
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
    case.takes = read_by_model(0, 0, [0, 1] + lagging_edges(stream.n_frames))
    kinds = [kind for kind, _ in model.read_takes([0, 1] + lagging_edges(stream.n_frames))]
    if kinds[:5] != ["ignored", "ignored", "held", "held", "held"] or kinds.count("early") != 2:
        raise ValueError("takes: the takes before E or into block 2 are not where planned")
    if [word for _, _, word in case.takes[5:]] != list(range(WORDS * stream.n_frames)):
        raise ValueError("takes: the reader does not take every word of the stream once")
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

    # The second stream opens 1,100 idle cycles after the last dropped symbol, so the idle count must hold
    # once it has reached 512 rather than run on and wrap.
    breach = [(opened.close_edge + 200, *random_symbols(rng, 2)), (opened.close_edge + 600, *random_symbols(rng, 2))]
    second_start = breach[-1][0] + 1100
    later = sparse(rng, 4, second_start)
    case.arrivals = first + breach + later
    whole = model.frame_stream(case.arrivals)
    if case.arrivals[whole.next_start][0] != second_start or not whole.rate_breach:
        raise ValueError("rate: the second stream does not open where planned")
    case.add_stream(0, whole, words_of(whole, table, table))
    reopened = framed(case.arrivals, second_start)
    case.add_stream(second_start, reopened, words_of(reopened, table, table))
    case.takes = planned_takes(0, 0, whole.n_frames) + read_by_model(1, second_start, probed_edges(reopened.n_frames))
    return case


def ring():
    return Case("ring")


def opens_at(arrivals, start, edge):
    """Raise unless the stream that opens at start closes and the next one opens with the symbol at edge."""
    stream = framed(arrivals, start)
    rebased = [arrival for arrival in arrivals if arrival[0] >= start]
    if stream.next_start is None or rebased[stream.next_start][0] != edge:
        raise ValueError(f"the stream at edge {start} is not followed by one at edge {edge}")
    return stream


def restart_edge(rng, table):
    case = Case("restart_edge")

    # A symbol at c + 512 after a one-frame stream is dropped and restarts the count, the next stream opens
    # exactly 513 cycles after it, and the third opens exactly 513 cycles after the second's close.
    first = burst(rng, 1, 0)
    close = framed(first, 0).close_edge
    dropped = (close + 512, *random_symbols(rng, 2))
    second_start = dropped[0] + 513
    second = burst(rng, 1, second_start)
    third_start = second_start + framed(second, second_start).close_edge + 513
    third = burst(rng, 4, third_start)
    case.arrivals = first + [dropped] + second + third

    starts = [0, second_start, third_start]
    for index, start in enumerate(starts):
        stream = opens_at(case.arrivals, start, starts[index + 1]) if index < 2 else framed(case.arrivals, start)
        case.add_stream(start, stream, words_of(stream, table, table))
        case.takes += takes_from_edges(index, start, planned_edges(stream.n_frames))
    if case.streams[0][8] != dropped[0] or case.streams[1][8] != NONE:
        raise ValueError("restart_edge: the drop at c + 512 is not where planned")
    return case


def restart_early(rng, table):
    case = Case("restart_early")

    # The hub restarts 530 cycles after the last symbol of a short stream, while that stream still has
    # closing frames to run: the whole restart burst is dropped.
    first = [(edge, *random_symbols(rng, 2)) for edge in range(40)]
    restart = burst(rng, 1, first[-1][0] + 530)

    # The latest close: the last symbol, at edge 64F - 15 with 15 symbols in the FIFO, is drawn at point 0 of
    # frame F, and the next stream follows at the hub's minimum of 1,113 cycles after it.
    second_start = 1200
    second = [(second_start + edge, *random_symbols(rng, 2)) for edge in list(range(54)) + list(range(55, 114))]
    third_start = second[-1][0] + 1113

    # On the third stream, a symbol after 511 idle cycles is drawn late, and six after 512 idle cycles are dropped.
    third = [(third_start + edge, *random_symbols(rng, 2)) for edge in range(30)]
    late = third[-1][0] + 512
    third += [(late, *random_symbols(rng, 2))]
    third += [(late + 513 + k, *random_symbols(rng, 2)) for k in range(6)]
    case.arrivals = first + restart + second + third

    starts = [0, second_start, third_start]
    for index, start in enumerate(starts):
        stream = opens_at(case.arrivals, start, starts[index + 1]) if index < 2 else framed(case.arrivals, start)
        case.add_stream(start, stream, words_of(stream, table, table))
        case.takes += takes_from_edges(index, start, planned_edges(stream.n_frames))
    opened = framed(case.arrivals, 0)
    if opened.close_edge != model.frame_end_edge(model.CLOSE_FRAMES) or any(p is not None for p in opened.placement[40:96]):
        raise ValueError("restart_early: the restart was drawn on the old grid")
    if framed(case.arrivals, second_start).close_edge != second[-1][0] - second_start + 599:
        raise ValueError("restart_early: the second stream does not close 599 cycles after its last symbol")
    return case


def early_takes(rng, table):
    case = Case("early_takes")

    # Takes before the stream, at its edges 0 to 299 and 465 to 469, then from E on: frames 0 to 7 on plan,
    # frame 8 on its earliest edges and one extra take into block 9 before it is complete, frames 9 and 10
    # one word ahead, and the hub leaves out the last take of frame 10 to fall back on plan.
    start = 900
    case.arrivals = burst(rng, 12, start)
    stream = framed(case.arrivals, start)
    edges = list(range(-890, -880)) + list(range(300)) + list(range(465, 470))
    edges += planned_edges(8)
    edges += [model.write_done_edge(8) + 1 + word for word in range(WORDS)]
    edges += [edges[-1] + 1]
    edges += [model.planned_take_edge(frame, word) for frame in (9, 10) for word in range(WORDS)][:-1]
    edges += [model.planned_take_edge(frame, word) for frame in range(11, stream.n_frames) for word in range(WORDS)]
    case.add_stream(start, stream, words_of(stream, table, table))
    case.takes = read_by_model(0, start, edges)
    if case.takes[-1][2] != WORDS * stream.n_frames - 1:
        raise ValueError("early_takes: the reader does not end on the stream's last word")

    # A second stream, whose early takes must again leave the reader at word 0.
    second_start = 3000
    later = burst(rng, 2, second_start)
    case.arrivals += later
    opens_at(case.arrivals, start, second_start)
    after = framed(later, second_start)
    case.add_stream(second_start, after, words_of(after, table, table))
    case.takes += read_by_model(1, second_start, [2, 100, 461, 462, 469] + planned_edges(after.n_frames))
    return case


def ring_busy(rng, table):
    case = Case("ring_busy")
    case.arrivals = burst(rng, 10, 0)
    stream = framed(case.arrivals, 0)
    case.add_stream(0, stream, words_of(stream, table, table))
    case.takes = takes_from_edges(0, 0, planned_edges(stream.n_frames))
    case.swap_edge = model.planned_take_edge(2, 0)
    case.reset_assert = case.takes[-1][0] + 100
    case.reset_release = case.reset_assert + 800
    return case


def ring_reset_pending(rng, table):
    case = Case("ring_reset_pending")

    # Eight swaps under traffic, each cut by a ring reset and followed by a GAIN_X write that toggles between
    # unity and gain_x; the stream runs on until a ninth swap is cut by a core reset at reset_assert. Both tables
    # hold the same coefficients until then, so the swaps leave the words alone.
    case.gain_x = model.pack_pair16(13107, -6554)       # 0.8 - 0.4j
    case.swap_edge = model.planned_take_edge(1, 0)
    case.reset_assert = case.swap_edge + 9200
    data_frames = (case.reset_assert - 200) // FRAME
    case.arrivals = burst(rng, data_frames, 0)
    stream = framed(case.arrivals, 0)
    case.add_stream(0, stream, words_of(stream, table, table))
    case.extra["g"] = words_of(stream, table, table, case.gain_x)
    case.takes = [take for take in takes_from_edges(0, 0, planned_edges(stream.n_frames)) if take[0] < case.reset_assert - 100]

    # After the core reset table 0 is active, and bins 0 to 3 of it were turned by j while it was the shadow.
    turned = [(-q, i) if bin < 4 else (i, q) for bin, (i, q) in enumerate(table)]
    second_start = case.reset_assert + 1500
    later = burst(rng, 3, second_start)
    after = framed(later, second_start)
    case.arrivals += later
    case.add_stream(second_start, after, words_of(after, turned, turned))
    case.takes += takes_from_edges(1, second_start, planned_edges(after.n_frames))
    case.table = turned
    return case


# ENGINE ON ITS OWN
def engine_direct(folder, rng, table):
    """Blocks A and B for the bench's own engine, and the model's out_sample for each by output position."""
    levels = [value for value in range(-31, 32) if value != 0]
    blocks = [[(rng.choice(levels), rng.choice(levels)) for _ in range(model.FFT_POINTS)] for _ in range(2)]
    write_case(folder, Case("engine_direct"))
    write_hex(folder / "engine_direct_points.hex",
              [f"{model.pack_symbol(i, q):03x}" for block in blocks for i, q in block], ["blk_sym of block A, then block B"])
    write_hex(folder / "engine_direct_samples.hex",
              [f"{model.pack_engine_sample(i, q):010x}" for block in blocks for i, q in model.engine_block(block, table)],
              ["out_sample of block A, then block B, by output position"])
    print("engine_direct: blocks A and B")


def main(argv):
    parser = argparse.ArgumentParser(description="Writes the testbench's vector files")
    parser.add_argument("--out", default=str(HERE), help="folder for the hex files")
    parser.add_argument("--seed", type=int, default=20240607)
    args = parser.parse_args(argv)
    folder = Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)
    rng = random.Random(args.seed)

    table_a = vector_table()
    table_b = vector_table(dispersion=-40000.0, rolloff=0.15)
    write_hex(folder / "table_a.hex", [f"{word:08x}" for word in coefgen.table_words(table_a)], ["C[m] = {C_I, C_Q}"])
    write_hex(folder / "table_b.hex", [f"{word:08x}" for word in coefgen.table_words(table_b)], ["C[m] = {C_I, C_Q}"])

    cases = [workload(rng, table_a), restart(rng, table_a), stall(rng, table_a), core_reset(rng, table_a, table_b),
             ring_reset(rng, table_a), swap(rng, table_a, table_b), takes(rng, table_a), isolated(rng, table_a),
             rate(rng, table_a), ring(), restart_edge(rng, table_a), restart_early(rng, table_a), early_takes(rng, table_a),
             ring_busy(rng, table_a), ring_reset_pending(rng, table_a)]
    for case in cases:
        write_case(folder, case)
        print(f"{case.name}: {len(case.arrivals)} symbols, {len(case.takes)} takes, "
              f"streams {[(s[0], s[1], s[2]) for s in case.streams]}")
    engine_direct(folder, rng, table_a)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
