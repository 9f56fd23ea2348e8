#!/usr/bin/env python3
# Reference model self-test

import glob
import os
import sys
import traceback

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import acq_model as model  # noqa: E402

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE_DIR = os.path.join(REPO, "tests", "cases")

TESTS = []


def test(function):
    TESTS.append(function)
    return function


def expect_equal(found, wanted, what):
    if found != wanted:
        raise AssertionError("%s: got %r, expected %r" % (what, found, wanted))


def plain_template():
    return [(model.template_address(w, h), 0) for w in range(model.TEMPLATE_WORDS) for h in range(2)]


def read_hex(path, digits, lines):
    with open(path) as handle:
        text = handle.read().splitlines()
    if not text or not text[0].startswith("//") or "model/gen_cases.py" not in text[0]:
        raise AssertionError("%s does not start with a comment naming model/gen_cases.py" % path)
    values = []
    for line in text[1:]:
        line = line.strip()
        if len(line) != digits:
            raise AssertionError("%s: line %r is not %d hex digits" % (path, line, digits))
        values.append(int(line, 16))
    if lines is not None and len(values) != lines:
        raise AssertionError("%s has %d values, not %d" % (path, len(values), lines))
    return values


# Rounding

@test
def fft_rounding():
    values = [0, 127, 128, -128, -129, 2047, -2048, 12, 11, -12, -13, 4, -4, -5]
    expect_equal([int(v) for v in model.round_fft(values[:5], 0)], [0, 127, 127, -128, -128], "shift 0")
    expect_equal([int(v) for v in model.round_fft(values[5:], 3)], [127, -128, 2, 1, -1, -2, 1, 0, -1], "shift 3")
    expect_equal([int(v) for v in model.round_fft([2047, -2048, 1, -1], 7)], [16, -16, 0, 0], "shift 7")


@test
def band_rounding():
    expect_equal([int(v) for v in model.round_band([5000, -5000, 4095, -4096], 0)], [4095, -4096, 4095, -4096], "shift 0")
    expect_equal([int(v) for v in model.round_band([65535, -65536, 8, -8, -9, 65519], 4)],
                 [4095, -4096, 1, 0, -1, 4095], "shift 4")
    expect_equal([int(v) for v in model.round_band([(1 << 23) - 1, -(1 << 23)], 15)], [256, -256], "shift 15")


# Spectrum pass

@test
def lag_wrap():
    lags = model.lag_list(1000, 10)
    expect_equal([int(v) for v in lags[:4]], [1000, 1010, 1020, 6], "first lags")
    expect_equal(int(model.lag_list(1, 1)[127]), 128, "reset lags, k = 127")


@test
def band_sum_by_hand():
    a_i = np.zeros((2, model.BINS), dtype=np.int64)
    a_q = np.zeros((2, model.BINS), dtype=np.int64)
    for polarization, n, i, q in [(0, 5, 3, 4), (0, 12, 1, -2), (1, 700, 2, -1), (1, 707, -3, 5),
                                  (0, 1020, 1, 1), (0, 3, 2, 0)]:
        a_i[polarization, n], a_q[polarization, n] = i, q
    sum_real, sum_imag = model.band_sums(a_i, a_q, [7])
    found = {b: (int(sum_real[0, b]), int(sum_imag[0, b])) for b in range(model.BANDS)
             if sum_real[0, b] or sum_imag[0, b]}
    expect_equal(found, {0: (-5, 10), 10: (-11, -7), 15: (2, 2)}, "band sums at lag 7")
    expect_equal(int(model.band_power(sum_real, sum_imag, 0)[0, 0]), 125, "power of band 0")


@test
def band_sums_against_loop():
    rng = np.random.default_rng(7)
    a_i = rng.integers(-128, 128, (2, model.BINS))
    a_q = rng.integers(-128, 128, (2, model.BINS))
    lags = model.lag_list(900, 17)
    sum_real, sum_imag = model.band_sums(a_i, a_q, lags)
    for k, b in [(0, 0), (7, 15), (64, 3), (127, 9)]:
        real = imag = 0
        for polarization in range(2):
            for n in range(64 * b, 64 * b + 64):
                m = (n + int(lags[k])) % model.BINS
                ai, aq, bi, bq = (int(a_i[polarization, n]), int(a_q[polarization, n]),
                                  int(a_i[polarization, m]), int(a_q[polarization, m]))
                real += ai * bi + aq * bq
                imag += aq * bi - ai * bq
        expect_equal((int(sum_real[k, b]), int(sum_imag[k, b])), (real, imag), "S(%d, %d)" % (k, b))


