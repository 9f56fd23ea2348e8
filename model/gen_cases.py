#!/usr/bin/env python3
# Acquisition case generator

import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import acq_model as model  # noqa: E402

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE_DIR = os.path.join(REPO, "tests", "cases")
GENERATOR = "model/gen_cases.py"

# Every pass must clear its threshold, and every fail miss it, by this power ratio
MARGIN = 1.5

# Generous finite timeouts (65,536 cycles), so a hang reads as a timeout cause
TIMEOUTS = 0x04000400

FAILURES = []


# Signals

def complex_gaussian(rng, shape):
    return rng.standard_normal(shape) + 1j * rng.standard_normal(shape)


def spectrum(rng, lines, rms, fft_shift, power_blocks=(), power_gain=1.0):
    # Add each line as a copy of the base bins shifted by its lag, so A[n] * conj(B[n + lag])
    # has the mean coefficient[n] * |g[n]|**2 in every band of n
    base = complex_gaussian(rng, (2, model.BINS))
    bins = base.copy()
    for lag, coefficient in lines:
        bins += np.roll(coefficient * base, lag, axis=1)
    bins *= rms / math.sqrt(np.mean(np.abs(bins) ** 2) / 2)

    # Add strong in-band power that has no cyclic structure
    for start, width in power_blocks:
        bins[:, start:start + width] += power_gain * rms * complex_gaussian(rng, (2, width))

    bins *= 1 << fft_shift
    bins_i = np.clip(np.round(bins.real), -2048, 2047).astype(np.int64)
    bins_q = np.clip(np.round(bins.imag), -2048, 2047).astype(np.int64)
    return bins_i, bins_q


def band_profile(values):
    return np.repeat(np.asarray(values, dtype=float), model.BAND_BINS)


def random_template(rng):
    return rng.choice([-1, 1], (2, model.PILOT_LENGTH)), rng.choice([-1, 1], (2, model.PILOT_LENGTH))


def symbol_frame(rng, template, offset, order, quadrants, phases_degrees, amplitude=60.0, noise=5.0):
    # Fill with 16-QAM data of the pilot's mean power
    levels = np.array([-3, -1, 1, 3])
    data = rng.choice(levels, (2, model.SYMBOLS)) + 1j * rng.choice(levels, (2, model.SYMBOLS))
    data *= amplitude / math.sqrt(5)

    # Embed the pilot, wrapping past the end of the frame
    t_i, t_q = template
    positions = (offset + np.arange(model.PILOT_LENGTH)) % model.SYMBOLS
    data[:, positions] = amplitude * (t_i + 1j * t_q)

    # Rotate each polarization, then swap them for order 1
    for polarization in range(2):
        angle = math.pi / 2 * quadrants[polarization] + math.radians(phases_degrees[polarization])
        data[polarization] *= complex(math.cos(angle), math.sin(angle))
    if order:
        data = data[::-1]

    data += noise * complex_gaussian(rng, data.shape)
    symbols_i = np.clip(np.round(data.real), -128, 127).astype(np.int64)
    symbols_q = np.clip(np.round(data.imag), -128, 127).astype(np.int64)
    return symbols_i, symbols_q


# Configuration writes

def profile(lag_lo, lag_hi, peak_threshold, pilot_threshold, enable=True):
    return {"window": model.window_value(lag_lo, lag_hi, enable),
            "peak_threshold": peak_threshold, "pilot_threshold": pilot_threshold}


def config_writes(frames, fft_shift, band_shift, lag_first, lag_step, band_enable, retries,
                  profiles, templates):
    writes = [
        (model.FRAMES, frames),
        (model.SHIFTS, (band_shift << 8) | fft_shift),
        (model.LAGS, (lag_step << 16) | lag_first),
        (model.BAND_ENABLE, band_enable),
        (model.RETRIES, retries),
        (model.TIMEOUTS, TIMEOUTS),
    ]
    for p, settings in enumerate(profiles):
        writes.append((model.window_address(p), settings["window"]))
        writes.append((model.peak_threshold_address(p), settings["peak_threshold"]))
        writes.append((model.pilot_threshold_address(p), settings["pilot_threshold"]))
    for p, template in enumerate(templates):
        for index, word in enumerate(model.encode_template(*template)):
            w = model.WORDS_PER_PROFILE * p + index
            writes.append((model.template_address(w, 0), word & 0xFFFFFFFF))
            writes.append((model.template_address(w, 1), word >> 32))
    return writes


