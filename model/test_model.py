#!/usr/bin/env python3
import math
import os
import subprocess
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cdpc_model as m
import coefgen

# Expected rounding noise, as mean power per complex sample. The IFFT's three halving
# stages dominate: each adds 0 or 0.5 per rail, and the four unscaled stages after them
# raise that noise 16 times in power. Twiddle and weighting products add 1/6 each.
IFFT_NOISE = 11.3               # IFFT units squared, halving 7.0 and twiddles 4.3
FFT_WEIGHTING_NOISE = 3.7       # IFFT units squared, FFT twiddles 3.3 and weighting 0.3 at the IFFT output
OUTPUT_NOISE = (IFFT_NOISE + FFT_WEIGHTING_NOISE) / 4.0 + 2.0 / 12.0
SNR_MARGIN_DB = 6.0

UNITY_GAIN = 0x40000000
RESULTS = []


def record(name, passed, detail):
    RESULTS.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")


def run(name, test):
    try:
        passed, detail = test()
    except Exception as error:
        passed, detail = False, f"{type(error).__name__}: {error}"
    record(name, passed, detail)


def as_complex(pairs):
    array = np.array(pairs, dtype=np.float64).reshape(-1, 2)
    return array[:, 0] + 1j * array[:, 1]


def snr_db(signal, error):
    return 10.0 * math.log10(np.sum(np.abs(signal) ** 2) / max(np.sum(np.abs(error) ** 2), 1e-30))


# TRANSFORM ERROR BOUNDS
def twiddle_error(points, inverse):
    worst = 0.0
    M = points
    while M >= 4:
        for e in range(M):
            wr, wi = m.twiddle(e, M, inverse)
            exact = np.exp((1j if inverse else -1j) * 2 * math.pi * e / M)
            worst = max(worst, abs((wr + 1j * wi) / m.UNITY - exact))
        M //= 4
    return worst


def error_bound(stages, magnitude, delta):
    """Worst-case error magnitude through a list of stages.

    'pair' doubles the error, 'half' keeps it and adds half an LSB per rail, and
    ('twiddle', k) adds a rounding and a twiddle error on values bounded by k times
    the input magnitude.
    """
    error = 0.0
    rounding = 0.5 * math.sqrt(2.0)
    for stage in stages:
        if stage == "pair":
            error = 2.0 * error
        elif stage == "half":
            error = error + rounding
        else:
            error = error * (1.0 + delta) + rounding + stage[1] * magnitude * delta
    return error


FFT_STAGES = ["pair", "pair", ("twiddle", 4), "pair", "pair", ("twiddle", 16), "pair", "pair"]
IFFT_STAGES = ["half", "half", ("twiddle", 1), "half", "pair", ("twiddle", 2), "pair", "pair", ("twiddle", 8), "pair"]


def random_points(rng, count, limit):
    radius = limit * np.sqrt(rng.random(count))
    angle = 2 * math.pi * rng.random(count)
    values = np.round(radius * np.exp(1j * angle))
    return [(int(v.real), int(v.imag)) for v in values]


def test_twiddles():
    checks = [
        m.twiddle(0, 64) == (16384, 0),
        m.twiddle(16, 64) == (0, -16384),
        m.twiddle(16, 64, True) == (0, 16384),
        m.twiddle(1, 8) == (11585, -11585),
        m.twiddle(3, 128, True) == (16207, 2404),
        m.round_half_away(2.5) == 3,
        m.round_half_away(-2.5) == -3,
        m.cmul(-12345, 678, 16384, 0) == (-12345, 678),
        m.cmul(3, 0, 8192, 0) == (2, 0),
        m.cmul(-3, 0, 8192, 0) == (-1, 0),
    ]
    return all(checks), f"{sum(checks)} of {len(checks)} values as specified"


def test_fft64():
    rng = np.random.default_rng(64)
    magnitude = 362.0
    bound = error_bound(FFT_STAGES, magnitude, twiddle_error(64, False))
    worst, signal, noise = 0.0, 0.0, 0.0
    inputs = [random_points(rng, 64, magnitude) for _ in range(300)]
    inputs.append([(-256, -256)] * 64)
    inputs.append([(255, -256) if n == 5 else (0, 0) for n in range(64)])
    for points in inputs:
        result = as_complex(m.positions_to_natural(m.fft64(points), 6))
        reference = np.fft.fft(as_complex(points))
        error = result - reference
        worst = max(worst, np.abs(error).max())
        signal += np.sum(np.abs(reference) ** 2)
        noise += np.sum(np.abs(error) ** 2)
    snr = 10 * math.log10(signal / noise)
    return worst <= bound, f"max error {worst:.2f} against bound {bound:.2f}, SNR {snr:.1f} dB, {len(inputs)} vectors"


def test_ifft128():
    rng = np.random.default_rng(128)
    magnitude = 23171.0
    bound = error_bound(IFFT_STAGES, magnitude, twiddle_error(128, True))
    worst, noise, count = 0.0, 0.0, 0
    inputs = [random_points(rng, 128, magnitude) for _ in range(300)]
    inputs.append([(23170, 0)] * 128)
    inputs.append([(16383, -16383) if n == 0 else (0, 0) for n in range(128)])
    for bins in inputs:
        result = as_complex(m.positions_to_natural(m.ifft128(bins), 7))
        reference = np.fft.ifft(as_complex(bins)) * (128 / 8)
        error = result - reference
        worst = max(worst, np.abs(error).max())
        noise += np.sum(np.abs(error) ** 2)
        count += 128
    mean_noise = noise / count
    passed = worst <= bound and mean_noise <= 2 * IFFT_NOISE
    return passed, (f"max error {worst:.2f} against bound {bound:.2f}, mean error power {mean_noise:.1f} "
                    f"against {IFFT_NOISE} expected, {len(inputs)} vectors")


def test_position_order():
    table = [(16384, 0)] * 128
    symbols = [(0, 0)] * 64
    symbols[5] = (20, -7)
    positions = m.engine_block(symbols, table)
    found = [j for j, value in enumerate(positions) if abs(value[0]) + abs(value[1]) > 100]
    expected = [m.bitrev(10, 7)]
    return found == expected, f"impulse at sample 10 found at position {found}, expected {expected}"


# REFERENCE CONVOLUTION
def quantized_response(table):
    """IDFT128 of the table as floats, on signed time -64 to 63."""
    taps = np.fft.ifft(as_complex(table)) / m.UNITY
    return np.concatenate([taps[64:], taps[:64]]), -64