@test
def extreme_band_sum():
    a_i = np.full((2, model.BINS), -128, dtype=np.int64)
    a_q = np.full((2, model.BINS), -128, dtype=np.int64)
    sum_real, sum_imag = model.band_sums(a_i, a_q, [1])
    expect_equal(int(sum_real[0, 0]), 1 << 22, "largest real part")
    power = model.band_power(sum_real, sum_imag, 0)
    expect_equal(int(power[0, 0]), 4095 * 4095, "saturated power")


@test
def accumulator_saturation():
    big = np.array([[3000000000]], dtype=np.int64)
    expect_equal(int(model.accumulate([big])[0, 0]), 3000000000, "one frame")
    expect_equal(int(model.accumulate([big, big])[0, 0]), (1 << 32) - 1, "two frames")
    expect_equal(int(model.accumulate([big, big, np.array([[0]])])[0, 0]), (1 << 32) - 1, "held")
    expect_equal(int(model.accumulate([np.array([[5]])] * 64)[0, 0]), 320, "64 frames")


@test
def frame_clamp():
    for written, frames in [(0, 1), (1, 1), (3, 3), (64, 64), (65, 64), (0x7F, 64), (0x80, 1), (0x83, 3)]:
        config = model.Config([(model.FRAMES, written)] + plain_template())
        expect_equal(config.frames, frames, "FRAMES = 0x%X" % written)


@test
def band_enable():
    acc = np.tile(np.arange(1, 17, dtype=np.int64), (model.LAG_COUNT, 1))
    expect_equal(model.lag_metric(acc, 0x0005)[0], 4, "bands 0 and 2")
    expect_equal(model.lag_metric(acc, 0xFFFF)[5], 136, "every band")
    expect_equal(model.lag_metric(acc, 0)[9], 0, "no band")


# Peak search and candidates

@test
def peak_rules():
    metric = [5, 9, 9, 2] + [0] * 124
    expect_equal(model.profile_peak(metric, True, 0, 3), (9, 1), "lowest k wins a tie")
    expect_equal(model.profile_peak(metric, True, 2, 2), (9, 2), "one-lag window")
    expect_equal(model.profile_peak(metric, True, 3, 2), None, "empty window")
    expect_equal(model.profile_peak(metric, False, 0, 3), None, "disabled")


@test
def candidate_order():
    peaks = [10, 30, 30, 5, None, 40, None, 10]
    passed = [True, True, True, False, False, True, False, True]
    candidates = model.order_candidates(peaks, passed)
    expect_equal(candidates, [5, 1, 2, 0, 7], "order")
    expect_equal(model.pack_candidates(candidates), 0x05000000 | 5 | 1 << 3 | 2 << 6 | 0 << 9 | 7 << 12, "packing")
    expect_equal(model.pack_candidates(list(range(8))), 0x08FAC688, "eight entries")
    expect_equal(model.pack_candidates([]), 0, "empty list")


@test
def threshold_scale():
    metric = [0] * 128
    metric[10] = 1600
    writes = [(model.window_address(0), model.window_value(0, 20)), (model.peak_threshold_address(0), 100),
              (model.window_address(1), model.window_value(0, 20)), (model.peak_threshold_address(1), 101)]
    config = model.Config(writes + plain_template())
    peaks, lags, passed, candidates = model.peak_search(metric, config)
    expect_equal(passed[:2], [True, False], "peak >= threshold * 16")
    expect_equal(candidates, [0], "candidates")


@test
def config_fields():
    writes = [(model.window_address(3), 0xFFFFFFFF), (model.SHIFTS, 0xFFFFFFFF), (model.LAGS, 0xFFFFFFFF)]
    config = model.Config(writes + plain_template())
    expect_equal(config.profile_window(3), (True, 127, 127), "window fields")
    expect_equal((config.fft_shift, config.band_shift), (7, 15), "shift fields")
    expect_equal((config.lag_first, config.lag_step), (1023, 1023), "lag fields")
    for bad in ([(0x0C0, 1)] + plain_template(), plain_template()[:-1]):
        try:
            model.Config(bad)
        except ValueError:
            continue
        raise AssertionError("a bad configuration was accepted")


# Pilot search

@test
def template_layout():
    t_i = np.ones((2, 128), dtype=np.int64)
    t_q = np.ones((2, 128), dtype=np.int64)
    t_q[1, 127] = -1
    t_i[0, 16] = -1
    words = model.encode_template(t_i, t_q)
    expect_equal(words[7], 1 << 63, "Y Q of symbol 127")
    expect_equal(words[1], 1, "X I of symbol 16")
    template = [0] * 8 + words + [0] * 48
    d_i, d_q = model.decode_template(template, 1)
    expect_equal((d_i.tolist(), d_q.tolist()), (t_i.tolist(), t_q.tolist()), "round trip")


@test
def quadrant_table():
    cases = [((10, 0), 0), ((0, 10), 1), ((-10, 0), 2), ((0, -10), 3),
             ((5, 5), 1), ((5, -5), 0), ((-5, 5), 1), ((-5, -5), 2), ((0, 0), 1)]
    for (real, imag), wanted in cases:
        expect_equal(model.quadrant(real, imag), wanted, "quadrant of %d%+dj" % (real, imag))