def lag_index(lag_first, lag_step, lag):
    matches = [k for k, value in enumerate(model.lag_list(lag_first, lag_step)) if value == lag]
    return matches[0] if matches else None


def check_lines(name, lag_first, lag_step, line_ks):
    # Refuse mirror lags 1024 - L and cross lags between lines that fall in the lag set
    lags = [int(model.lag_list(lag_first, lag_step)[k]) for k in line_ks]
    side_lags = [model.BINS - lag for lag in lags]
    for first in lags:
        side_lags += [first - second for second in lags if second != first]
    for lag in side_lags:
        if lag_index(lag_first, lag_step, lag % model.BINS) is not None:
            fail(name, "a side line at lag %d falls in the lag set" % (lag % model.BINS))


# Reporting

def fail(name, message):
    FAILURES.append("%s: %s" % (name, message))
    print("  ERROR: %s" % message)


def decision(name, what, value, threshold, passed):
    limit = threshold * 16
    if limit == 0:
        print("    %-30s %12d vs 0 (threshold 0, always passes)" % (what, value))
        return
    ratio = value / limit
    print("    %-30s %12d vs %12d  ratio %6.2f  %s" % (what, value, limit, ratio, "pass" if passed else "fail"))
    if passed and ratio < MARGIN:
        fail(name, "%s passes by only %.2f" % (what, ratio))
    if not passed and ratio > 1 / MARGIN:
        fail(name, "%s fails by only %.2f" % (what, ratio))


def runner_up_ratio(values, best_index):
    others = np.delete(np.asarray(values, dtype=float), best_index)
    return values[best_index] / max(others.max(), 1)


def quadrant_margin(real, imag):
    angle = math.degrees(math.atan2(imag, real)) % 360
    distance = min(abs((angle - 45) % 90 - 90), (angle - 45) % 90)
    return angle, distance


def report(name, result):
    config = result["config"]
    spectrum_result = result["spectrum"]
    metric = spectrum_result["metric"]
    print("  F %d, FFT_SHIFT %d, BAND_SHIFT %d, LAG_FIRST %d, LAG_STEP %d, BAND_ENABLE 0x%04X, RETRIES %d" % (
        config.frames, config.fft_shift, config.band_shift, config.lag_first, config.lag_step,
        config.band_enable, config.retries))

    # Peak decisions per profile
    print("  peak search:")
    for p in range(model.PROFILES):
        enable, lag_lo, lag_hi = config.profile_window(p)
        window = "k %3d..%3d" % (lag_lo, lag_hi)
        if result["peaks"][p] is None:
            print("    profile %d %s %s, reads 0" % (p, window, "empty" if enable else "disabled"))
            continue
        k = result["peak_lags"][p]
        sharpness = runner_up_ratio(metric[lag_lo:lag_hi + 1], k - lag_lo) if lag_hi > lag_lo else float("inf")
        decision(name, "profile %d %s peak k %3d (lag %4d)" % (p, window, k, spectrum_result["lags"][k]),
                 result["peaks"][p], config.peak_threshold[p], result["passed"][p])
        if result["passed"][p]:
            print("      peak over the next lag in its window: %.1f" % sharpness)
    print("  candidates: %s" % (result["candidates"] or "none"))

    # Pilot decisions per searched profile
    for search in result["searches"]:
        p = search["profile"]
        flat = search["metric"].reshape(-1)
        index = 2 * search["offset"] + search["order"]
        print("  pilot search profile %d: d %d, o %d, quadrants X %d Y %d, peak over the next (d, o) %.1f" % (
            p, search["offset"], search["order"], search["quadrant_x"], search["quadrant_y"],
            runner_up_ratio(flat, index)))
        decision(name, "pilot profile %d" % p, search["peak"], config.pilot_threshold[p], search["passed"])
        if search["passed"]:
            for label, lane in (("X", search["u_x"]), ("Y", search["u_y"])):
                angle, distance = quadrant_margin(*lane)
                print("      U %s = %6d %+6dj, angle %5.1f deg, %4.1f deg from a quadrant edge" % (
                    label, lane[0], lane[1], angle, distance))
                if distance < 20:
                    fail(name, "quadrant of U %s is %.1f deg from an edge" % (label, distance))

    registers = result["registers"]
    outcome = registers["RESULT"] & 3
    print("  RESULT 0x%08X (outcome %d, cause %d, attempts %d)" % (
        registers["RESULT"], outcome, (registers["RESULT"] >> 4) & 7, (registers["RESULT"] >> 8) & 0xF))
    print("  HANDOVER 0x%08X, CANDIDATES 0x%08X, PILOT_PEAK 0x%08X" % (
        registers["HANDOVER"], registers["CANDIDATES"], registers["PILOT_PEAK"]))


