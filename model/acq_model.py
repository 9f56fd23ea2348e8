# Hoylake-ACQ reference model

import numpy as np

BINS = 1024
FFT_BEATS = 256
BANDS = 16
BAND_BINS = 64
LAG_COUNT = 128
SYMBOLS = 2048
SYMBOL_BEATS = 512
PILOT_LENGTH = 128
PROFILES = 8
TEMPLATE_WORDS = 64
WORDS_PER_PROFILE = 8

ACCUMULATOR_MAX = (1 << 32) - 1

# Register offsets
ID = 0x000
HWCFG = 0x004
CONTROL = 0x008
STATUS = 0x00C
IRQ_STATUS = 0x010
IRQ_ENABLE = 0x014
FRAMES = 0x020
SHIFTS = 0x024
LAGS = 0x028
BAND_ENABLE = 0x02C
RETRIES = 0x030
TIMEOUTS = 0x034
RESULT = 0x100
HANDOVER = 0x104
CANDIDATES = 0x108
PILOT_PEAK = 0x10C
TEMPLATE_BASE = 0x800
END_ADDRESS = 0xFFF

OUTCOME_NONE = 0
OUTCOME_LOCKED = 1
OUTCOME_FAILED = 2
OUTCOME_ABORTED = 3

CAUSE_NONE = 0
CAUSE_NO_CANDIDATE = 1
CAUSE_WEAK_PILOT = 2
CAUSE_FRAME_TIMEOUT = 3
CAUSE_MARKER_TIMEOUT = 4

CONFIG_RESET = {
    FRAMES: 1,
    SHIFTS: 0,
    LAGS: 0x00010001,
    BAND_ENABLE: 0x0000FFFF,
    RETRIES: 0,
    TIMEOUTS: 0xFFFFFFFF,
}

CONFIG_MASK = {
    FRAMES: 0x0000007F,
    SHIFTS: 0x00000F07,
    LAGS: 0x03FF03FF,
    BAND_ENABLE: 0x0000FFFF,
    RETRIES: 0x0000000F,
    TIMEOUTS: 0xFFFFFFFF,
}

EXPECT_NAMES = (["RESULT", "HANDOVER", "CANDIDATES", "PILOT_PEAK"]
                + ["PEAK_METRIC_%d" % p for p in range(PROFILES)]
                + ["PEAK_LAG_%d" % p for p in range(PROFILES)])


def window_address(profile):
    return 0x040 + 16 * profile


def peak_threshold_address(profile):
    return 0x044 + 16 * profile


def pilot_threshold_address(profile):
    return 0x048 + 16 * profile


def template_address(word, half):
    return TEMPLATE_BASE + 8 * word + 4 * half


def window_value(lag_lo, lag_hi, enable=True):
    return (int(enable) << 31) | ((lag_hi & 0x7F) << 8) | (lag_lo & 0x7F)


def signed(values, bits):
    values = np.asarray(values, dtype=np.int64) & ((1 << bits) - 1)
    return np.where(values >> (bits - 1), values - (1 << bits), values)


# Configuration from the AHB writes