def reference_output(stream, polarization, table):
    """64 (s_up * h), the unity-gain output that the data path scales to."""
    response, first = quantized_response(table)
    length = m.NEW_SAMPLES * stream.n_frames
    output = np.zeros(length, dtype=np.complex128)
    blocks = stream.blocks_x if polarization == "x" else stream.blocks_y
    for frame, block in enumerate(blocks):
        for index in range(m.BLOCK_SYMBOLS):
            symbol = complex(*block[index])
            if symbol == 0:
                continue
            start = m.NEW_SAMPLES * frame + 2 * index + first
            low = max(start, 0)
            high = min(start + len(response), length)
            output[low:high] += 64.0 * symbol * response[low - start:high - start]
    return output


def tile_output(stream, table_x, table_y):
    words = m.tile_words(stream.blocks_x, stream.blocks_y,
                         [table_x] * stream.n_frames, [table_y] * stream.n_frames,
                         UNITY_GAIN, UNITY_GAIN)
    samples_x, samples_y = [], []
    for x0, x1, y0, y1 in words:
        samples_x += [m.unpack_sample(x0), m.unpack_sample(x1)]
        samples_y += [m.unpack_sample(y0), m.unpack_sample(y1)]
    return as_complex(samples_x), as_complex(samples_y), words


def expected_snr(reference):
    signal = np.mean(np.abs(reference) ** 2)
    return 10 * math.log10(signal / OUTPUT_NOISE)


def dr1_compare(stream, table_x, table_y):
    """SNR of the tile model against linear convolution, and the bound it must meet."""
    out_x, out_y, _ = tile_output(stream, table_x, table_y)
    ref_x = reference_output(stream, "x", table_x)
    ref_y = reference_output(stream, "y", table_y)
    reference = np.concatenate([ref_x, ref_y])
    result = np.concatenate([out_x, out_y])
    clipped = int(np.sum((np.abs(result.real) >= 2047) | (np.abs(result.imag) >= 2047)))
    return snr_db(reference, result - reference), expected_snr(reference) - SNR_MARGIN_DB, clipped


def impulse_stream():
    positions = [0, 23, 52, 56 + 30, 2 * 56 + 2, 2 * 56 + 54, 3 * 56 + 10, 3 * 56 + 55, 4 * 56 + 53]
    count = 5 * 56
    symbols_x = [(0, 0)] * count
    symbols_y = [(0, 0)] * count
    for n, k in enumerate(positions):
        symbols_x[k] = (31, -32) if n % 2 else (-32, 17)
        symbols_y[k] = (-29, 31) if n % 2 else (31, 31)
    return m.frame_stream(m.burst_arrivals(symbols_x, symbols_y)), positions


def random_stream(seed, frames):
    rng = np.random.default_rng(seed)
    count = frames * m.BLOCK_SYMBOLS
    symbols = rng.integers(-32, 32, size=(2, count, 2)).tolist()
    symbols_x = [tuple(s) for s in symbols[0]]
    symbols_y = [tuple(s) for s in symbols[1]]
    return m.frame_stream(m.burst_arrivals(symbols_x, symbols_y))


def test_dr1_impulse():
    table = coefgen.coefficients()
    stream, positions = impulse_stream()
    snr, bound, clipped = dr1_compare(stream, table, table)

    out_x, _, _ = tile_output(stream, table, table)
    misplaced = []
    for k in positions:
        frame, index = divmod(k, m.BLOCK_SYMBOLS)
        centre = 2 * m.pulse_centre_word(frame, index)
        window = np.abs(out_x[centre - 6:centre + 7])
        if int(np.argmax(window)) != 6:
            misplaced.append(k)
    passed = snr >= bound and not misplaced
    return passed, (f"SNR {snr:.1f} dB against bound {bound:.1f} dB, {stream.n_frames} blocks, "
                    f"{len(positions)} impulses, pulse centres misplaced {misplaced}")


def test_dr1_random():
    table = coefgen.coefficients()
    stream = random_stream(11, 10)
    snr, bound, clipped = dr1_compare(stream, table, table)
    return snr >= bound, f"SNR {snr:.1f} dB against bound {bound:.1f} dB, {stream.n_frames} blocks, {clipped} clipped"


def test_dr1_rejects_undelayed_table():
    table = coefgen.coefficients(delay=0)
    results = []
    for name, stream in (("impulse", impulse_stream()[0]), ("random", random_stream(11, 10))):
        snr, bound, _ = dr1_compare(stream, table, table)
        results.append((name, snr, bound))
    passed = all(snr < bound for _, snr, bound in results)
    detail = ", ".join(f"{name} SNR {snr:.1f} dB against bound {bound:.1f} dB" for name, snr, bound in results)
    return passed, f"check fails as it must without the 8-sample delay: {detail}"


# BOUNDS
def corner(weight, direction):
    """Corner value, -32 or 31, that moves weight times it furthest in the direction (+1 or -1)."""
    return -32 if (weight > 0) == (direction < 0) else 31


def worst_case_symbols(table, centre, rail="i", direction=-1):
    """Corner symbols that drive one rail of one output sample as far as they can in the direction."""
    response, first = quantized_response(table)
    symbols = []
    for index in range(64):
        tap = centre - 2 * index - first
        if index >= m.BLOCK_SYMBOLS or not 0 <= tap < len(response):
            symbols.append((0, 0))
            continue
        value = response[tap]

        # I = si Re(h) - sq Im(h), Q = si Im(h) + sq Re(h)
        if rail == "i":
            symbols.append((corner(value.real, direction), corner(-value.imag, direction)))
        else:
            symbols.append((corner(value.imag, direction), corner(value.real, direction)))
    return symbols


def linear_rail(table, symbols, centre, rail):
    """Unity-gain output rail of one sample from the table's response, before any rounding or clip."""
    response, first = quantized_response(table)
    total = 0.0
    for index, (si, sq) in enumerate(symbols):
        tap = centre - 2 * index - first
        if 0 <= tap < len(response):
            total += 64.0 * complex(si, sq) * response[tap]
    return total.real if rail == "i" else total.imag


def corner_extremes(table, centre):
    """Largest excursion past the clip by corner symbols on one sample: (excess, value, rail, symbols)."""
    low = -(1 << (m.SAMPLE_BITS - 1))
    high = (1 << (m.SAMPLE_BITS - 1)) - 1
    worst = None
    for rail in ("i", "q"):
        for direction in (-1, 1):
            symbols = worst_case_symbols(table, centre, rail, direction)
            value = linear_rail(table, symbols, centre, rail)
            excess = low - value if direction < 0 else value - high
            if worst is None or excess > worst[0]:
                worst = (excess, value, rail, symbols)
    return worst