def expect_outcome(name, result, outcome, cause=0, attempts=1, candidates=None, handover=None,
                   searched=None):
    registers = result["registers"]
    found = (registers["RESULT"] & 3, (registers["RESULT"] >> 4) & 7, (registers["RESULT"] >> 8) & 0xF)
    if found != (outcome, cause, attempts):
        fail(name, "outcome, cause, attempts are %s, the case is built for %s" % (found, (outcome, cause, attempts)))
    if candidates is not None and result["candidates"] != candidates:
        fail(name, "candidates are %s, the case is built for %s" % (result["candidates"], candidates))
    if searched is not None and [s["profile"] for s in result["searches"]] != searched:
        fail(name, "searched profiles %s, the case is built for %s" % (
            [s["profile"] for s in result["searches"]], searched))
    # A case is the first acquisition after a core reset, so its lock sets the sequence bit
    if handover is not None and registers["HANDOVER"] != model.pack_handover(*handover, sequence=1):
        fail(name, "handover 0x%08X, the case is built for 0x%08X" % (
            registers["HANDOVER"], model.pack_handover(*handover, sequence=1)))


# Case files

def hex_line(value, digits):
    if not 0 <= value < 1 << (4 * digits):
        raise ValueError("0x%X does not fit %d hex digits" % (value, digits))
    return "%0*X" % (digits, value)


def write_file(name, suffix, description, lines):
    path = os.path.join(CASE_DIR, "%s.%s.hex" % (name, suffix))
    with open(path, "w") as handle:
        handle.write("// %s %s, generated by %s\n" % (name, description, GENERATOR))
        handle.write("\n".join(lines) + "\n")
    return os.path.getsize(path)


def write_case(name, writes, fft_beats, symbol_beats, result):
    if any(message.startswith(name + ":") for message in FAILURES):
        print("  not written, the case does not test what it is built for")
        return
    size = 0
    size += write_file(name, "cfg", "AHB writes {address, data}",
                       [hex_line((address << 32) | data, 11) for address, data in writes]
                       + [hex_line(model.END_ADDRESS << 32, 11)])
    size += write_file(name, "fft", "spectrum frame", [hex_line(beat, 48) for beat in fft_beats])
    size += write_file(name, "sym", "symbol frame", [hex_line(beat, 32) for beat in symbol_beats])
    size += write_file(name, "expect", "expected " + " ".join(model.EXPECT_NAMES[:4])
                       + " PEAK_METRIC_0..7 PEAK_LAG_0..7 after a core reset",
                       [hex_line(value, 8) for value in result["expect"]])
    print("  wrote tests/cases/%s.{cfg,fft,sym,expect}.hex, %.1f KB" % (name, size / 1024))


def run_case(name, writes, bins, symbols):
    fft_beats = model.pack_fft_frame(*bins)
    symbol_beats = model.pack_symbol_frame(*symbols)
    result = model.acquire(writes, fft_beats, symbol_beats)
    report(name, result)
    return fft_beats, symbol_beats, result


# Cases

WORKLOAD_LAG_FIRST = 16
WORKLOAD_LAG_STEP = 3
WORKLOAD_STRONG_K = 88
WORKLOAD_WEAK_K = 37
WORKLOAD_PEAK_THRESHOLDS = [900000, 500000, 900000, 800000, 1000000, 500000, 600000, 900000]
WORKLOAD_PILOT_THRESHOLD = 6000000