def embedded_pilot(offset, order, rotations):
    rng = np.random.default_rng(11)
    t_i = rng.choice([-1, 1], (2, 128))
    t_q = rng.choice([-1, 1], (2, 128))
    r = np.zeros((2, model.SYMBOLS), dtype=complex)
    positions = (offset + np.arange(128)) % model.SYMBOLS
    for q in range(2):
        r[q ^ order, positions] = (t_i[q] + 1j * t_q[q]) * rotations[q]
    return np.round(r.real).astype(np.int64), np.round(r.imag).astype(np.int64), t_i, t_q


@test
def pilot_wrap_order_quadrants():
    r_i, r_q, t_i, t_q = embedded_pilot(2040, 1, (1j, -1))
    search = model.pilot_search(r_i, r_q, t_i, t_q)
    expect_equal((search["offset"], search["order"]), (2040, 1), "offset and order")
    expect_equal((search["u_x"], search["u_y"]), ((0, 256), (-256, 0)), "lane sums")
    expect_equal((search["quadrant_x"], search["quadrant_y"]), (1, 2), "quadrants")
    expect_equal(search["peak"], 2 * 256 * 256, "peak")


@test
def pilot_against_loop():
    rng = np.random.default_rng(13)
    r_i = rng.integers(-128, 128, (2, model.SYMBOLS))
    r_q = rng.integers(-128, 128, (2, model.SYMBOLS))
    t_i = rng.choice([-1, 1], (2, 128))
    t_q = rng.choice([-1, 1], (2, 128))
    u_real, u_imag = model.lane_sums(r_i, r_q, t_i, t_q)
    for d, order, q in [(0, 0, 0), (1999, 1, 0), (2047, 0, 1), (1000, 1, 1)]:
        polarization = q if order == 0 else 1 - q
        real = imag = 0
        for i in range(128):
            n = (d + i) % model.SYMBOLS
            ri, rq = int(r_i[polarization, n]), int(r_q[polarization, n])
            real += ri * int(t_i[q, i]) + rq * int(t_q[q, i])
            imag += rq * int(t_i[q, i]) - ri * int(t_q[q, i])
        expect_equal((int(u_real[d, order, q]), int(u_imag[d, order, q])), (real, imag), "U(%d, %d, %d)" % (d, order, q))


@test
def pilot_ties():
    zeros = np.zeros((2, model.SYMBOLS), dtype=np.int64)
    t = np.ones((2, 128), dtype=np.int64)
    search = model.pilot_search(zeros, zeros, t, t)
    expect_equal((search["offset"], search["order"], search["peak"]), (0, 0, 0), "all zero")

    # Same content on both polarizations and templates ties o = 0 with o = 1
    r_i, r_q, t_i, t_q = embedded_pilot(700, 0, (1, 1))
    t_i[1], t_q[1] = t_i[0], t_q[0]
    r_i[1], r_q[1] = r_i[0], r_q[0]
    search = model.pilot_search(r_i, r_q, t_i, t_q)
    expect_equal((search["offset"], search["order"]), (700, 0), "order tie")

    # A repeated pilot ties two offsets
    r_i, r_q, t_i, t_q = embedded_pilot(1500, 0, (1, 1))
    shifted_i, shifted_q, _, _ = embedded_pilot(300, 0, (1, 1))
    search = model.pilot_search(r_i + shifted_i, r_q + shifted_q, t_i, t_q)
    expect_equal(search["offset"], 300, "offset tie")


# Packing

@test
def handover_and_result():
    expect_equal(model.pack_handover(5, 2047, 1, 3, 2), 0x5FFFD, "handover")
    expect_equal(model.pack_handover(5, 2047, 1, 3, 2, 1), 0x8005FFFD, "handover with the sequence bit")
    expect_equal(model.pack_result(model.OUTCOME_FAILED, model.CAUSE_NO_CANDIDATE, 2), 0x212, "failed")
    expect_equal(model.pack_result(model.OUTCOME_LOCKED, model.CAUSE_NONE, 1), 0x101, "locked")
    expect_equal(model.pack_result(model.OUTCOME_FAILED, model.CAUSE_WEAK_PILOT, 16), 0x1022, "sixteen attempts")


