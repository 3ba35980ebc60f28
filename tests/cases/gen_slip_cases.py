#!/usr/bin/env python3
import argparse
import sys
import random
from pathlib import Path

import gen_cases as cases
from gen_cases import Case, burst, sparse, framed, vector_table, words_of, write_case, write_hex

model = cases.model

# The files name this generator, and sl_close carries four streams (the bench's plan array holds five).
cases.MARK = "// Made by tests/cases/gen_slip_cases.py; do not edit."
cases.MAX_STREAMS = 4

WORDS = model.WORDS_PER_FRAME

# Ten data frames, so that every slip of these runs lands on words that carry data and a word served
# one off cannot match. The closing frames' words are zero from word 56 x data frames + 8 on.
DATA_FRAMES = 10
BLOCKS = DATA_FRAMES + model.CLOSE_FRAMES
LAST_WORD = WORDS * BLOCKS - 1
GAP = 1900                        # stream start to the next, past the last take and the idle count


# SCHEDULES
def planned_edge(slot_index):
    """Planned edge of the take in slot slot_index of the stream, counted over frames."""
    return model.planned_take_edge(*divmod(slot_index, WORDS))


def earliest_schedule(blocks, slip_words, held=()):
    """One take an edge, each at the first edge that the rule at block entry allows.

    A slip is made when the reader is on a word of slip_words. A slip take in held waits for the block
    of its served word, the others go at once, so their served word may be early.
    """
    edges, slips = [], []
    word = 0
    edge = model.FIRST_TAKE - 1
    while word < WORDS * blocks:
        slip = word in slip_words
        served = word + 1 if slip else word
        waits_for = served if word in held else word
        edge = max(edge + 1, model.first_take_edge(waits_for // WORDS))
        edges.append(edge)
        if slip:
            slips.append(edge)
        word = served + 1
    return edges, slips


def lead_after(edges, word, lead, last_word):
    """Takes of the words from word on with lead words outstanding, at one take an edge until the hub is back
    on the planned schedule, and each at or after the first edge of its word's block."""
    edges = list(edges)
    while word <= last_word:
        edges.append(max(edges[-1] + 1, planned_edge(word - lead), model.first_take_edge(word // WORDS)))
        word += 1
    return edges


# CASE BUILDING
class SlipCase(Case):
    def __init__(self, name):
        super().__init__(name)
        self.slips = []           # (first edge, last edge) with slip high
        self.results = []         # per stream, (edges, read_takes results) at stream edges
        self.starts = []
        self.frames = []

    def add_slip_stream(self, rng, start, table, edges, slips, arrivals=None, pattern=burst):
        arrivals = pattern(rng, DATA_FRAMES, start) if arrivals is None else arrivals
        stream = framed(arrivals, start)
        stream_index = len(self.streams)
        self.arrivals += arrivals
        self.add_stream(start, stream, words_of(stream, table, table))
        results = model.read_takes(edges, slips, stream.n_frames)
        codes = {"ignored": cases.IGNORED, "held": cases.HELD}
        for edge, (kind, word) in zip(edges, results):
            self.takes.append((start + edge, codes.get(kind, stream_index), 0 if word is None else word))
        for edge in slips:
            self.slips.append((start + edge, start + edge))
        self.results.append((edges, results))
        self.starts.append(start)
        self.frames.append(stream.n_frames)
        return stream

    def slip_range(self, first, last):
        self.slips.append((first, last))

    def check_slips(self):
        """Raise unless each stream's takes are what the model's reader gives them with every edge at which
        slip is high, with a take or not, up to the next stream."""
        high = sorted({edge for first, last in self.slips for edge in range(first, last + 1)})
        starts = self.starts + [None]
        for index, (edges, results) in enumerate(self.results):
            start, end = starts[index], starts[index + 1]
            local = [edge - start for edge in high if edge >= start and (end is None or edge < end)]
            if model.read_takes(edges, local, self.frames[index]) != results:
                raise ValueError(f"{self.name}: slip edges of the stream at edge {start} change its takes")


def write_slips(folder, case):
    spans = sorted(case.slips)
    merged = []
    for first, last in spans:
        if merged and first <= merged[-1][1] + 1:
            merged[-1] = (merged[-1][0], max(merged[-1][1], last))
        else:
            merged.append((first, last))
    write_hex(folder / f"{case.name}_slip.hex", [f"{first:08x}{last:08x}" for first, last in merged],
              ["first edge, last edge with slip high"])
    return len(merged)


def expect(condition, case, text):
    if not condition:
        raise ValueError(f"{case.name}: {text}")


def kinds(results):
    return [kind for kind, _ in results]


def early_edges(edges, results):
    return [edge for edge, (kind, _) in zip(edges, results) if kind in ("early", "held")]


def served_at(edges, results, edge):
    return results[edges.index(edge)]


def flags_of(edges, results):
    flags = set()
    for edge, result in zip(edges, results):
        flags |= model.take_flags(edge, result)
    return flags


# TESTS
def sl_word55(rng, table):
    case = SlipCase("sl_word55")
    edges, slips = earliest_schedule(BLOCKS, {WORDS + 55, 3 * WORDS + 55}, held={WORDS + 55})
    case.add_slip_stream(rng, 0, table, edges, slips)
    results = case.results[0][1]
    expect(slips == [590, 709], case, f"slips at {slips}")
    expect(served_at(edges, results, 590) == ("word", 112) and served_at(edges, results, 591) == ("word", 113), case,
           "slip held to edge 590 does not serve word 112")
    expect(served_at(edges, results, 709) == ("early", 224) and served_at(edges, results, 718) == ("word", 225), case,
           "slip at edge 709 does not serve an early word 224")
    expect(early_edges(edges, results) == [709] and len(edges) == LAST_WORD - 1 and results[-1] == ("word", LAST_WORD)
           and edges[-1] == model.first_take_edge(BLOCKS - 1) + WORDS - 1, case, "takes after the slips are not as planned")
    return case


def sl_low_words(rng, table):
    case = SlipCase("sl_low_words")
    skipped = {0, WORDS} | {WORDS * (w + 1) + w for w in range(1, 8)}
    edges, slips = earliest_schedule(BLOCKS, skipped)
    stream = case.add_slip_stream(rng, 0, table, edges, slips)
    results = case.results[0][1]
    expect(slips == [470, 526, 591, 656, 721, 786, 851, 916, 981], case, f"slips at {slips}")
    expect([served_at(edges, results, edge)[1] for edge in slips] == [1, 57, 114, 171, 228, 285, 342, 399, 456], case,
           "served words")
    words = case.words
    expected = [words[k] for k in range(WORDS * stream.n_frames) if k not in skipped]
    expect(kinds(results).count("word") == len(edges) == LAST_WORD + 1 - 9 and model.delivered_words(results, words) == expected, case,
           "delivered words are not the stream's words less the nine skipped")
    return case


def sl_before_e(rng, table):
    case = SlipCase("sl_before_e")

    # Slip with the takes at edges 0, 1, 2, 465 and 469, takes alone at 462 to 468, word 0 at E, and one
    # slip served in frame 1 so that the run needs slip to be read.
    planned, served_slips = model.lead_schedule(BLOCKS, [(1, 10)], close=True)
    before = [0, 1, 2] + list(range(462, 470))
    gated = [0, 1, 2, 465, 469]
    edges = before + planned
    case.add_slip_stream(rng, 0, table, edges, gated + served_slips)
    results = case.results[0][1]
    expect(kinds(results)[:len(before)] == ["ignored"] * 2 + ["held"] * 9, case, "takes before E")
    expect(results[len(before)] == ("word", 0) and served_at(edges, results, served_slips[0]) == ("word", 67), case,
           "word 0 at E or the served slip")
    expect(early_edges(edges, results) == before[2:], case, "early takes after E")

    # In the second stream the slip at E comes without a take, and frame 0 runs one edge late.
    start = GAP
    planned = [edge + 1 if edge < model.planned_take_edge(1, 0) else edge for edge in model.lead_schedule(BLOCKS, [])[0]]
    edges = [2, 469] + planned
    case.add_slip_stream(rng, start, table, edges, [2, 469])
    case.slip_range(start + model.FIRST_TAKE, start + model.FIRST_TAKE)
    case.slip_range(start + 3, start + 461)
    results = case.results[1][1]
    expect(edges[2] == 471 and results[2] == ("word", 0) and early_edges(edges, results) == [2, 469], case,
           "second stream")
    return case


def sl_no_take(rng, table):
    case = SlipCase("sl_no_take")

    # Slip stays high on every edge without a take, over two streams and the gaps before and between them.
    first = 300
    case.add_slip_stream(rng, first, table, model.lead_schedule(BLOCKS, [])[0], [])
    second = first + GAP
    edges, slips = model.lead_schedule(BLOCKS, [(0, 10)], close=True)
    case.add_slip_stream(rng, second, table, edges, slips)
    taken = {edge for edge, _, _ in case.takes}
    end = case.takes[-1][0] + 40
    idle = [edge for edge in range(end) if edge not in taken]
    for edge in idle:
        case.slip_range(edge, edge)
    expect(all(kind == "word" for _, results in case.results for kind in kinds(results)), case, "a take is not good")
    expect(case.results[0][1] == model.read_takes(case.results[0][0]), case, "first stream differs from no slip")
    expect(served_at(edges, case.results[1][1], 480) == ("word", 11), case, "served slip in the second stream")
    return case


def sl_word10_plan(rng, table):
    case = SlipCase("sl_word10_plan")
    edges, slips = model.lead_schedule(BLOCKS, [(0, 10)], close=True)
    case.add_slip_stream(rng, 0, table, edges, slips)
    results = case.results[0][1]
    pauses = [model.first_take_edge(f + 1) for f in range(BLOCKS - 1)]
    expect(slips == [480] and served_at(edges, results, 480) == ("word", 11) and served_at(edges, results, 481) == ("word", 12),
           case, "slip at edge 480")
    expect(all(served_at(edges, results, edge) == ("word", WORDS * (index + 1)) for index, edge in enumerate(pauses)), case,
           "pause takes")
    expect(kinds(results) == ["word"] * LAST_WORD and edges[-1] == model.planned_take_edge(BLOCKS - 1, WORDS - 2)
           and results[-1] == ("word", LAST_WORD), case, "close")
    return case


def sl_eight(rng, table):
    case = SlipCase("sl_eight")
    edges, slips = model.lead_schedule(BLOCKS, [(0, 10 + 5 * k) for k in range(8)], close=True)
    case.add_slip_stream(rng, 0, table, edges, slips)
    results = case.results[0][1]
    last_frame = [edge for edge in edges if edge >= model.planned_take_edge(BLOCKS - 1, 0)]
    expect(kinds(results) == ["word"] * (LAST_WORD + 1 - 8) and edges[-1] == model.planned_take_edge(BLOCKS - 1, WORDS - 9)
           and results[-1] == ("word", LAST_WORD) and len(last_frame) == WORDS - 8, case, "eight slips")
    return case


def sl_ninth(rng, table):
    case = SlipCase("sl_ninth")
    eight = [(0, 10 + 5 * k) for k in range(8)]
    # Ninth slip at slot 50 of frame 0, on the last pause take of frame 2 and at slot 47 of frame 2, each with
    # a take left out two frames on, and the slot 47 takes that read the next block early.
    variants = [(eight + [(0, 50)], [(3, 20)], [model.planned_take_edge(f, 47) for f in (1, 2)]),
                (eight + [(2, 55)], [(5, 20)], [model.planned_take_edge(f, 47) for f in (3, 4)]),
                (eight + [(2, 47)], [(4, 20)], [model.planned_take_edge(f, 47) for f in (2, 3)])]
    ninth = []
    for index, (slots, left_out, zeros) in enumerate(variants):
        edges, slips = model.lead_schedule(BLOCKS, slots, left_out, close=True)
        case.add_slip_stream(rng, index * GAP, table, edges, slips)
        results = case.results[index][1]
        expect(early_edges(edges, results) == zeros, case, f"variant {index}: zero words at {early_edges(edges, results)}")
        expect(results[-1] == ("word", LAST_WORD), case, f"variant {index}: last word")
        ninth.append(slips[-1])
    expect(ninth[1:] == [661, 645], case, f"ninth slips at {ninth}")
    return case


def sl_boundary(rng, table):
    case = SlipCase("sl_boundary")
    edges, slips = model.lead_schedule(BLOCKS, [(0, 10), (2, 54)], close=True)
    case.add_slip_stream(rng, 0, table, edges, slips)
    results = case.results[0][1]
    expect(slips == [480, 654] and served_at(edges, results, 654) == ("word", 168), case, "slip into block 3")
    expect(kinds(results) == ["word"] * (LAST_WORD - 1), case, "all good")

    # The same slip taken on plan at edge 652 reads block 3 before it is complete.
    on_plan = [652 if edge == 654 else edge for edge in edges]
    case.add_slip_stream(rng, GAP, table, on_plan, [480, 652])
    results = case.results[1][1]
    expect(early_edges(on_plan, results) == [652] and served_at(on_plan, results, 652) == ("early", 168), case,
           "slip on plan at 652")
    return case


def sl_stream_start(rng, table):
    case = SlipCase("sl_stream_start")
    edges, slips = model.lead_schedule(BLOCKS, [(0, 0)], close=True)
    first = case.add_slip_stream(rng, 0, table, edges, slips)

    # The second stream opens on the first edge that the idle count allows.
    start = first.close_edge + model.IDLE_CYCLES + 1
    expect(start > edges[-1] + model.TAKE_LATENCY, case, "second stream opens before the first is taken")
    case.add_slip_stream(rng, start, table, edges, slips)
    whole = model.frame_stream(case.arrivals)
    expect(case.arrivals[whole.next_start][0] == start, case, "second stream does not open at close + 513")
    for _, results in case.results:
        expect(results[0] == ("word", 1) and kinds(results) == ["word"] * LAST_WORD, case, "word 1 at E")
    return case


def sl_core_reset(rng, table):
    case = SlipCase("sl_core_reset")
    blocks = 24
    slots = [(0, 10), (2, 20), (4, 12)]
    edges, slips = model.lead_schedule(blocks, slots)

    # rst_n from a slip take in frame 5 for 800 cycles; the hub goes on with its takes and slips, and
    # makes a slip take in the first cycle after the reset and two more before the next stream.
    case.reset_assert = model.planned_take_edge(5, 30)
    case.reset_release = case.reset_assert + 800
    hub = [arrival for arrival in sparse(rng, blocks, 0) if arrival[0] < case.reset_release]
    before = model.frame_stream([arrival for arrival in hub if arrival[0] < case.reset_assert])
    kept = [edge for edge in edges if edge < case.reset_assert]
    case.arrivals = list(hub)
    case.add_stream(0, before, words_of(before, table, table))
    # Words due after rst_n falls are never shown, so those takes are judged as takes without a stream.
    shown = case.reset_assert - model.TAKE_LATENCY
    for edge, (kind, word) in zip(kept, model.read_takes(kept, slips)):
        case.takes.append((edge, 0 if edge < shown else cases.SILENT, word if edge < shown else 0))
    case.slips += [(edge, edge) for edge in slips if edge < case.reset_assert]
    expect(kinds(model.read_takes(kept, slips)) == ["word"] * len(kept), case, "takes before the reset")
    during = [edge for edge in edges if case.reset_assert <= edge < case.reset_release]
    case.takes += [(edge, cases.SILENT, 0) for edge in during]
    case.slip_range(case.reset_assert, case.reset_release - 1)
    after = [case.reset_release, case.reset_release + 1, case.reset_release + 300]
    case.takes += [(edge, cases.SILENT, 0) for edge in after]
    case.slips += [(edge, edge) for edge in after]

    # The next stream, 700 cycles after the reset, with one slip served as in sl_word10_plan.
    start = case.reset_release + 700
    edges, slips = model.lead_schedule(BLOCKS, [(0, 10)], close=True)
    case.add_slip_stream(rng, start, table, edges, slips)
    results = case.results[0][1]
    expect(served_at(edges, results, 480) == ("word", 11) and kinds(results) == ["word"] * LAST_WORD, case, "next stream")
    return case


def sl_ring_reset(rng, table):
    case = SlipCase("sl_ring_reset")

    # ring_rst_n from edge 505 until the first ring edge after 525, around the slip at slot 40 of frame 0, which
    # the hub cancels at slot 45. The ring's first cycle after the reset then starts between edges 550 and 557,
    # where every take of frame 1 slips.
    slots = [(0, 40)] + [(1, slot) for slot in range(16, 24)]
    edges, slips = model.lead_schedule(BLOCKS, slots, [(0, 45)], close=True)
    case.reset_assert = model.planned_take_edge(0, 35)
    case.reset_release = model.planned_take_edge(0, 55)
    case.add_slip_stream(rng, 0, table, edges, slips, pattern=sparse)
    results = case.results[0][1]
    expect(kinds(results) == ["word"] * len(edges) and results[-1] == ("word", LAST_WORD), case, "all good")
    expect(all(edge in slips for edge in range(550, 558)), case, "slips in the first ring cycle after the reset")
    return case


def sl_close(rng, table):
    case = SlipCase("sl_close")
    blocks = 1 + model.CLOSE_FRAMES
    last_word = WORDS * blocks - 1

    # (a) slip in frame 0 and one take left out at the end
    edges, slips = model.lead_schedule(blocks, [(0, 20)], close=True)
    case.add_slip_stream(rng, 0, table, edges, slips, arrivals=burst(rng, 1, 0))
    results = case.results[0][1]
    expect(len(edges) == 503 and edges[-1] == 1036 and results[-1] == ("word", last_word)
           and kinds(results) == ["word"] * 503, case, "(a)")

    # (b) the same slip with 56 takes in every frame: the last take reads block 9, which is never written
    edges, slips = model.lead_schedule(blocks, [(0, 20)])
    case.add_slip_stream(rng, 1200, table, edges, slips, arrivals=burst(rng, 1, 1200))
    results = case.results[1][1]
    expect(edges[-1] == 1038 and results[-1] == ("early", last_word + 1) and early_edges(edges, results) == [1038], case, "(b)")

    # (c) slip at take 10 of the last frame
    edges, slips = model.lead_schedule(blocks, [(blocks - 1, 10)], close=True)
    case.add_slip_stream(rng, 2400, table, edges, slips, arrivals=burst(rng, 1, 2400))
    results = case.results[2][1]
    expect(kinds(results) == ["word"] * 503 and results[-1] == ("word", last_word), case, "(c)")

    # (d) slip on the stream's last word, moved to edge 1038
    edges = [model.planned_take_edge(f, w) for f in range(blocks) for w in range(WORDS)]
    edges[-1] = model.first_take_edge(blocks)
    case.add_slip_stream(rng, 3600, table, edges, [edges[-1]], arrivals=burst(rng, 1, 3600))
    results = case.results[3][1]
    expect(edges[-1] == 1038 and results[-1] == ("early", last_word + 1) and early_edges(edges, results) == [1038], case, "(d)")
    return case


def sl_late(rng, table):
    case = SlipCase("sl_late")
    limit = model.write_start_edge(4 + 3)

    # The reader lags to tail word 7 of block 4 at the first edge past its late limit, where the slip take
    # serves word 8; the hub then catches up one word ahead and leaves out one take at the end.
    lagging = [model.planned_take_edge(f, w) for f in range(4) for w in range(WORDS)]
    lagging += [model.planned_take_edge(4, w) for w in range(7)] + [limit + 1]
    edges = lead_after(lagging, 4 * WORDS + 9, 1, LAST_WORD)
    case.add_slip_stream(rng, 0, table, edges, [limit + 1])
    results = case.results[0][1]
    expect(limit + 1 == 783 and served_at(edges, results, 783) == ("word", 4 * WORDS + 8), case, "slip at 783")
    expect(kinds(results) == ["word"] * len(edges) and not flags_of(edges, results), case, "a flag in the slipped stream")

    # The plain take at the same edge reads word 7 too late.
    plain = lead_after(lagging, 4 * WORDS + 8, 0, LAST_WORD)
    case.add_slip_stream(rng, GAP, table, plain, [])
    results = case.results[1][1]
    expect(served_at(plain, results, 783) == ("word", 4 * WORDS + 7) and flags_of(plain, results) == {"out_overrun"}, case,
           "plain take at 783")
    return case


def main(argv):
    parser = argparse.ArgumentParser(description="Writes the slip revision's testbench vector files")
    parser.add_argument("--out", default=str(cases.HERE), help="folder for the hex files")
    parser.add_argument("--seed", type=int, default=20261221)
    args = parser.parse_args(argv)
    folder = Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)
    rng = random.Random(args.seed)
    table = vector_table()

    tests = [sl_word55, sl_low_words, sl_before_e, sl_no_take, sl_word10_plan, sl_eight, sl_ninth, sl_boundary,
             sl_stream_start, sl_core_reset, sl_ring_reset, sl_close, sl_late]
    for test in tests:
        case = test(rng, table)
        case.check_slips()
        write_case(folder, case)
        spans = write_slips(folder, case)
        print(f"{case.name}: {len(case.arrivals)} symbols, {len(case.takes)} takes, {spans} slip spans, "
              f"streams {[(s[0], s[1], s[2]) for s in case.streams]}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