def workload_spectrum(rng):
    lags = model.lag_list(WORKLOAD_LAG_FIRST, WORKLOAD_LAG_STEP)
    lines = [(int(lags[WORKLOAD_STRONG_K]), 0.75), (int(lags[WORKLOAD_WEAK_K]), 0.6)]
    return spectrum(rng, lines, rms=20.0, fft_shift=3)


def workload_profiles(peak_thresholds, pilot_threshold):
    windows = [(0, 14), (30, 45), (46, 60), (61, 75), (100, 115), (80, 95), (85, 99), (116, 127)]
    return [profile(lo, hi, threshold, pilot_threshold) for (lo, hi), threshold in zip(windows, peak_thresholds)]


def case_workload(name, frames):
    print("case %s: workload, FRAMES = %d" % (name, frames))
    check_lines(name, WORKLOAD_LAG_FIRST, WORKLOAD_LAG_STEP, [WORKLOAD_STRONG_K, WORKLOAD_WEAK_K])
    rng = np.random.default_rng(1101)
    bins = workload_spectrum(rng)
    templates = [random_template(rng) for _ in range(model.PROFILES)]
    symbols = symbol_frame(rng, templates[5], offset=777, order=0, quadrants=(0, 1), phases_degrees=(12, -8))
    writes = config_writes(frames, 3, 5, WORKLOAD_LAG_FIRST, WORKLOAD_LAG_STEP, 0xFFFF, 2,
                           workload_profiles(WORKLOAD_PEAK_THRESHOLDS, WORKLOAD_PILOT_THRESHOLD), templates)
    fft_beats, symbol_beats, result = run_case(name, writes, bins, symbols)
    expect_outcome(name, result, model.OUTCOME_LOCKED, candidates=[5, 6, 1], searched=[5],
                   handover=(5, 777, 0, 0, 1))
    write_case(name, writes, fft_beats, symbol_beats, result)
    return result


def case_r1_power():
    name = "r1_power"
    print("case %s: strong in-band power and a weaker cyclic line" % name)
    lag_first, lag_step, line_k = 40, 3, 61
    check_lines(name, lag_first, lag_step, [line_k])
    rng = np.random.default_rng(1201)
    lags = model.lag_list(lag_first, lag_step)

    # Keep the power blocks narrower than LAG_FIRST and apart by more than any lag, in both
    # directions, so that no programmed lag lines up strong bins with strong bins
    blocks = [(150, 24), (700, 24)]
    bins = spectrum(rng, [(int(lags[line_k]), 0.7)], rms=12.0, fft_shift=2, power_blocks=blocks, power_gain=5.0)
    templates = [random_template(rng) for _ in range(model.PROFILES)]
    symbols = symbol_frame(rng, templates[1], offset=1234, order=0, quadrants=(0, 0), phases_degrees=(-6, 15))

    # Same threshold for every profile, so only the window decides
    peak_threshold, pilot_threshold = 560000, 6000000
    windows = [(0, 9), (55, 70), (10, 25), (26, 40), (41, 54), (71, 90), (91, 110), (111, 127)]
    profiles = [profile(lo, hi, peak_threshold, pilot_threshold) for lo, hi in windows]
    writes = config_writes(1, 2, 4, lag_first, lag_step, 0xFFFF, 0, profiles, templates)
    fft_beats, symbol_beats, result = run_case(name, writes, bins, symbols)

    # Show what a lag-0 entry would have read
    a_i, a_q = result["spectrum"]["rounded"]
    zero_real, zero_imag = model.band_sums(a_i, a_q, [0])
    zero_metric = model.lag_metric(model.band_power(zero_real, zero_imag, 4), 0xFFFF)[0]
    print("  a lag 0 entry would read M = %d, %.1f times the line's M = %d" % (
        zero_metric, zero_metric / result["peaks"][1], result["peaks"][1]))
    if zero_metric < 3 * result["peaks"][1]:
        fail(name, "the in-band power is not strong enough to hide the line at lag 0")

    expect_outcome(name, result, model.OUTCOME_LOCKED, candidates=[1], searched=[1],
                   handover=(1, 1234, 0, 0, 0))
    write_case(name, writes, fft_beats, symbol_beats, result)