class Config:

    def __init__(self, writes):
        self.registers = dict(CONFIG_RESET)
        self.window = [0] * PROFILES
        self.peak_threshold = [0] * PROFILES
        self.pilot_threshold = [0] * PROFILES
        self.template_halves = {}
        for address, data in writes:
            self.write(address, data)
        missing = [w for w in range(TEMPLATE_WORDS)
                   if (w, 0) not in self.template_halves or (w, 1) not in self.template_halves]
        if missing:
            raise ValueError("template words never written: %s" % missing)
        self.template = [(self.template_halves[(w, 1)] << 32) | self.template_halves[(w, 0)]
                         for w in range(TEMPLATE_WORDS)]

    def write(self, address, data):
        data &= 0xFFFFFFFF
        if address in CONFIG_MASK:
            self.registers[address] = data & CONFIG_MASK[address]
        elif 0x040 <= address < 0x0C0 and address % 16 in (0, 4, 8):
            profile = (address - 0x040) // 16
            field = address % 16
            if field == 0:
                self.window[profile] = data & 0x80007F7F
            elif field == 4:
                self.peak_threshold[profile] = data
            else:
                self.pilot_threshold[profile] = data
        elif TEMPLATE_BASE <= address < TEMPLATE_BASE + 8 * TEMPLATE_WORDS and address % 4 == 0:
            offset = address - TEMPLATE_BASE
            self.template_halves[(offset // 8, (offset // 4) % 2)] = data
        else:
            raise ValueError("write to 0x%03X is not a configuration register" % address)

    @property
    def frames(self):
        return min(max(self.registers[FRAMES] & 0x7F, 1), 64)

    @property
    def fft_shift(self):
        return self.registers[SHIFTS] & 0x7

    @property
    def band_shift(self):
        return (self.registers[SHIFTS] >> 8) & 0xF

    @property
    def lag_first(self):
        return self.registers[LAGS] & 0x3FF

    @property
    def lag_step(self):
        return (self.registers[LAGS] >> 16) & 0x3FF

    @property
    def band_enable(self):
        return self.registers[BAND_ENABLE] & 0xFFFF

    @property
    def retries(self):
        return self.registers[RETRIES] & 0xF

    def profile_window(self, profile):
        value = self.window[profile]
        return bool(value >> 31), value & 0x7F, (value >> 8) & 0x7F


# Tap packing

def pack_fft_frame(bins_i, bins_q):
    bins_i = np.asarray(bins_i, dtype=np.int64)
    bins_q = np.asarray(bins_q, dtype=np.int64)
    beats = []
    for t in range(FFT_BEATS):
        word = 0
        for k in range(8):
            polarization, n = k // 4, 4 * t + k % 4
            value = (int(bins_i[polarization, n]) & 0xFFF) | ((int(bins_q[polarization, n]) & 0xFFF) << 12)
            word |= value << (24 * k)
        beats.append(word)
    return beats


def unpack_fft_frame(beats):
    if len(beats) != FFT_BEATS:
        raise ValueError("a spectrum frame has %d beats, not %d" % (FFT_BEATS, len(beats)))
    bins_i = np.zeros((2, BINS), dtype=np.int64)
    bins_q = np.zeros((2, BINS), dtype=np.int64)
    for t, word in enumerate(beats):
        for k in range(8):
            value = (word >> (24 * k)) & 0xFFFFFF
            polarization, n = k // 4, 4 * t + k % 4
            bins_i[polarization, n] = value & 0xFFF
            bins_q[polarization, n] = value >> 12
    return signed(bins_i, 12), signed(bins_q, 12)


def pack_symbol_frame(symbols_i, symbols_q):
    symbols_i = np.asarray(symbols_i, dtype=np.int64)
    symbols_q = np.asarray(symbols_q, dtype=np.int64)
    beats = []
    for m in range(SYMBOL_BEATS):
        word = 0
        for j in range(8):
            polarization, n = j // 4, 4 * m + j % 4
            value = (int(symbols_i[polarization, n]) & 0xFF) | ((int(symbols_q[polarization, n]) & 0xFF) << 8)
            word |= value << (16 * j)
        beats.append(word)
    return beats


def capture_symbols(beats):
    if len(beats) != SYMBOL_BEATS:
        raise ValueError("a symbol frame has %d beats, not %d" % (SYMBOL_BEATS, len(beats)))
    symbols_i = np.zeros((2, SYMBOLS), dtype=np.int64)
    symbols_q = np.zeros((2, SYMBOLS), dtype=np.int64)
    for m, word in enumerate(beats):
        for j in range(8):
            value = (word >> (16 * j)) & 0xFFFF
            polarization, n = j // 4, 4 * m + j % 4
            symbols_i[polarization, n] = value & 0xFF
            symbols_q[polarization, n] = value >> 8
    return signed(symbols_i, 8), signed(symbols_q, 8)


# Spectrum pass

def round_shift(values, shift, low, high):
    values = np.asarray(values, dtype=np.int64)
    offset = (1 << (shift - 1)) if shift > 0 else 0
    return np.clip((values + offset) >> shift, low, high)


def round_fft(values, shift):
    return round_shift(values, shift, -128, 127)


def round_band(values, shift):
    return round_shift(values, shift, -4096, 4095)


def lag_list(lag_first, lag_step):
    return np.array([(lag_first + k * lag_step) % BINS for k in range(LAG_COUNT)], dtype=np.int64)


def band_sums(a_i, a_q, lags):
    # Copy A and copy B hold the same rounded frame
    b_index = (np.arange(BINS)[None, :] + np.asarray(lags)[:, None]) % BINS
    b_i = a_i[:, b_index]
    b_q = a_q[:, b_index]
    product_real = a_i[:, None, :] * b_i + a_q[:, None, :] * b_q
    product_imag = a_q[:, None, :] * b_i - a_i[:, None, :] * b_q
    shape = (2, len(lags), BANDS, BAND_BINS)
    sum_real = product_real.reshape(shape).sum(axis=(0, 3))
    sum_imag = product_imag.reshape(shape).sum(axis=(0, 3))
    limit = 1 << 23
    if np.any(np.abs(sum_real) > limit) or np.any(np.abs(sum_imag) > limit):
        raise AssertionError("band sum exceeds 24 bits")
    return sum_real, sum_imag


def band_power(sum_real, sum_imag, band_shift):
    c_real = round_band(sum_real, band_shift)
    c_imag = round_band(sum_imag, band_shift)
    return c_real * c_real + c_imag * c_imag


def accumulate(frame_powers):
    acc = None
    for power in frame_powers:
        power = np.asarray(power, dtype=np.int64)
        if acc is None:
            acc = power.copy()
        else:
            acc = np.minimum(acc + power, ACCUMULATOR_MAX)
    return acc


def lag_metric(acc, band_enable):
    enabled = np.array([(band_enable >> b) & 1 for b in range(BANDS)], dtype=np.int64)
    metric = (np.asarray(acc, dtype=np.int64) * enabled[None, :]).sum(axis=1)
    return [int(m) for m in metric]


def profile_peak(metric, enable, lag_lo, lag_hi):
    if not enable or lag_lo > lag_hi:
        return None
    best_k = lag_lo
    for k in range(lag_lo, lag_hi + 1):
        if metric[k] > metric[best_k]:
            best_k = k
    return metric[best_k], best_k


def order_candidates(peaks, passed):
    listed = [p for p in range(PROFILES) if passed[p]]
    return sorted(listed, key=lambda p: (-peaks[p], p))


def pack_candidates(candidates):
    value = len(candidates) << 24
    for entry, profile in enumerate(candidates):
        value |= profile << (3 * entry)
    return value


def peak_search(metric, config):
    peaks = [None] * PROFILES
    lags = [None] * PROFILES
    passed = [False] * PROFILES
    for p in range(PROFILES):
        found = profile_peak(metric, *config.profile_window(p))
        if found is None:
            continue
        peaks[p], lags[p] = found
        passed[p] = peaks[p] >= config.peak_threshold[p] * 16
    return peaks, lags, passed, order_candidates(peaks, passed)


# Pilot search

def decode_template(template_words, profile):
    t_i = np.zeros((2, PILOT_LENGTH), dtype=np.int64)
    t_q = np.zeros((2, PILOT_LENGTH), dtype=np.int64)
    for i in range(PILOT_LENGTH):
        word = template_words[WORDS_PER_PROFILE * profile + i // 16]
        nibble = (word >> (4 * (i % 16))) & 0xF
        signs = [1 - 2 * ((nibble >> bit) & 1) for bit in range(4)]
        t_i[0, i], t_q[0, i], t_i[1, i], t_q[1, i] = signs
    return t_i, t_q


def encode_template(t_i, t_q):
    # Use Python integers, because bit 63 of an int64 is its sign
    words = [0] * WORDS_PER_PROFILE
    for i in range(PILOT_LENGTH):
        nibble = 0
        for bit, value in enumerate((t_i[0][i], t_q[0][i], t_i[1][i], t_q[1][i])):
            if int(value) not in (1, -1):
                raise ValueError("template symbol parts must be +1 or -1")
            nibble |= int(int(value) < 0) << bit
        words[i // 16] |= nibble << (4 * (i % 16))
    return words


def quadrant(real, imag):
    u = real + imag
    v = imag - real
    if u >= 0:
        return 1 if v >= 0 else 0
    return 2 if v >= 0 else 3


def lane_sums(r_i, r_q, t_i, t_q):
    # U[d, o, q] for every offset, order and template polarization
    window = (np.arange(SYMBOLS)[:, None] + np.arange(PILOT_LENGTH)[None, :]) % SYMBOLS
    u_real = np.zeros((SYMBOLS, 2, 2), dtype=np.int64)
    u_imag = np.zeros((SYMBOLS, 2, 2), dtype=np.int64)
    for order in range(2):
        for q in range(2):
            polarization = q ^ order
            w_i = r_i[polarization][window]
            w_q = r_q[polarization][window]
            u_real[:, order, q] = w_i @ t_i[q] + w_q @ t_q[q]
            u_imag[:, order, q] = w_q @ t_i[q] - w_i @ t_q[q]
    limit = 1 << 16
    if np.any(np.abs(u_real) > limit) or np.any(np.abs(u_imag) > limit):
        raise AssertionError("lane sum exceeds 17 bits")
    return u_real, u_imag


def pilot_search(r_i, r_q, t_i, t_q):
    u_real, u_imag = lane_sums(r_i, r_q, t_i, t_q)
    metric = (u_real * u_real + u_imag * u_imag).sum(axis=2)

    # Flatten offset-major so the first maximum has the lowest d, then o = 0
    flat = metric.reshape(-1)
    index = int(np.argmax(flat))
    offset, order = divmod(index, 2)
    return {
        "metric": metric,
        "peak": int(flat[index]),
        "offset": offset,
        "order": order,
        "u_x": (int(u_real[offset, order, 0]), int(u_imag[offset, order, 0])),
        "u_y": (int(u_real[offset, order, 1]), int(u_imag[offset, order, 1])),
        "quadrant_x": quadrant(int(u_real[offset, order, 0]), int(u_imag[offset, order, 0])),
        "quadrant_y": quadrant(int(u_real[offset, order, 1]), int(u_imag[offset, order, 1])),
    }


def pack_handover(profile, offset, order, quadrant_x, quadrant_y, sequence=0):
    return (profile & 0x7) | ((offset & 0x7FF) << 3) | ((order & 1) << 14) \
        | ((quadrant_x & 3) << 15) | ((quadrant_y & 3) << 17) | ((sequence & 1) << 31)


def handover_sequence(word):
    return (word >> 31) & 1


def pack_result(outcome, cause, attempts):
    return (outcome & 3) | ((cause & 7) << 4) | ((attempts & 0x1F) << 8)


# Whole acquisition

def spectrum_pass(config, fft_beats):
    bins_i, bins_q = unpack_fft_frame(fft_beats)
    a_i = round_fft(bins_i, config.fft_shift)
    a_q = round_fft(bins_q, config.fft_shift)
    lags = lag_list(config.lag_first, config.lag_step)
    sum_real, sum_imag = band_sums(a_i, a_q, lags)
    power = band_power(sum_real, sum_imag, config.band_shift)

    # Repeat the same frame F times because the tap repeats it
    acc = accumulate([power] * config.frames)
    return {
        "rounded": (a_i, a_q),
        "lags": lags,
        "band_sums": (sum_real, sum_imag),
        "power": power,
        "acc": acc,
        "metric": lag_metric(acc, config.band_enable),
    }


# handover is the HANDOVER word before the acquisition, 0 after a core reset
def acquire(writes, fft_beats, symbol_beats, handover=0):
    config = Config(writes)
    spectrum = spectrum_pass(config, fft_beats)
    peaks, peak_lags, passed, candidates = peak_search(spectrum["metric"], config)
    registers = dict.fromkeys(EXPECT_NAMES, 0)
    registers["HANDOVER"] = handover
    for p in range(PROFILES):
        if peaks[p] is not None:
            registers["PEAK_METRIC_%d" % p] = (peaks[p] >> 4) & 0xFFFFFFFF
            registers["PEAK_LAG_%d" % p] = peak_lags[p]
    registers["CANDIDATES"] = pack_candidates(candidates)

    # Search listed profiles in order, the first passing pilot wins
    searches = []
    winner = None
    if candidates:
        r_i, r_q = capture_symbols(symbol_beats)
        for profile in candidates:
            t_i, t_q = decode_template(config.template, profile)
            search = pilot_search(r_i, r_q, t_i, t_q)
            search["profile"] = profile
            search["passed"] = search["peak"] >= config.pilot_threshold[profile] * 16
            searches.append(search)
            registers["PILOT_PEAK"] = (search["peak"] >> 4) & 0xFFFFFFFF
            if search["passed"]:
                winner = search
                break

    # Every attempt sees the same frames, so a failed attempt fails again alike
    if winner is not None:
        registers["HANDOVER"] = pack_handover(winner["profile"], winner["offset"], winner["order"],
                                              winner["quadrant_x"], winner["quadrant_y"],
                                              1 - handover_sequence(handover))
        registers["RESULT"] = pack_result(OUTCOME_LOCKED, CAUSE_NONE, 1)
    else:
        cause = CAUSE_WEAK_PILOT if candidates else CAUSE_NO_CANDIDATE
        registers["RESULT"] = pack_result(OUTCOME_FAILED, cause, config.retries + 1)

    return {
        "config": config,
        "spectrum": spectrum,
        "peaks": peaks,
        "peak_lags": peak_lags,
        "passed": passed,
        "candidates": candidates,
        "searches": searches,
        "winner": winner,
        "registers": registers,
        "expect": [registers[name] for name in EXPECT_NAMES],
    }