@test
def tap_bit_layout():
    bins_i = np.zeros((2, model.BINS), dtype=np.int64)
    bins_q = np.zeros((2, model.BINS), dtype=np.int64)
    bins_i[1, 1], bins_q[1, 1] = -1, 1
    bins_q[0, 1023] = -2048
    beats = model.pack_fft_frame(bins_i, bins_q)
    expect_equal(beats[0], (0x001FFF << 120), "Y bin 1 in beat 0")
    expect_equal(beats[255], 0x800 << (72 + 12), "X bin 1023 in beat 255")
    back_i, back_q = model.unpack_fft_frame(beats)
    expect_equal((back_i.tolist(), back_q.tolist()), (bins_i.tolist(), bins_q.tolist()), "spectrum round trip")

    symbols_i = np.zeros((2, model.SYMBOLS), dtype=np.int64)
    symbols_q = np.zeros((2, model.SYMBOLS), dtype=np.int64)
    symbols_i[0, 2] = -128
    symbols_q[1, 2047] = 127
    beats = model.pack_symbol_frame(symbols_i, symbols_q)
    expect_equal(beats[0], 0x80 << 32, "X symbol 2 in beat 0")
    expect_equal(beats[511], 0x7F << (112 + 8), "Y symbol 2047 in beat 511")
    back_i, back_q = model.capture_symbols(beats)
    expect_equal((back_i.tolist(), back_q.tolist()), (symbols_i.tolist(), symbols_q.tolist()), "symbol round trip")


# Whole acquisition

@test
def zero_thresholds_lock():
    writes = [(model.window_address(p), model.window_value(0, 127)) for p in range(8)] + plain_template()
    result = model.acquire(writes, [0] * 256, [0] * 512)
    expect_equal(result["registers"]["CANDIDATES"], 0x08FAC688, "every profile listed")
    expect_equal(result["registers"]["HANDOVER"], 0x80028000, "profile 0, d 0, quadrants 1, sequence 1")
    expect_equal(result["registers"]["RESULT"], 0x101, "locked")


@test
def sequence_bit():
    writes = [(model.window_address(p), model.window_value(0, 127)) for p in range(8)] + plain_template()
    word = 0
    for count in range(1, 4):
        word = model.acquire(writes, [0] * 256, [0] * 512, word)["registers"]["HANDOVER"]
        expect_equal(word, 0x28000 | (count % 2) << 31, "word after lock %d" % count)

    # a failed acquisition keeps the last word
    high = [(model.peak_threshold_address(p), 1) for p in range(8)]
    result = model.acquire(writes + high, [0] * 256, [0] * 512, word)
    expect_equal(result["registers"]["HANDOVER"], word, "word after a failure")
    result = model.acquire(writes, [0] * 256, [0] * 512, result["registers"]["HANDOVER"])
    expect_equal(result["registers"]["HANDOVER"], 0x28000, "word after the next lock")


@test
def failures_and_retries():
    windows = [(model.window_address(p), model.window_value(0, 127)) for p in range(8)]
    high = [(model.peak_threshold_address(p), 1) for p in range(8)]
    result = model.acquire(windows + high + [(model.RETRIES, 3)] + plain_template(), [0] * 256, [0] * 512)
    expect_equal(result["expect"][:4], [0x412, 0, 0, 0], "no candidate, four attempts")
    pilots = [(model.pilot_threshold_address(p), 1) for p in range(8)]
    result = model.acquire(windows + pilots + plain_template(), [0] * 256, [0] * 512)
    expect_equal(result["expect"][:4], [0x122, 0, 0x08FAC688, 0], "weak pilot, one attempt")
    expect_equal(len(result["searches"]), 8, "every listed profile searched")


@test
def committed_cases():
    names = sorted(os.path.basename(path)[:-len(".expect.hex")]
                   for path in glob.glob(os.path.join(CASE_DIR, "*.expect.hex")))
    if not names:
        raise AssertionError("no cases in %s" % CASE_DIR)
    for name in names:
        base = os.path.join(CASE_DIR, name)
        words = read_hex(base + ".cfg.hex", 11, None)
        if words[-1] != model.END_ADDRESS << 32:
            raise AssertionError("%s.cfg.hex does not end with FFF00000000" % name)
        writes = [(word >> 32, word & 0xFFFFFFFF) for word in words[:-1]]
        if any(address in (model.IRQ_ENABLE, model.CONTROL) for address, _ in writes):
            raise AssertionError("%s.cfg.hex writes IRQ_ENABLE or CONTROL" % name)
        result = model.acquire(writes, read_hex(base + ".fft.hex", 48, 256), read_hex(base + ".sym.hex", 32, 512))
        expect_equal(result["expect"], read_hex(base + ".expect.hex", 8, 20), "%s expected registers" % name)
        print("    %s: RESULT 0x%08X HANDOVER 0x%08X" % (name, result["expect"][0], result["expect"][1]))


def main():
    passed = failed = 0
    for function in TESTS:
        print("test %s" % function.__name__)
        try:
            function()
        except Exception:
            failed += 1
            print("  FAIL")
            print("".join("    " + line for line in traceback.format_exc().splitlines(True)[-3:]))
            continue
        passed += 1
        print("  ok")
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