def case_r2_same_rate():
    name = "r2_same_rate"
    print("case %s: two profiles of one symbol rate, the second one's pilot present" % name)
    lag_first, lag_step, line_k = 24, 5, 50
    check_lines(name, lag_first, lag_step, [line_k])
    rng = np.random.default_rng(1301)
    lags = model.lag_list(lag_first, lag_step)
    # Drive FFT_SHIFT = 0 hard enough that a few bins saturate without a shift
    bins = spectrum(rng, [(int(lags[line_k]), 0.8)], rms=40.0, fft_shift=0)
    templates = [random_template(rng) for _ in range(model.PROFILES)]
    symbols = symbol_frame(rng, templates[4], offset=300, order=0, quadrants=(3, 3), phases_degrees=(5, 10))

    # Profile 6 is disabled and profile 7 is empty, both with threshold 0 over the line
    peak_threshold, pilot_threshold = 600000, 6000000
    profiles = [profile(0, 20, peak_threshold, pilot_threshold),
                profile(21, 41, peak_threshold, pilot_threshold),
                profile(42, 58, peak_threshold, pilot_threshold),
                profile(59, 80, peak_threshold, pilot_threshold),
                profile(42, 58, peak_threshold, pilot_threshold),
                profile(81, 127, peak_threshold, pilot_threshold),
                profile(42, 58, 0, 0, enable=False),
                profile(58, 42, 0, 0)]
    writes = config_writes(1, 0, 7, lag_first, lag_step, 0xFFFF, 0, profiles, templates)
    fft_beats, symbol_beats, result = run_case(name, writes, bins, symbols)
    raw = np.concatenate([bins[0].ravel(), bins[1].ravel()])
    print("  %d of %d bin parts saturate with no shift" % (np.count_nonzero((raw > 127) | (raw < -128)), raw.size))
    expect_outcome(name, result, model.OUTCOME_LOCKED, candidates=[2, 4], searched=[2, 4],
                   handover=(4, 300, 0, 3, 3))
    write_case(name, writes, fft_beats, symbol_beats, result)


def case_r3_quadrants():
    name = "r3_quadrants"
    print("case %s: X and Y in different quadrants, order swapped, pilot window wraps" % name)

    # LAG_FIRST near the end makes the lag set wrap past 1023 after k = 7
    lag_first, lag_step, line_k = 1001, 3, 70
    check_lines(name, lag_first, lag_step, [line_k])
    rng = np.random.default_rng(1401)
    lags = model.lag_list(lag_first, lag_step)
    # Take a weak spectrum, so band sums fit 13 bits with BAND_SHIFT = 0
    bins = spectrum(rng, [(int(lags[line_k]), 0.8)], rms=3.0, fft_shift=6)
    templates = [random_template(rng) for _ in range(model.PROFILES)]
    symbols = symbol_frame(rng, templates[3], offset=1990, order=1, quadrants=(1, 3), phases_degrees=(10, 10))
    peak_threshold, pilot_threshold = 600000, 6000000
    windows = [(0, 7), (8, 30), (31, 55), (60, 80), (81, 95), (96, 110), (111, 127), (56, 59)]
    profiles = [profile(lo, hi, peak_threshold, pilot_threshold) for lo, hi in windows]
    writes = config_writes(1, 6, 0, lag_first, lag_step, 0xFFFF, 0, profiles, templates)
    fft_beats, symbol_beats, result = run_case(name, writes, bins, symbols)

    # Show that a coherent sum of the two lanes would cancel
    if result["winner"] is not None:
        u_x, u_y = result["winner"]["u_x"], result["winner"]["u_y"]
        coherent = (u_x[0] + u_y[0]) ** 2 + (u_x[1] + u_y[1]) ** 2
        print("  |U_X + U_Y|**2 = %d against G = %d" % (coherent, result["winner"]["peak"]))

    expect_outcome(name, result, model.OUTCOME_LOCKED, candidates=[3], searched=[3],
                   handover=(3, 1990, 1, 1, 3))
    write_case(name, writes, fft_beats, symbol_beats, result)


