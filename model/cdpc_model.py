import math
from collections import deque
from typing import NamedTuple

import numpy as np

# SIZES AND TIMING
FFT_POINTS = 64
IFFT_POINTS = 128
BLOCK_SYMBOLS = 56
TAIL_SAMPLES = 16
NEW_SAMPLES = IFFT_POINTS - TAIL_SAMPLES
WORDS_PER_FRAME = NEW_SAMPLES // 2
FRAME_CYCLES = 64
FIFO_DEPTH = 16
CLOSE_FRAMES = 8
IDLE_CYCLES = 512

FIRST_DRAW = 9                  # D0
FIRST_TAKE = 470                # E
TAKE_LATENCY = 8
ENGINE_LATENCY = 320
WRITE_START = 334               # writer starts block 0
WRITE_DONE = 461                # last sample of block 0 written
RESPONSE_DELAY = 8              # pulse centre, in samples

# RAIL WIDTHS
SYMBOL_BITS = 6
FFT_BITS = 16
COEF_BITS = 16
IFFT_BITS = 20
SUM_BITS = 21
SAMPLE_BITS = 12

UNITY = 1 << 14                 # Q1.14
FFT_INPUT_SCALE = 8
HALVED_STAGES = 3


class RailOverflow(ArithmeticError):
    pass