def test_bounds():
    rng = np.random.default_rng(7)
    peaks = {}
    tables = [coefgen.coefficients(), coefgen.coefficients(delay=0), coefgen.coefficients(dispersion=0.0)]
    phases = np.exp(2j * math.pi * rng.random(128))
    tables.append([(int(round(16383 * p.real)), int(round(16383 * p.imag))) for p in phases])

    blocks = [[tuple(s) for s in rng.integers(-32, 32, size=(64, 2)).tolist()] for _ in range(60)]
    for block in blocks:
        block[56:] = [(0, 0)] * 8
    blocks.append([(-32, -32)] * 56 + [(0, 0)] * 8)
    blocks.append([(31, -32)] * 56 + [(0, 0)] * 8)
    blocks.append([((-32, 31) if n % 2 else (31, -32)) for n in range(56)] + [(0, 0)] * 8)
    blocks.append(worst_case_symbols(tables[0], 60))

    for table in tables:
        m.tile_words(blocks, blocks, [table] * len(blocks), [table] * len(blocks),
                     UNITY_GAIN, UNITY_GAIN, peaks)
    limits = {"fft": 1 << 15, "weighting": 1 << 19, "ifft": 1 << 19, "overlap-add": 1 << 20}
    detail = ", ".join(f"{point} {peaks[point]} of {limits[point]}" for point in limits)
    return all(peaks[p] < limits[p] for p in limits), f"{len(blocks) * len(tables)} blocks per polarization, peak rails: {detail}"


def test_overflow_raises():
    caught = []
    try:
        m.ifft128([((1 << 19) - 1, -(1 << 19))] * 128)
    except m.RailOverflow:
        caught.append("ifft")
    try:
        m.engine_block([(32, 0)] + [(0, 0)] * 63, [(16384, 0)] * 128)
    except m.RailOverflow:
        caught.append("symbol")
    try:
        m.fft64([(32767, 32767)] * 64)
    except m.RailOverflow:
        caught.append("fft")
    return caught == ["ifft", "symbol", "fft"], f"overflow raised for {caught}"