def case_fail_no_candidate():
    name = "fail_no_candidate"
    print("case %s: every peak threshold above its peak, one retry" % name)
    check_lines(name, WORKLOAD_LAG_FIRST, WORKLOAD_LAG_STEP, [WORKLOAD_STRONG_K, WORKLOAD_WEAK_K])
    rng = np.random.default_rng(1501)
    bins = workload_spectrum(rng)
    templates = [random_template(rng) for _ in range(model.PROFILES)]
    symbols = symbol_frame(rng, templates[5], offset=64, order=0, quadrants=(2, 2), phases_degrees=(0, 0))
    writes = config_writes(1, 3, 5, WORKLOAD_LAG_FIRST, WORKLOAD_LAG_STEP, 0xFFFF, 1,
                           workload_profiles([4000000] * model.PROFILES, WORKLOAD_PILOT_THRESHOLD), templates)
    fft_beats, symbol_beats, result = run_case(name, writes, bins, symbols)
    expect_outcome(name, result, model.OUTCOME_FAILED, cause=model.CAUSE_NO_CANDIDATE, attempts=2,
                   candidates=[], searched=[])
    write_case(name, writes, fft_beats, symbol_beats, result)


def case_fail_weak_pilot():
    name = "fail_weak_pilot"
    print("case %s: candidates listed, every pilot threshold above its peak" % name)
    check_lines(name, WORKLOAD_LAG_FIRST, WORKLOAD_LAG_STEP, [WORKLOAD_STRONG_K, WORKLOAD_WEAK_K])
    rng = np.random.default_rng(1601)
    bins = workload_spectrum(rng)
    templates = [random_template(rng) for _ in range(model.PROFILES)]
    symbols = symbol_frame(rng, templates[5], offset=1500, order=0, quadrants=(1, 1), phases_degrees=(3, -3))
    writes = config_writes(1, 3, 5, WORKLOAD_LAG_FIRST, WORKLOAD_LAG_STEP, 0xFFFF, 0,
                           workload_profiles(WORKLOAD_PEAK_THRESHOLDS, 60000000), templates)
    fft_beats, symbol_beats, result = run_case(name, writes, bins, symbols)
    expect_outcome(name, result, model.OUTCOME_FAILED, cause=model.CAUSE_WEAK_PILOT, attempts=1,
                   candidates=[5, 6, 1], searched=[5, 6, 1])
    write_case(name, writes, fft_beats, symbol_beats, result)