# INTEGER HELPERS
def bitrev(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def round_half_away(value):
    magnitude = math.floor(abs(value) + 0.5)
    return int(magnitude) if value >= 0 else -int(magnitude)


def check_rail(values, bits, where, peaks=None, point=None):
    """Raise RailOverflow if any value is outside a signed rail of the given width.

    With a peaks dict, the largest magnitude seen is kept under the key point.
    """
    array = np.asarray(values, dtype=np.int64)
    if peaks is not None and array.size:
        peaks[point] = max(peaks.get(point, 0), int(np.abs(array).max()))
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    if array.size and (array.min() < low or array.max() > high):
        worst = int(array.max()) if array.max() > high else int(array.min())
        raise RailOverflow(f"{where}: {worst} outside the {bits}-bit rail")


# PORT WORDS
def pack_symbol(i, q):
    return ((i & 0x3F) << 6) | (q & 0x3F)


def unpack_symbol(word):
    return signed(word >> 6, 6), signed(word, 6)


def pack_sample(i, q):
    return ((i & 0xFFF) << 12) | (q & 0xFFF)


def unpack_sample(word):
    return signed(word >> 12, 12), signed(word, 12)


def pack_pair16(i, q):
    """{I[15:0], Q[15:0]}, as COEF_* and GAIN_* registers and cfg_wdata hold them."""
    return ((i & 0xFFFF) << 16) | (q & 0xFFFF)


def unpack_pair16(word):
    return signed(word >> 16, 16), signed(word, 16)


def pack_engine_sample(i, q):
    """{I[19:0], Q[19:0]} as out_sample shows it."""
    return ((i & 0xFFFFF) << 20) | (q & 0xFFFFF)


# TWIDDLES AND PRODUCTS
def twiddle(e, M, inverse=False):
    """Q1.14 twiddle W_M^e, exp(-j 2 pi e/M) forward and exp(+j 2 pi e/M) inverse."""
    angle = 2.0 * math.pi * e / M
    wr = round_half_away(UNITY * math.cos(angle))
    wi = round_half_away(UNITY * math.sin(angle))
    return (wr, wi) if inverse else (wr, -wi)


def cmul(a_re, a_im, w_re, w_im):
    """Complex product by a Q1.14 factor, each rail rounded as (p + 2^13) >> 14."""
    half = 1 << 13
    re = (a_re * w_re - a_im * w_im + half) >> 14
    im = (a_re * w_im + a_im * w_re + half) >> 14
    return re, im


def halve(value):
    """value / 2 rounded half to even, (s >> 1) + (s[0] & s[1]), on ints or integer arrays."""
    return (value >> 1) + (value & (value >> 1) & 1)


# RADIX-2^2 DIF TRANSFORM
def _stage_plan(points):
    plan = []
    M = points
    while M >= 4:
        quarter = M // 4
        starts = np.arange(0, points, M)
        n = np.arange(M // 2)
        first_top = (starts[:, None] + n[None, :]).ravel()
        plan.append(("pair", first_top, first_top + M // 2, None))

        h = np.array([0, 1])
        k = np.arange(quarter)
        second_top = (starts[:, None, None] + h[None, :, None] * (M // 2) + k[None, None, :]).ravel()
        rotate = np.broadcast_to(h[None, :, None], (len(starts), 2, quarter)).ravel() == 1
        plan.append(("pair", second_top, second_top + quarter, rotate))

        if M // 4 >= 2:
            exponents = np.zeros(points, dtype=np.int64)
            for q, r in enumerate((0, 2, 1, 3)):
                for n2 in range(quarter):
                    exponents[starts + q * quarter + n2] = n2 * r
            plan.append(("twiddle", M, exponents, None))
        M //= 4

    if M == 2:
        top = np.arange(0, points, 2)
        plan.append(("pair", top, top + 1, None))
    return plan


_PLANS = {points: _stage_plan(points) for points in (FFT_POINTS, IFFT_POINTS)}
_TWIDDLE_TABLES = {}


def _twiddle_table(M, inverse):
    key = (M, inverse)
    if key not in _TWIDDLE_TABLES:
        table = np.array([twiddle(e, M, inverse) for e in range(M)], dtype=np.int64)
        _TWIDDLE_TABLES[key] = (table[:, 0], table[:, 1])
    return _TWIDDLE_TABLES[key]


def _transform(points, inverse, halved_stages, bits, name, peaks):
    re = np.array([p[0] for p in points], dtype=np.int64)
    im = np.array([p[1] for p in points], dtype=np.int64)
    size = len(re)
    check_rail(re, bits, f"{name} input")
    check_rail(im, bits, f"{name} input")

    stage = 0
    for kind, first, second, extra in _PLANS[size]:
        if kind == "twiddle":
            wr_table, wi_table = _twiddle_table(first, inverse)
            wr = wr_table[second]
            wi = wi_table[second]
            half = 1 << 13
            re, im = (re * wr - im * wi + half) >> 14, (re * wi + im * wr + half) >> 14
            where = f"{name} twiddle after stage {stage}"
        else:
            stage += 1
            a_re, a_im = re[first], im[first]
            b_re, b_im = re[second], im[second]
            if extra is not None:
                # rot = -j forward, +j inverse
                sign = 1 if inverse else -1
                r_re = np.where(extra, -sign * b_im, b_re)
                r_im = np.where(extra, sign * b_re, b_im)
                b_re, b_im = r_re, r_im
            sums = (a_re + b_re, a_im + b_im)
            diffs = (a_re - b_re, a_im - b_im)
            if stage <= halved_stages:
                sums = tuple(halve(s) for s in sums)
                diffs = tuple(halve(d) for d in diffs)
            re = re.copy()
            im = im.copy()
            re[first], im[first] = sums
            re[second], im[second] = diffs
            where = f"{name} stage {stage}"
        check_rail(re, bits, where, peaks, name.lower())
        check_rail(im, bits, where, peaks, name.lower())

    return list(zip(re.tolist(), im.tolist()))


def fft64(points, peaks=None):
    """64-point FFT of 16-bit (re, im) points, unscaled; position j holds bin bitrev6(j)."""
    if len(points) != FFT_POINTS:
        raise ValueError("fft64 takes 64 points")
    return _transform(points, False, 0, FFT_BITS, "FFT", peaks)


def ifft128(bins, peaks=None):
    """128-point IFFT of 20-bit bins in natural order, stages 1 to 3 halved; position j holds sample bitrev7(j)."""
    if len(bins) != IFFT_POINTS:
        raise ValueError("ifft128 takes 128 bins")
    return _transform(bins, True, HALVED_STAGES, IFFT_BITS, "IFFT", peaks)


def positions_to_natural(values, bits):
    return [values[bitrev(n, bits)] for n in range(len(values))]


# ENGINE
def weight(spectrum, table, peaks=None):
    """Extend the natural-order 64-bin spectrum to 128 bins and multiply bin m by C[m]."""
    check_rail([c for pair in table for c in pair], COEF_BITS, "coefficient")
    weighted = [cmul(*spectrum[m % FFT_POINTS], *table[m]) for m in range(IFFT_POINTS)]
    check_rail([v for pair in weighted for v in pair], IFFT_BITS, "weighting", peaks, "weighting")
    return weighted


def engine_block(symbols64, table, peaks=None):
    """One engine block: 64 (I6, Q6) points and 128 (ci, cq) Q1.14 bins to 128 (yi, yq) in output position order."""
    if len(symbols64) != FFT_POINTS or len(table) != IFFT_POINTS:
        raise ValueError("engine_block takes 64 points and a 128-entry table")
    check_rail([v for pair in symbols64 for v in pair], SYMBOL_BITS, "symbol")
    points = [(FFT_INPUT_SCALE * i, FFT_INPUT_SCALE * q) for i, q in symbols64]
    spectrum = positions_to_natural(fft64(points, peaks), 6)
    return ifft128(weight(spectrum, table, peaks), peaks)


def engine_block_natural(symbols64, table, peaks=None):
    """engine_block in sample order."""
    return positions_to_natural(engine_block(symbols64, table, peaks), 7)


# SYMBOL INPUT AND FRAMING
def draw_edge(frame, index):
    return FIRST_DRAW + FRAME_CYCLES * frame + index


def frame_end_edge(frame):
    return FIRST_DRAW + FRAME_CYCLES * frame + FRAME_CYCLES - 1


class Stream(NamedTuple):
    blocks_x: list             # per frame, 64 (I, Q) points
    blocks_y: list
    n_frames: int              # closing frames included
    close_edge: object         # last edge of the eighth empty frame, None if not closed
    in_underrun: bool
    in_overrun: bool
    rate_breach: bool
    placement: list            # per arrival, (frame, index) or None when not drawn
    events: list               # (edge, flag name) in order
    next_start: object         # arrival index that opens the next stream, or None


def frame_stream(arrivals, n_frames=None):
    """Block former for one stream.

    arrivals holds (edge, sym_x, sym_y) with the stream's first symbol at edge 0 and at
    most one symbol per edge. With n_frames set, modelling stops after that many frames
    even if the stream is still open. Symbols still in the FIFO at the close, symbols
    sampled while the stream is open after 512 idle cycles (and every later one up to the
    close), and symbols sampled after the close and before 512 idle cycles, are dropped
    with rate_breach. The first later symbol opens the next stream; its index is returned
    as next_start.
    """
    arrivals = list(arrivals)
    if not arrivals or arrivals[0][0] != 0:
        raise ValueError("the first arrival must be at edge 0")
    for (edge, _, _), (later, _, _) in zip(arrivals, arrivals[1:]):
        if later <= edge:
            raise ValueError("arrival edges must be strictly increasing")
    for _, sym_x, sym_y in arrivals:
        check_rail(list(sym_x) + list(sym_y), SYMBOL_BITS, "symbol")

    zero = (0, 0)
    blocks_x, blocks_y, drew = [], [], []
    placement = [None] * len(arrivals)
    events = []
    fifo = deque()
    dry_draw_seen = False
    stale = False
    close_edge = None
    pending = None
    next_arrival = 0
    edge = 0

    # EDGE LOOP
    while True:
        frame, slot = divmod(edge - FIRST_DRAW, FRAME_CYCLES)
        if edge >= FIRST_DRAW and slot == 0:
            if n_frames is not None and frame >= n_frames:
                break
            blocks_x.append([zero] * FRAME_CYCLES)
            blocks_y.append([zero] * FRAME_CYCLES)
            drew.append(False)

        occupancy = len(fifo)

        if edge >= FIRST_DRAW and slot < BLOCK_SYMBOLS:
            if fifo:
                index = fifo.popleft()
                _, sym_x, sym_y = arrivals[index]
                blocks_x[frame][slot] = tuple(sym_x)
                blocks_y[frame][slot] = tuple(sym_y)
                placement[index] = (frame, slot)
                drew[frame] = True
                if dry_draw_seen:
                    events.append((edge, "in_underrun"))
            else:
                dry_draw_seen = True

        # The write sees the occupancy before this edge's draw, so a full FIFO drops the
        # symbol even when a draw frees an entry at the same edge.
        if pending is not None:
            if occupancy >= FIFO_DEPTH:
                events.append((edge, "in_overrun"))
            else:
                fifo.append(pending)
            pending = None

        # A symbol after 512 idle cycles is the hub restarting on its own count while this
        # stream is still open, so it and every later one are dropped until the close.
        if next_arrival < len(arrivals) and arrivals[next_arrival][0] == edge:
            if next_arrival > 0 and edge - arrivals[next_arrival - 1][0] > IDLE_CYCLES:
                stale = True
            if stale:
                events.append((edge, "rate_breach"))
            else:
                pending = next_arrival
            next_arrival += 1

        if edge >= FIRST_DRAW and slot == FRAME_CYCLES - 1 and frame + 1 >= CLOSE_FRAMES:
            if not any(drew[frame + 1 - CLOSE_FRAMES:frame + 1]):
                close_edge = edge
                break
        edge += 1

    # AFTER THE CLOSE
    next_start = None
    if close_edge is not None:
        stranded = list(fifo) + ([pending] if pending is not None else [])
        for _ in stranded:
            events.append((close_edge, "rate_breach"))
        last_busy = close_edge
        for index in range(next_arrival, len(arrivals)):
            arrival_edge = arrivals[index][0]
            if arrival_edge - last_busy > IDLE_CYCLES:
                next_start = index
                break
            events.append((arrival_edge, "rate_breach"))
            last_busy = arrival_edge

    flags = {name for _, name in events}
    return Stream(blocks_x, blocks_y, len(blocks_x), close_edge,
                  "in_underrun" in flags, "in_overrun" in flags, "rate_breach" in flags,
                  placement, events, next_start)


def burst_arrivals(symbols_x, symbols_y, start=0):
    """56 consecutive symbols, then 8 idle cycles."""
    return [(start + FRAME_CYCLES * (k // BLOCK_SYMBOLS) + k % BLOCK_SYMBOLS, sx, sy)
            for k, (sx, sy) in enumerate(zip(symbols_x, symbols_y))]


def sparse_arrivals(symbols_x, symbols_y, start=0):
    """7 symbols in every 8 cycles."""
    return [(start + 8 * (k // 7) + k % 7, sx, sy)
            for k, (sx, sy) in enumerate(zip(symbols_x, symbols_y))]


# OVERLAP-ADD AND OUTPUT
def decode_gain(register):
    return unpack_pair16(register)


def output_samples(blocks, tables, gain, peaks=None):
    """One polarization: 12-bit (I, Q) samples in stream order, 112 per block."""
    if len(tables) != len(blocks):
        raise ValueError("one table per block")
    gain_i, gain_q = decode_gain(gain)
    samples = []
    previous = None
    for block, table in zip(blocks, tables):
        current = engine_block_natural(block, table, peaks)
        for n in range(NEW_SAMPLES):
            sum_i, sum_q = current[n]
            if n < TAIL_SAMPLES and previous is not None:
                sum_i += previous[NEW_SAMPLES + n][0]
                sum_q += previous[NEW_SAMPLES + n][1]
            check_rail([sum_i, sum_q], SUM_BITS, "overlap-add", peaks, "overlap-add")
            out_i, out_q = apply_gain(sum_i, sum_q, gain_i, gain_q)
            samples.append((clip(out_i), clip(out_q)))
        previous = current
    return samples


def apply_gain(sum_i, sum_q, gain_i, gain_q):
    """Overlap-add sum times the Q1.14 gain, rounded to the output scale and not yet clipped."""
    out_i = (sum_i * gain_i - sum_q * gain_q + (1 << 14)) >> 15
    out_q = (sum_i * gain_q + sum_q * gain_i + (1 << 14)) >> 15
    return out_i, out_q


def clip(value):
    low = -(1 << (SAMPLE_BITS - 1))
    high = (1 << (SAMPLE_BITS - 1)) - 1
    return min(max(value, low), high)


def tile_words(blocks_x, blocks_y, tables_x, tables_y, gain_x=0x40000000, gain_y=0x40000000, peaks=None):
    """Output words, 56 per frame, as (smp_x0, smp_x1, smp_y0, smp_y1) 24-bit port values."""
    if len(blocks_x) != len(blocks_y):
        raise ValueError("X and Y need the same number of blocks")
    samples_x = output_samples(blocks_x, tables_x, gain_x, peaks)
    samples_y = output_samples(blocks_y, tables_y, gain_y, peaks)
    words = []
    for w in range(len(samples_x) // 2):
        words.append((pack_sample(*samples_x[2 * w]), pack_sample(*samples_x[2 * w + 1]),
                      pack_sample(*samples_y[2 * w]), pack_sample(*samples_y[2 * w + 1])))
    return words


# WORD TIMING
def planned_take_edge(frame, word):
    return FIRST_TAKE + FRAME_CYCLES * frame + word


def write_start_edge(block):
    return WRITE_START + FRAME_CYCLES * block


def write_done_edge(block):
    return WRITE_DONE + FRAME_CYCLES * block


def first_take_edge(block):
    """First edge at which the slip revision's hub may take a word of the block."""
    return max(FIRST_TAKE, write_done_edge(block) + 1)


def pulse_centre_word(frame, index):
    """Stream word index (56 per frame) whose earlier sample is the pulse centre of the symbol drawn at (frame, index)."""
    return WORDS_PER_FRAME * frame + index + RESPONSE_DELAY // 2


def word_frame(word):
    """(frame, word in frame) of a stream word index."""
    return divmod(word, WORDS_PER_FRAME)


# TAKES
def read_takes(edges, slips=(), blocks=None):
    """What each take does, for takes at the given edges of one stream, in order.

    Edges count from the stream's edge 0 and are negative before it opens (after a core
    reset). A take at edge 0 or 1 is ("ignored", None): no flag, no advance. A take before
    the stream or at edges 2 to 469 is ("held", None): zero word and out_underrun, the reader
    stays at word 0. From edge 470 every take reads the next word and advances, as
    ("word", w) when its block is complete and ("early", w) when not, which gives a zero
    word and out_underrun.

    slips holds the edges at which slip is high. A slip counts only with a take from edge
    470 on: the reader then discards its word and the take is served from the next one, so
    it advances by two. With blocks set, the stream writes only blocks 0 to blocks - 1, and
    a take served from a later block is early at any edge, with or without a slip.
    """
    slips = set(slips)
    results = []
    word = 0
    last = None
    for edge in edges:
        if last is not None and edge <= last:
            raise ValueError("take edges must be strictly increasing")
        last = edge
        if 0 <= edge < 2:
            results.append(("ignored", None))
        elif edge < FIRST_TAKE:
            results.append(("held", None))
        else:
            if edge in slips:
                word += 1
            block = word // WORDS_PER_FRAME
            written = blocks is None or block < blocks
            results.append(("word" if written and edge > write_done_edge(block) else "early", word))
            word += 1
    return results


def take_flags(edge, result):
    """Sticky flags that one read_takes result sets: out_underrun, or out_overrun by the served word.

    The result must come from read_takes with the stream's block count, when the takes reach past
    its last block: without it read_takes treats every block as written, and a late take of a block
    that is never written would be flagged out_overrun, where the specification gives out_underrun alone.
    """
    kind, word = result
    if kind in ("held", "early"):
        return {"out_underrun"}
    if kind == "ignored":
        return set()
    block, offset = divmod(word, WORDS_PER_FRAME)
    if edge > write_start_edge(block + 4) or (offset < 8 and edge > write_start_edge(block + 3)):
        return {"out_overrun"}
    return set()


def delivered_words(results, words):
    """Port values that the takes present 8 cycles later, zero where no word is served."""
    zero = (0, 0, 0, 0)
    return [words[word] if kind == "word" else zero for kind, word in results]


def lead_schedule(frames, slip_slots, left_out=(), pause_takes=8, close=False):
    """Take and slip edges of a hub that keeps the planned schedule and meets the rule at block entry.

    slip_slots and left_out hold (frame, slot) pairs: a slip goes with the take of that slot,
    and a left-out slot has no take. A take may be left out only to cancel a slip, so the
    hub never runs behind the planned schedule. Takes that reach the next block are moved
    into the frame's pause, at most pause_takes of them, and the rest stay on plan. With
    close, the hub stops once the reader has passed the stream's last word, so the stream
    ends with no slip outstanding.
    """
    slip_slots = set(slip_slots)
    left_out = set(left_out)
    stream_words = WORDS_PER_FRAME * frames
    edges, slips = [], []
    word = 0
    lead = 0
    for frame in range(frames):
        takes = []
        for slot in range(WORDS_PER_FRAME):
            if (frame, slot) in left_out or (close and word >= stream_words):
                lead -= 1
                if lead < 0:
                    raise ValueError(f"take of slot {slot} in frame {frame} left out with no slip outstanding")
                continue
            slip = (frame, slot) in slip_slots
            served = word + 1 if slip else word
            if close and served >= stream_words:
                raise ValueError("slip on the stream's last word")
            takes.append((slot, slip, served))
            word = served + 1
            lead += 1 if slip else 0

        # Takes into the next block go to the pause
        reach = sum(1 for _, _, served in takes if served >= WORDS_PER_FRAME * (frame + 1))
        moved = min(reach, pause_takes)
        for index, (slot, slip, _) in enumerate(takes):
            edge = planned_take_edge(frame, slot)
            if index >= len(takes) - moved:
                edge = first_take_edge(frame + 1) + index - (len(takes) - moved)
            edges.append(edge)
            if slip:
                slips.append(edge)
    return edges, slips