# FRAMING
def numbered_symbols(count):
    symbols_x = [((k % 63) - 31, (k // 63) % 63 - 31) for k in range(count)]
    symbols_y = [(-(k % 31), k % 29) for k in range(count)]
    return symbols_x, symbols_y


def placements_in_order(stream, count):
    return stream.placement == [divmod(k, m.BLOCK_SYMBOLS) for k in range(count)]


def test_burst_and_sparse():
    count = 3 * 56 + 20
    symbols_x, symbols_y = numbered_symbols(count)
    results = []
    for pattern in (m.burst_arrivals, m.sparse_arrivals):
        stream = m.frame_stream(pattern(symbols_x, symbols_y))
        frames = 4 + m.CLOSE_FRAMES
        results.append(placements_in_order(stream, count)
                       and not (stream.in_underrun or stream.in_overrun or stream.rate_breach)
                       and stream.n_frames == frames
                       and stream.close_edge == m.frame_end_edge(frames - 1)
                       and stream.blocks_x[1][7] == symbols_x[56 + 7]
                       and stream.blocks_y[3][56:] == [(0, 0)] * 8)
    return all(results), f"burst {results[0]}, 7 in 8 {results[1]}, {count} symbols"


def test_deadline():
    count = 2 * 56
    symbols_x, symbols_y = numbered_symbols(count)
    on_time = [(0, symbols_x[0], symbols_y[0])]
    on_time += [(64 * (k // 56) + k % 56 + 7, symbols_x[k], symbols_y[k]) for k in range(1, count)]
    good = m.frame_stream(on_time)
    late = on_time[:30] + [(edge + 1, sx, sy) for edge, sx, sy in on_time[30:]]
    bad = m.frame_stream(late)
    passed = (placements_in_order(good, count) and not good.in_underrun
              and bad.in_underrun and bad.blocks_x[0][30] == (0, 0) and bad.placement[30] == (0, 31))
    return passed, (f"deadline 64f+i+7 met: underrun {good.in_underrun}; one cycle late from symbol 30: "
                    f"underrun {bad.in_underrun}, symbol 30 drawn at {bad.placement[30]}")


def test_stall():
    count = 4 * 56
    symbols_x, symbols_y = numbered_symbols(count)
    arrivals = m.burst_arrivals(symbols_x, symbols_y)
    stalled = arrivals[:100] + [(edge + 12, sx, sy) for edge, sx, sy in arrivals[100:]]
    stream = m.frame_stream(stalled)
    reference = m.frame_stream(arrivals)
    first_late = stream.placement[100]
    passed = (stream.in_underrun and not stream.in_overrun
              and stream.n_frames == reference.n_frames + 1
              and first_late == (1, 100 - 56 + 5)
              and stream.blocks_x[1][44:49] == [(0, 0)] * 5)
    return passed, (f"12-cycle stall before symbol 100: underrun {stream.in_underrun}, symbol 100 at "
                    f"{first_late}, {stream.n_frames} frames against {reference.n_frames} unstalled")


def test_overrun():
    count = 200
    symbols_x, symbols_y = numbered_symbols(count)
    stream = m.frame_stream([(k, symbols_x[k], symbols_y[k]) for k in range(count)])
    drawn = [k for k in range(count) if stream.placement[k] is not None]
    dropped = count - len(drawn)
    in_order = [stream.placement[k] for k in drawn] == sorted(stream.placement[k] for k in drawn)
    first_drop = next((edge for edge, name in stream.events if name == "in_overrun"), None)
    passed = stream.in_overrun and dropped > 0 and in_order and first_drop == 73
    return passed, f"one symbol per cycle: {dropped} dropped, first drop at edge {first_drop}, drawn in order {in_order}"


def test_close_and_restart():
    count = 56
    symbols_x, symbols_y = numbered_symbols(count + 3)
    arrivals = m.burst_arrivals(symbols_x[:count], symbols_y[:count])
    close_edge = m.frame_end_edge(m.CLOSE_FRAMES)
    early = arrivals + [(close_edge + 200, symbols_x[count], symbols_y[count]),
                        (close_edge + 200 + 513, symbols_x[count + 1], symbols_y[count + 1])]
    stream = m.frame_stream(early)
    late = [close_edge + 512, close_edge + 1024, close_edge + 1024 + 513]
    edge_case = m.frame_stream(arrivals + [(edge, symbols_x[count + n], symbols_y[count + n])
                                           for n, edge in enumerate(late)])
    limited = m.frame_stream(m.burst_arrivals(*numbered_symbols(5 * 56)), n_frames=3)
    stranded = m.frame_stream(arrivals + [(close_edge - 3, symbols_x[count], symbols_y[count])])
    passed = (stream.close_edge == close_edge and stream.n_frames == 1 + m.CLOSE_FRAMES
              and stranded.close_edge == close_edge and stranded.rate_breach
              and stranded.placement[count] is None and not stranded.in_underrun
              and stream.rate_breach and stream.next_start == count + 1
              and edge_case.rate_breach and edge_case.next_start == count + 2
              and limited.n_frames == 3 and limited.close_edge is None)
    return passed, (f"close at edge {stream.close_edge}, symbol 200 cycles later breach {stream.rate_breach}, "
                    f"next stream opens at arrival {stream.next_start}; symbols at close + 512 and 512 later "
                    f"dropped, next at 513 later opens arrival {edge_case.next_start}; symbol 3 edges "
                    f"before the close breach {stranded.rate_breach}")


def test_restart_while_open():
    symbols_x, symbols_y = numbered_symbols(3 * 56)
    short = [(k, symbols_x[k], symbols_y[k]) for k in range(40)]
    last = short[-1][0]

    # The hub restarts 530 cycles after its last symbol, while the stream still has frames to close.
    restart = [(last + 530 + k, symbols_x[40 + k], symbols_y[40 + k]) for k in range(56)]
    alone = m.frame_stream(short)
    stream = m.frame_stream(short + restart)
    dropped = [edge for edge, name in stream.events if name == "rate_breach"]
    case_ok = (stream.close_edge == alone.close_edge == m.frame_end_edge(m.CLOSE_FRAMES)
               and last + 530 < stream.close_edge
               and stream.blocks_x == alone.blocks_x and stream.blocks_y == alone.blocks_y
               and all(place is None for place in stream.placement[40:])
               and dropped == [edge for edge, _, _ in restart]
               and not stream.in_underrun and stream.next_start is None)

    # 511 idle cycles keep a symbol on the grid as a late one, 512 drop it.
    boundary = short[:30] + [(29 + 512, symbols_x[30], symbols_y[30]), (29 + 512 + 513, symbols_x[31], symbols_y[31])]
    edge_case = m.frame_stream(boundary)
    boundary_ok = (edge_case.placement[30] == (8, 29 + 512 + 2 - m.draw_edge(8, 0))
                   and edge_case.in_underrun and edge_case.placement[31] is None
                   and edge_case.events[-1] == (29 + 512 + 513, "rate_breach")
                   and edge_case.close_edge == m.frame_end_edge(8 + m.CLOSE_FRAMES))
    return case_ok and boundary_ok, (f"restart at last + 530 before the close at {stream.close_edge}: "
                                     f"{len(dropped)} symbols dropped, blocks unchanged {case_ok}; symbol after "
                                     f"511 idle drawn at {edge_case.placement[30]}, after 512 dropped {boundary_ok}")


def test_latest_close():
    # The hub runs 15 symbols ahead so that its last symbol, at edge 64F - 15, is drawn at point 0 of frame F.
    symbols_x, symbols_y = numbered_symbols(120)
    edges = list(range(0, 54)) + list(range(55, 114))
    arrivals = [(edge, symbols_x[k], symbols_y[k]) for k, edge in enumerate(edges)]
    stream = m.frame_stream(arrivals)
    last = edges[-1]
    gap = stream.close_edge - last
    early = m.frame_stream(arrivals + [(last + gap + 512, (1, 1), (1, 1)), (last + gap + 1025, (2, 2), (2, 2))])
    soonest = m.frame_stream(arrivals + [(last + gap + 513, (3, 3), (3, 3))])
    hub_rule = m.frame_stream(arrivals + [(last + 1113, (3, 3), (3, 3))])
    clean = not (stream.in_underrun or stream.in_overrun or stream.rate_breach)
    passed = (clean and gap == 599 and stream.placement[-1] == (2, 0)
              and early.next_start == len(arrivals) + 1 and soonest.next_start == len(arrivals)
              and hub_rule.next_start == len(arrivals))
    return passed, (f"last symbol at edge {last} drawn at {stream.placement[-1]}, close at {stream.close_edge} "
                    f"({gap} cycles later); a restart {gap + 512} cycles after it is dropped, one at "
                    f"{gap + 513} opens, and so does one at 1113")


# TAKES
def test_early_takes():
    edges = [-300, -1, 0, 1, 2, 3, 300, 461, 462] + list(range(465, 476))
    results = m.read_takes(edges)
    held = [edge for edge, (kind, _) in zip(edges, results) if kind == "held"]
    ignored = [edge for edge, (kind, _) in zip(edges, results) if kind == "ignored"]
    words = [word for kind, word in results if kind == "word"]
    held_ok = held == [-300, -1, 2, 3, 300, 461, 462, 465, 466, 467, 468, 469] and ignored == [0, 1]
    words_ok = words == list(range(6)) and results[edges.index(470)] == ("word", 0)

    # An extra take while frame 1 is taken on its earliest edges finds block 2 incomplete and is used up.
    schedule = [m.planned_take_edge(0, w) for w in range(56)]
    schedule += [m.write_done_edge(1) + 1 + w for w in range(56)]
    extra = schedule[-1] + 1
    schedule += [extra] + [m.planned_take_edge(2, w) for w in range(56)]
    ahead = m.read_takes(schedule)
    extra_result = ahead[112]
    after = ahead[113:]
    ahead_ok = (all(kind == "word" for kind, _ in ahead[:112]) and extra_result == ("early", 112)
                and [word for _, word in after] == list(range(113, 169))
                and [kind for kind, _ in after] == ["word"] * 55 + ["early"])

    # The sustained workload's planned takes are unchanged.
    planned = [m.planned_take_edge(f, w) for f in range(48) for w in range(56)]
    workload_ok = m.read_takes(planned) == [("word", k) for k in range(len(planned))]
    return held_ok and words_ok and ahead_ok and workload_ok, (
        f"takes before the stream and at edges 2 to 469 held {held_ok}, edge 470 reads word 0 {words_ok}; "
        f"extra take at edge {extra} gives {extra_result}, later takes one word ahead {ahead_ok}; "
        f"planned schedule unchanged {workload_ok}")


# OUTPUT
def test_gain_and_swap():
    table_a = coefgen.coefficients()
    table_b = coefgen.coefficients(dispersion=0.0)
    stream = random_stream(5, 6)
    frames = stream.n_frames
    unity = m.tile_words(stream.blocks_x, stream.blocks_y, [table_a] * frames, [table_a] * frames)
    rotated = m.tile_words(stream.blocks_x, stream.blocks_y, [table_a] * frames, [table_a] * frames,
                           0x00004000, 0xC0000000)
    worst = 0
    for plain, turned in zip(unity, rotated):
        for port in range(4):
            i, q = m.unpack_sample(plain[port])
            ti, tq = m.unpack_sample(turned[port])
            expected = (-q, i) if port < 2 else (-i, -q)
            worst = max(worst, abs(ti - expected[0]), abs(tq - expected[1]))

    swapped = m.tile_words(stream.blocks_x, stream.blocks_y,
                           [table_a] * 3 + [table_b] * (frames - 3), [table_a] * frames)
    all_b = m.tile_words(stream.blocks_x, stream.blocks_y, [table_b] * frames, [table_a] * frames)
    per = m.WORDS_PER_FRAME
    swap_ok = (swapped[:3 * per] == unity[:3 * per]
               and [w[:2] for w in swapped[3 * per + 8:]] == [w[:2] for w in all_b[3 * per + 8:]]
               and [w[2:] for w in swapped] == [w[2:] for w in unity])
    return worst <= 1 and swap_ok, f"gain j on X and -1 on Y within {worst} LSB, table swap at block 3 {swap_ok}"


def test_packing():
    values = [(-2048, 2047), (-1, 0), (5, -6)]
    ok = all(m.unpack_sample(m.pack_sample(i, q)) == (i, q) for i, q in values)
    ok = ok and m.pack_sample(-1, 0) == 0xFFF000 and m.pack_symbol(-32, 31) == 0x81F
    ok = ok and m.unpack_symbol(0x81F) == (-32, 31) and m.unpack_pair16(0xC0004000) == (-16384, 16384)
    return ok, "sample, symbol and register words round-trip"


# COEFFICIENTS
def test_coefficients():
    table = coefgen.coefficients()
    magnitude = max(math.hypot(ci, cq) for ci, cq in table)
    rail = max(max(abs(ci), abs(cq)) for ci, cq in table)
    energy = coefgen.energy_captured()
    passed = magnitude <= 16384 and rail <= 16384 and magnitude >= 16382 and energy >= 0.99
    return passed, (f"max |C| {magnitude:.2f}, max rail {rail}, energy in 17 taps {100 * energy:.3f}% "
                    f"at {coefgen.DEFAULTS['dispersion']:.0f} ps/nm")


def test_corner_headroom():
    table = coefgen.coefficients()
    low = -(1 << (m.SAMPLE_BITS - 1))
    high = (1 << (m.SAMPLE_BITS - 1)) - 1
    found = {}
    for name, centre in (("even", 60), ("odd", 61)):
        excess, value, rail, symbols = corner_extremes(table, centre)
        block = symbols[:m.BLOCK_SYMBOLS] + [(0, 0)] * 8
        side = 0 if rail == "i" else 1

        # Data path, before and after the clip
        sums = m.engine_block_natural(block, table)[centre]
        unclipped = m.apply_gain(*sums, *m.decode_gain(UNITY_GAIN))[side]
        word = m.tile_words([block], [block], [table], [table])[centre // 2][centre % 2]
        port = m.unpack_sample(word)[side]
        found[name] = {
            "excess": excess, "value": value, "rail": rail.upper(), "unclipped": unclipped, "port": port,
            "clipped": port == (low if value < 0 else high),
            "window": [symbols[k] for k in range(m.BLOCK_SYMBOLS) if 0 <= centre - 2 * k < coefgen.DEFAULTS["taps"]],
        }

    # Random symbols at unit gain
    rng = np.random.default_rng(60)
    blocks = [[tuple(p) for p in rng.integers(-32, 32, size=(m.BLOCK_SYMBOLS, 2)).tolist()] + [(0, 0)] * 8
              for _ in range(60)]
    rails = np.array(m.output_samples(blocks, [table] * len(blocks), UNITY_GAIN), dtype=np.float64)
    peak = int(np.abs(rails).max())
    rms = float(np.sqrt(np.mean(rails ** 2)))

    even, odd = found["even"], found["odd"]
    passed = (even["excess"] < 0 and 0 < odd["excess"] <= 8 and odd["clipped"] and peak < high
              and all(abs(f["unclipped"] - f["value"]) <= 2.0 for f in found.values()))
    return passed, (f"worst corner pattern: even sample {even['rail']} rail {even['value']:.1f} "
                    f"(data path {even['unclipped']}), odd sample {odd['rail']} rail {odd['value']:.1f} "
                    f"(data path {odd['unclipped']}, port {odd['port']}, {odd['excess']:.1f} LSB past the clip) "
                    f"from symbols {odd['window']}; random symbols over 60 frames peak {peak}, "
                    f"r.m.s. {rms:.0f} per rail")


def fiber_error(table, fiber_sign=1):
    """Error energy of the table followed by the fiber, as a fraction of the RRC pulse energy.

    The fiber is exp(+j pi lambda^2 D L f^2 / c) at the generator's default settings, with
    the exponent's sign turned for fiber_sign -1, on a 4096-point grid at two samples per
    symbol. The pulse is the RRC pulse with the table's 8-sample delay.
    """
    settings = coefgen.DEFAULTS
    grid = settings["grid"]
    sample_rate = 2.0 * settings["symbol_rate"]
    frequency = np.fft.fftfreq(grid, 1.0 / sample_rate)

    response, first = quantized_response(table)
    taps = np.zeros(grid, dtype=np.complex128)
    taps[np.arange(first, first + len(response)) % grid] = response

    dispersion = settings["dispersion"] * 1e-3      # ps/nm to s/m
    phase = math.pi * settings["wavelength"] ** 2 * dispersion * frequency ** 2 / coefgen.SPEED_OF_LIGHT
    fiber = np.exp(1j * fiber_sign * phase)
    received = np.fft.ifft(np.fft.fft(taps) * fiber)

    delay = np.exp(-2j * math.pi * frequency * settings["delay"] / sample_rate)
    pulse = np.fft.ifft(coefgen.rrc_spectrum(frequency, settings["symbol_rate"], settings["rolloff"]) * delay)
    return float(np.sum(np.abs(received - pulse) ** 2) / np.sum(np.abs(pulse) ** 2))


def test_table_inverts_fiber():
    error = fiber_error(coefgen.coefficients())
    return error < 1e-3, (f"default table, then the fiber exp(+j pi lambda^2 D L f^2 / c): error {100 * error:.4f}% "
                          f"of the RRC pulse energy, limit 0.1%")


def test_opposite_sign_table():
    table = coefgen.coefficients(fiber_sign=-1)
    opposite = fiber_error(table, -1)
    reference = fiber_error(table)
    return opposite < 1e-3 and reference > 1e-2, (
        f"table for the opposite sign: error {100 * opposite:.4f}% through exp(-j pi lambda^2 D L f^2 / c), "
        f"{100 * reference:.1f}% through exp(+j pi lambda^2 D L f^2 / c)")


def test_coefgen_command():
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "coefgen.py")
    lines = subprocess.run([sys.executable, script], capture_output=True, text=True, check=True).stdout.split()
    words = [int(line, 16) for line in lines if len(line) == 8]
    expected = coefgen.table_words(coefgen.coefficients())
    return words == expected and len(lines) == 128, f"{len(lines)} words printed, match {words == expected}"


# SLIP REVISION
def kinds_count(results, kind):
    return sum(1 for result_kind, _ in results if result_kind == kind)


def served(results):
    return [word for kind, word in results if kind == "word"]


def slip_words():
    """Port words of a stream of 3 data frames and 8 closing frames, under the default table."""
    table = coefgen.coefficients()
    stream = random_stream(11, 3)
    return stream, tile_output(stream, table, table)[2]


def test_slip_ignored():
    planned = [m.planned_take_edge(f, w) for f in range(4) for w in range(56)]
    alone = [edge for edge in range(700) if edge not in set(planned)]
    alone_ok = m.read_takes(planned, alone) == m.read_takes(planned)

    # Slip with takes at edges 0 and 1, before the stream (a core reset) and at edges 2 to 469.
    early = [-300, -1, 0, 1, 2, 3, 300, 461, 462, 465, 466, 467, 468, 469]
    edges = early + planned
    results = m.read_takes(edges, early)
    gated_ok = (results == m.read_takes(edges) and results[early.index(0)] == ("ignored", None)
                and results[len(early)] == ("word", 0))
    flags = [m.take_flags(edge, result) for edge, result in zip(early, results)]
    flags_ok = flags == [{"out_underrun"}] * 2 + [set()] * 2 + [{"out_underrun"}] * 10
    return alone_ok and gated_ok and flags_ok, (
        f"slip without take on {len(alone)} edges changes nothing {alone_ok}; slip with {len(early)} takes before E "
        f"gated like the take, word 0 at E {gated_ok}; flags as for the takes alone {flags_ok}")


def test_slip_serves_next_word():
    stream, words = slip_words()
    planned = [m.planned_take_edge(f, w) for f in range(stream.n_frames) for w in range(56)]
    checks = {}

    # At E on word 0, in the body of block 0, and on each tail word of block 1.
    for skipped in [0, 10] + [56 + w for w in range(8)]:
        frame, slot = m.word_frame(skipped)
        edges, slips = m.lead_schedule(stream.n_frames, [(frame, slot)], [(stream.n_frames - 1, 55)])
        results = m.read_takes(edges, slips, stream.n_frames)
        slip_index = edges.index(slips[0])
        expected = [k for k in range(56 * stream.n_frames) if k != skipped]
        checks[skipped] = (results[slip_index] == ("word", skipped + 1)
                           and results[slip_index + 1] == ("word", skipped + 2)
                           and served(results) == expected
                           and m.delivered_words(results, words) == [words[k] for k in expected])
    tail_check = words[57] != m.tile_words(stream.blocks_x[1:2], stream.blocks_y[1:2],
                                           [coefgen.coefficients()], [coefgen.coefficients()])[1]
    passed = all(checks.values()) and tail_check
    failed = [word for word, ok in checks.items() if not ok]
    return passed, (f"slip at words 0, 10 and 56 to 63 delivers word w + 1, then w + 2, the stream's words less "
                    f"word w bit for bit, failed at {failed}; word 57 carries block 0's tail {tail_check}")


def test_slip_last_word():
    stream, words = slip_words()
    planned = [m.planned_take_edge(f, w) for f in range(stream.n_frames) for w in range(56)]

    # On the planned schedule the slip at slot 55 (edge 525) reads word 0 of block 1 a cycle early.
    on_plan = m.read_takes(planned, [planned[55]], stream.n_frames)
    plan_ok = on_plan[55] == ("early", 56) and on_plan[56] == ("word", 57)
    plan_flags = m.take_flags(planned[55], on_plan[55])

    # Moved into the pause it gives word 0 of block 1 with block 0's tail added.
    edges, slips = m.lead_schedule(stream.n_frames, [(0, 55)], [(stream.n_frames - 1, 55)])
    moved = m.read_takes(edges, slips, stream.n_frames)
    moved_ok = (slips == [m.write_done_edge(1) + 1] and moved[55] == ("word", 56)
                and m.delivered_words(moved, words)[55] == words[56]
                and served(moved) == [k for k in range(56 * stream.n_frames) if k != 55])
    return plan_ok and moved_ok and plan_flags == {"out_underrun"}, (
        f"slip on word 55 at edge {planned[55]} gives {on_plan[55]} and {sorted(plan_flags)}, reader on word 57 "
        f"{plan_ok}; at edge {slips[0]} word 56 with its tail {moved_ok}")


def test_slip_unwritten():
    # One take a cycle from E: block 1 is complete at edge 525 and block 2 at edge 589.
    edges = [m.FIRST_TAKE + k for k in range(130)]

    # Slip on word 55 at edge 525: word 55 is complete, word 56 is not.
    first = m.read_takes(edges, [525])
    first_ok = first[54] == ("word", 54) and first[55] == ("early", 56) and first[56] == ("word", 57)

    # Skipped and served words both in block 2 before its completion, then after it.
    second = m.read_takes(edges, [586, 590])
    second_ok = (second[116] == ("early", 117) and second[117] == ("early", 118)
                 and second[120] == ("word", 122) and second[121] == ("word", 123))
    flags = [sorted(m.take_flags(edge, result)) for edge, result in zip(edges[116:118], second[116:118])]
    return first_ok and second_ok and flags == [["out_underrun"]] * 2, (
        f"served word 56 at edge 525 {first[55]}, reader moves on by two {first_ok}; "
        f"skipped and served in block 2 at edge 586 {second[116]}, at 590 {second[120]} {second_ok}; flags {flags}")


def test_slip_block_entry():
    frames = 12
    planned = [m.planned_take_edge(f, w) for f in range(frames) for w in range(56)]
    summary = []
    passed = True
    for count in (1, 8):
        slots = [(0, 10 + 5 * k) for k in range(count)]
        slip_edges = [m.planned_take_edge(0, slot) for _, slot in slots]

        # Held on plan, the last take of every frame meets the next block too early.
        on_plan = m.read_takes(planned, slip_edges)
        early_plan = [index // 56 for index, (kind, _) in enumerate(on_plan) if kind == "early"]
        plan_ok = early_plan == [f for f in range(frames) for _ in range(count)]

        # With the takes that reach the next block moved into the pause, every word is good.
        edges, slips = m.lead_schedule(frames, slots)
        results = m.read_takes(edges, slips)
        pause = [edge - m.planned_take_edge(f, 0) for f in range(frames - 1)
                 for edge in edges[56 * f:56 * f + 56] if edge > m.write_done_edge(f + 1)]
        skipped = {10 + 5 * k + k for k in range(count)}
        moved_ok = (kinds_count(results, "word") == len(results) and slips == slip_edges
                    and pause == list(range(56, 56 + count)) * (frames - 1)
                    and served(results) == [k for k in range(56 * frames + count) if k not in skipped])
        passed = passed and plan_ok and moved_ok
        summary.append(f"{count} slip(s): {len(early_plan)} zero words on plan {plan_ok}, "
                       f"last {count} take(s) of each frame at slots 56 to {55 + count} all good {moved_ok}")
    return passed, "; ".join(summary)


def test_slip_ninth():
    frames = 12
    slots = [(0, 10 + 5 * k) for k in range(9)]
    edges, slips = m.lead_schedule(frames, slots)
    results = m.read_takes(edges, slips)
    early_frames = [index // 56 for index, (kind, _) in enumerate(results) if kind == "early"]
    early_slots = [index % 56 for index, (kind, _) in enumerate(results) if kind == "early"]
    # The ninth slip falls on slot 50 of frame 0, so frame 0 still ends with eight takes into block 1.
    ninth_ok = early_frames == list(range(1, frames)) and set(early_slots) == {47}

    # Ninth slip on the last pause take of frame 2 (edge 661), and on slot 47 of frame 2.
    eight = slots[:8]
    edges, slips = m.lead_schedule(frames, eight + [(2, 55)])
    pause = m.read_takes(edges, slips)
    pause_early = [edges[index] for index, (kind, _) in enumerate(pause) if kind == "early"]
    ninth_edge = slips[-1]
    pause_ok = (ninth_edge == m.first_take_edge(3) + 7 and pause_early[0] == m.planned_take_edge(3, 47)
                and len(pause_early) == frames - 3)
    edges, slips = m.lead_schedule(frames, eight + [(2, 47)])
    slot47 = m.read_takes(edges, slips)
    slot47_early = [edges[index] for index, (kind, _) in enumerate(slot47) if kind == "early"]
    slot47_ok = slot47_early[0] == m.planned_take_edge(2, 47) and len(slot47_early) == frames - 2

    # Leaving out one take in frame 3 brings the hub back to eight.
    edges, slips = m.lead_schedule(frames, slots, [(3, 0)])
    repaid = m.read_takes(edges, slips)
    repaid_frames = sorted({index for index, (kind, _) in enumerate(repaid) if kind == "early"})
    repaid_ok = len(repaid_frames) == 2 and max(repaid_frames) < 3 * 56
    return ninth_ok and pause_ok and slot47_ok and repaid_ok, (
        f"ninth slip in frame 0: one zero word with out_underrun in each of the {len(early_frames)} later frames at "
        f"slot {sorted(set(early_slots))} {ninth_ok}; ninth at edge {ninth_edge}: "
        f"first zero at {pause_early[0]} {pause_ok}; ninth in slot 47 of frame 2: first zero at {slot47_early[0]} "
        f"{slot47_ok}; a take left out in frame 3 ends them, {len(repaid_frames)} in all {repaid_ok}")


def test_slip_stream_close():
    symbols_x, symbols_y = numbered_symbols(56)
    stream = m.frame_stream(m.burst_arrivals(symbols_x, symbols_y))
    frames = stream.n_frames
    last_word = 56 * frames - 1
    passed = True
    summary = []

    # One slip in frame 0, and one at take 10 of the last frame, where k is 0 when the frame starts.
    for slot in [(0, 20), (frames - 1, 10)]:
        edges, slips = m.lead_schedule(frames, [slot])
        every = m.read_takes(edges, slips, frames)
        every_ok = (every[-1] == ("early", last_word + 1) and kinds_count(every, "early") == 1
                    and m.take_flags(edges[-1], every[-1]) == {"out_underrun"})

        # Ending with k = 0 makes 56N - 1 takes, the last on the stream's last word.
        edges, slips = m.lead_schedule(frames, [slot], close=True)
        closed = m.read_takes(edges, slips, frames)
        closed_ok = (closed[-1] == ("word", last_word) and kinds_count(closed, "word") == len(closed) == last_word
                     and edges[-1] == m.planned_take_edge(frames - 1, 54))
        passed = passed and every_ok and closed_ok
        summary.append(f"slip at {slot}: 56 takes a frame end on {every[-1]} {every_ok}, "
                       f"ending with k = 0 gives {len(closed)} takes ending on {closed[-1]} {closed_ok}")

    # A slip on the last word, moved to the first edge after block 8's completion, serves block 9.
    edges = [m.planned_take_edge(f, w) for f in range(frames) for w in range(55)]
    edges += [m.planned_take_edge(f, 55) for f in range(frames - 1)]
    edges = sorted(edges) + [m.first_take_edge(frames)]
    on_last = m.read_takes(edges, [edges[-1]], frames)
    last_ok = on_last[-1] == ("early", last_word + 1) and m.take_flags(edges[-1], on_last[-1]) == {"out_underrun"}
    try:
        m.lead_schedule(frames, [(frames - 1, 55)], close=True)
        refused = False
    except ValueError:
        refused = True
    passed = passed and last_ok and refused
    summary.append(f"slip on word {last_word} at edge {edges[-1]} gives {on_last[-1]} {last_ok}, "
                   f"hub refuses it {refused}")
    return passed, f"{frames} blocks: " + "; ".join(summary)


def test_take_past_last_block():
    # A surplus plain take at edge 1038 reads block 9 of a 9-block stream, late enough by the formula but never written.
    blocks = 9
    edges = [m.planned_take_edge(f, w) for f in range(blocks) for w in range(56)] + [m.first_take_edge(blocks)]
    results = m.read_takes(edges, (), blocks)
    formula = m.read_takes(edges)
    passed = (results[-1] == ("early", 56 * blocks) and formula[-1] == ("word", 56 * blocks)
              and m.take_flags(edges[-1], results[-1]) == {"out_underrun"} and results[:-1] == formula[:-1])
    return passed, (f"surplus take at edge {edges[-1]} gives {results[-1]} with "
                    f"{sorted(m.take_flags(edges[-1], results[-1]))}, by the write formula alone {formula[-1]}")


def test_slip_lead_bounds():
    # The hub never runs behind plan.
    try:
        m.lead_schedule(4, [], [(1, 0)])
        refused = False
    except ValueError:
        refused = True
    edges, slips = m.lead_schedule(4, [(0, 30)], [(1, 0)])
    cancelled = m.read_takes(edges, slips) == [("word", k) for k in range(56 * 4) if k != 30]

    # With 49 takes left out in frame 3 the first take of frame 4 reads tail word 7 of block 3 too late.
    lag = 49
    edges = [m.planned_take_edge(f, w) for f in range(5) for w in range(56) if not (f == 3 and w >= 56 - lag)]
    results = m.read_takes(edges)
    first = 56 * 3 + 56 - lag
    lag_ok = results[first] == ("word", 56 * 3 + 7) and m.take_flags(edges[first], results[first]) == {"out_overrun"}

    # Rule at block entry: no word of block 0 before E.
    entry_ok = (m.first_take_edge(0) == m.FIRST_TAKE and m.first_take_edge(1) == m.write_done_edge(1) + 1
                and m.read_takes([m.write_done_edge(0) + 1], [m.write_done_edge(0) + 1]) == [("held", None)])
    passed = refused and cancelled and lag_ok and entry_ok
    return passed, (f"take left out with k = 0 refused {refused}, cancelling a slip {cancelled}; k = -{lag} sets "
                    f"out_overrun at edge {edges[first]} {lag_ok}; first take of blocks 0 and 1 at edges "
                    f"{m.first_take_edge(0)} and {m.first_take_edge(1)} {entry_ok}")


def test_late_take_past_last_block():
    # A lagging take of block 9 of a 9-block stream, later than the first write of block 13 would be:
    # with the block count the block is never written, so the take is early at any edge (out_underrun
    # alone); by the write formula alone it would be a late word with out_overrun.
    blocks = 9
    edges = [m.planned_take_edge(f, w) for f in range(blocks) for w in range(56)]
    late = m.write_start_edge(blocks + 4) + 10
    edges.append(late)
    results = m.read_takes(edges, (), blocks)
    formula = m.read_takes(edges)
    flags = m.take_flags(late, results[-1])
    passed = (results[-1] == ("early", 56 * blocks) and flags == {"out_underrun"}
              and m.take_flags(late, formula[-1]) == {"out_overrun"})
    return passed, (f"late take at edge {late} of never-written block {blocks} gives {results[-1]} with "
                    f"{sorted(flags)}; by the write formula alone {formula[-1]} with "
                    f"{sorted(m.take_flags(late, formula[-1]))}")


def test_slip_flags():
    # Reader one word behind plan, on tail word 7 of block 4: the take at the limit of block 7's first write.
    limit = m.write_start_edge(4 + 3)
    edges = [m.planned_take_edge(f, w) for f in range(4) for w in range(56)]
    edges += [m.planned_take_edge(4, w) for w in range(7)] + [limit + 1, limit + 2]
    plain = m.read_takes(edges)
    slipped = m.read_takes(edges, [limit + 1])
    plain_flags = m.take_flags(limit + 1, plain[-2])
    slip_flags = m.take_flags(limit + 1, slipped[-2])
    passed = (plain[-2] == ("word", 56 * 4 + 7) and plain_flags == {"out_overrun"}
              and slipped[-2] == ("word", 56 * 4 + 8) and slip_flags == set())
    return passed, (f"take of tail word 7 at edge {limit + 1} sets {sorted(plain_flags)}; a slip there serves "
                    f"word 8 and sets {sorted(slip_flags) or 'nothing'}, by the served word")


TESTS = [
    ("twiddles", test_twiddles),
    ("fft64_against_numpy", test_fft64),
    ("ifft128_against_numpy", test_ifft128),
    ("output_position_order", test_position_order),
    ("dr1_impulse_stream", test_dr1_impulse),
    ("dr1_random_stream", test_dr1_random),
    ("dr1_rejects_undelayed_table", test_dr1_rejects_undelayed_table),
    ("rail_bounds", test_bounds),
    ("overflow_raises", test_overflow_raises),
    ("framing_burst_and_sparse", test_burst_and_sparse),
    ("framing_deadline", test_deadline),
    ("framing_stall", test_stall),
    ("framing_overrun", test_overrun),
    ("framing_close_and_restart", test_close_and_restart),
    ("framing_restart_while_open", test_restart_while_open),
    ("framing_latest_close", test_latest_close),
    ("takes_before_first_take_time", test_early_takes),
    ("slip_ignored_and_gated", test_slip_ignored),
    ("slip_serves_next_word", test_slip_serves_next_word),
    ("slip_on_last_word", test_slip_last_word),
    ("slip_into_unwritten_block", test_slip_unwritten),
    ("slip_block_entry", test_slip_block_entry),
    ("slip_ninth", test_slip_ninth),
    ("slip_stream_close", test_slip_stream_close),
    ("take_past_last_block", test_take_past_last_block),
    ("late_take_past_last_block", test_late_take_past_last_block),
    ("slip_lead_bounds", test_slip_lead_bounds),
    ("slip_flags_by_served_word", test_slip_flags),
    ("gain_and_table_swap", test_gain_and_swap),
    ("port_packing", test_packing),
    ("coefficient_table", test_coefficients),
    ("table_inverts_fiber", test_table_inverts_fiber),
    ("opposite_sign_table", test_opposite_sign_table),
    ("corner_headroom", test_corner_headroom),
    ("coefgen_command", test_coefgen_command),
]


def main():
    for name, test in TESTS:
        run(name, test)
    passed = sum(RESULTS)
    failed = len(RESULTS) - passed
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