def case_shifts():
    name = "shifts"
    print("case %s: saturating FFT rounding and band rounding, bands 0 and 1 disabled" % name)
    lag_first, lag_step, line_k, decoy_k = 10, 7, 40, 100
    check_lines(name, lag_first, lag_step, [line_k, decoy_k])
    rng = np.random.default_rng(1701)
    lags = model.lag_list(lag_first, lag_step)

    # Line strong in bands 2 to 9, weak in 10 to 15, and a decoy line only in bands 0 and 1
    line = band_profile([0, 0] + [1.0] * 8 + [0.3] * 6)
    decoy = band_profile([1.0, 1.0] + [0] * 14) * complex(math.cos(math.pi / 4), math.sin(math.pi / 4))
    fft_shift, band_shift = 1, 7
    bins_i, bins_q = spectrum(rng, [(int(lags[line_k]), line), (int(lags[decoy_k]), decoy)],
                              rms=70.0, fft_shift=fft_shift)

    # Place rounding edge values in band 5 of X
    edges = [2047, -2048, 256, 255, 254, 253, -255, -256, -257, -258, -259, 3, 1, -1, -2, -3]
    bins_i[0, 320:320 + len(edges)] = edges
    bins_q[0, 320:320 + len(edges)] = edges[::-1]

    templates = [random_template(rng) for _ in range(model.PROFILES)]
    symbols = symbol_frame(rng, templates[0], offset=2047, order=1, quadrants=(2, 0), phases_degrees=(-10, 20))
    pilot_threshold = 6000000
    profiles = [profile(30, 50, 3000000, pilot_threshold),
                profile(90, 110, 1400000, pilot_threshold),
                profile(0, 29, 2000000, pilot_threshold),
                profile(51, 89, 1500000, pilot_threshold),
                profile(111, 127, 2000000, pilot_threshold),
                profile(0, 0, 0, 0, enable=False),
                profile(0, 0, 0, 0, enable=False),
                profile(0, 0, 0, 0, enable=False)]

    # FRAMES = 0 acts as one frame
    writes = config_writes(0, fft_shift, band_shift, lag_first, lag_step, 0xFFFC, 0, profiles, templates)
    fft_beats, symbol_beats, result = run_case(name, writes, (bins_i, bins_q), symbols)

    # Count saturation in both roundings
    raw = np.concatenate([bins_i.ravel(), bins_q.ravel()])
    rounded_raw = (raw + (1 << (fft_shift - 1))) >> fft_shift
    saturated_bins = int(np.count_nonzero((rounded_raw > 127) | (rounded_raw < -128)))
    sum_real, sum_imag = result["spectrum"]["band_sums"]
    parts = np.concatenate([sum_real.ravel(), sum_imag.ravel()])
    rounded_parts = (parts + (1 << (band_shift - 1))) >> band_shift
    saturated_parts = int(np.count_nonzero((rounded_parts > 4095) | (rounded_parts < -4096)))
    line_parts = np.concatenate([sum_real[line_k], sum_imag[line_k]])
    line_saturated = int(np.count_nonzero(np.abs((line_parts + (1 << (band_shift - 1))) >> band_shift) > 4095))
    print("  %d of %d bin parts saturate after FFT rounding" % (saturated_bins, raw.size))
    print("  %d of %d band sum parts saturate after band rounding, %d of 32 at the line's k" % (
        saturated_parts, parts.size, line_saturated))
    print("  edge values %s round to %s" % (edges, [int(v) for v in model.round_fft(edges, fft_shift)]))
    if saturated_bins == 0 or line_saturated == 0 or line_saturated == 32:
        fail(name, "the case does not saturate as built")

    # Show that the decoy would pass with every band enabled
    all_bands = model.lag_metric(result["spectrum"]["acc"], 0xFFFF)
    print("  profile 1 with every band enabled would read %d against %d" % (
        max(all_bands[90:111]), 16 * profiles[1]["peak_threshold"]))
    if max(all_bands[90:111]) < MARGIN * 16 * profiles[1]["peak_threshold"]:
        fail(name, "the decoy in bands 0 and 1 would not pass with every band enabled")

    expect_outcome(name, result, model.OUTCOME_LOCKED, candidates=[0], searched=[0],
                   handover=(0, 2047, 1, 2, 0))
    write_case(name, writes, fft_beats, symbol_beats, result)


def case_search_ties():
    name = "search_ties"
    print("case %s: every lag ties, every enabled profile ties, profile 0 disabled over the lags" % name)

    # Repeat one band of 64 bins over the frame and step the lags by 64, so that every band
    # sum, and so every lag metric, is the same
    lag_first, lag_step, band_enable, band_shift = 21, 64, 0x7FFF, 4
    rng = np.random.default_rng(1801)
    base = complex_gaussian(rng, (2, model.BAND_BINS))
    period = base + 0.8 * np.roll(base, lag_first % model.BAND_BINS, axis=1)
    bins = np.tile(period, (1, model.BANDS))
    fft_shift = 3
    bins *= 20.0 / math.sqrt(np.mean(np.abs(bins) ** 2) / 2) * (1 << fft_shift)
    bins_i = np.clip(np.round(bins.real), -2048, 2047).astype(np.int64)
    bins_q = np.clip(np.round(bins.imag), -2048, 2047).astype(np.int64)

    templates = [random_template(rng) for _ in range(model.PROFILES)]
    symbols = symbol_frame(rng, templates[1], offset=1000, order=0, quadrants=(1, 2), phases_degrees=(8, -12))

    # Profile 0 is disabled over a non-empty window. The last three profiles pass with
    # threshold 0, which a peak of 0 also passes.
    pilot_threshold = 6000000
    windows = [(3, 9), (0, 15), (16, 40), (41, 60), (61, 80), (81, 99), (100, 110), (111, 127)]
    thresholds = [0, 5500000, 5500000, 5500000, 5500000, 0, 0, 0]
    profiles = [profile(lo, hi, threshold, pilot_threshold, enable=p > 0)
                for p, ((lo, hi), threshold) in enumerate(zip(windows, thresholds))]
    writes = config_writes(1, fft_shift, band_shift, lag_first, lag_step, band_enable, 0, profiles, templates)
    fft_beats, symbol_beats, result = run_case(name, writes, (bins_i, bins_q), symbols)

    # Set bit 3 of the metric, the highest bit that PEAK_METRIC leaves out, so that a peak that
    # reads 8 low moves to a later tied lag
    metric = result["spectrum"]["metric"]
    print("  every lag reads M = %d (0x%X)" % (metric[0], metric[0]))
    if len(set(metric)) != 1:
        fail(name, "the lag metrics are not all equal")
    if not metric[0] & 8:
        fail(name, "bit 3 of the metric is clear")
    for p in range(1, model.PROFILES):
        if result["peak_lags"][p] != windows[p][0]:
            fail(name, "profile %d peaks at k %s, not at the low end of its window" % (p, result["peak_lags"][p]))

    expect_outcome(name, result, model.OUTCOME_LOCKED, candidates=[1, 2, 3, 4, 5, 6, 7], searched=[1],
                   handover=(1, 1000, 0, 1, 2))


def case_ranking_ties():
    name = "ranking_ties"
    print("case %s: profiles 0 and 1 share a window below a stronger profile 2" % name)
    check_lines(name, WORKLOAD_LAG_FIRST, WORKLOAD_LAG_STEP, [WORKLOAD_STRONG_K, WORKLOAD_WEAK_K])
    rng = np.random.default_rng(1801)
    bins = workload_spectrum(rng)
    templates = [random_template(rng) for _ in range(model.PROFILES)]
    symbols = symbol_frame(rng, templates[2], offset=555, order=0, quadrants=(3, 0), phases_degrees=(8, -12))

    # Profiles 0 and 1 peak alike on the weak line, so the second round of the ranking
    # meets a tie that only the profile number breaks
    pilot_threshold = WORKLOAD_PILOT_THRESHOLD
    profiles = [profile(30, 45, 500000, pilot_threshold),
                profile(30, 45, 500000, pilot_threshold),
                profile(80, 95, 900000, pilot_threshold),
                profile(46, 60, 900000, pilot_threshold),
                profile(61, 75, 800000, pilot_threshold),
                profile(100, 115, 1000000, pilot_threshold),
                profile(0, 14, 900000, pilot_threshold),
                profile(116, 127, 900000, pilot_threshold)]
    writes = config_writes(1, 3, 5, WORKLOAD_LAG_FIRST, WORKLOAD_LAG_STEP, 0xFFFF, 0, profiles, templates)
    fft_beats, symbol_beats, result = run_case(name, writes, bins, symbols)
    if result["peaks"][0] != result["peaks"][1] or result["peaks"][2] <= result["peaks"][0]:
        fail(name, "profiles 0 and 1 do not tie below profile 2")
    expect_outcome(name, result, model.OUTCOME_LOCKED, candidates=[2, 0, 1], searched=[2],
                   handover=(2, 555, 0, 3, 0))
    write_case(name, writes, fft_beats, symbol_beats, result)


def main():
    os.makedirs(CASE_DIR, exist_ok=True)
    workload_one = case_workload("workload_f1", 1)
    workload_three = case_workload("workload_f3", 3)
    ratios = {p: workload_three["peaks"][p] / workload_one["peaks"][p] for p in range(model.PROFILES)}
    print("workload_f3 over workload_f1 peak ratios: %s" % ", ".join("%.2f" % r for r in ratios.values()))
    case_r1_power()
    case_r2_same_rate()
    case_r3_quadrants()
    case_fail_no_candidate()
    case_fail_weak_pilot()
    case_shifts()
    case_search_ties()
    case_ranking_ties()
    if FAILURES:
        print("%d case errors:" % len(FAILURES))
        for message in FAILURES:
            print("  " + message)
        return 1
    print("all cases written")
    return 0


if __name__ == "__main__":
    sys.exit(main())
