import numpy as np

from model.arith import (
    SCALES_CONSTRAINT_FORWARD,
    SCALES_CONSTRAINT_INVERSE,
    SCALES_ENERGY,
    SCALES_ERROR,
    SCALES_FOLD_INVERSE,
    SCALES_WINDOW,
    cmul,
    conj,
    fft32,
    fft64,
    fits,
    ifft32,
    ifft64,
    rnd,
    sat,
    satu,
)

FILTERS = ("xx", "xy", "yx", "yy")
FILTER_INDEX = {name: index for index, name in enumerate(FILTERS)}

WINDOW_SIZE = 64
SYMBOLS_PER_WINDOW = 16
TAPS = 32
MAIN_LAG = 16
GUARD = 2
MIN_LENGTH = 8
MAX_LENGTH = 32
PERIOD = 8
OPEN_PERIODS = 64
OPEN_ADAPTATIONS = 8
TAIL_SHIFT_MIN = 4
TAIL_SHIFT_MAX = 8

SAMPLE_WIDTH = 8
DATA_WIDTH = 12
COEF_WIDTH = 12
ACCUM_WIDTH = 16
SYMBOL_WIDTH = 10
ENERGY_WIDTH = 16
ERROR_WIDTH = 16
MU_WIDTH = 16
R2_WIDTH = 18
THRESHOLD_WIDTH = 16
LENGTH_WIDTH = 6
RESTART_BIT = 56
REVISION_BIT = 60


# reset filter

def reset_accumulators():
    accum = np.zeros((4, WINDOW_SIZE, 2), dtype=np.int64)
    rotation = np.array([[1, 0], [0, -1], [-1, 0], [0, 1]], dtype=np.int64)
    unit = 16384 * rotation[np.arange(WINDOW_SIZE) % 4]
    accum[FILTER_INDEX["xx"]] = unit
    accum[FILTER_INDEX["yy"]] = unit
    return accum


def active_from_accumulators(accum):
    return sat(rnd(np.asarray(accum, dtype=np.int64), 4), COEF_WIDTH)


# filtering path

def to_samples(samples):
    array = np.asarray(samples)
    if array.dtype.kind not in "iu":
        raise TypeError("samples must be integer (I, Q) pairs")
    array = array.astype(np.int64)
    if array.shape != (WINDOW_SIZE, 2):
        raise ValueError("a window is 64 samples of (I, Q), got shape %r" % (array.shape,))
    if not fits(array, SAMPLE_WIDTH):
        raise ValueError("samples must be 8-bit signed")
    return array


def bin_stage(active, spectra):
    # spectra holds X then Y, and the result holds Z_x then Z_y
    products = np.stack([
        rnd(cmul(active[FILTER_INDEX[name]], spectra[0 if name[1] == "x" else 1]), 10)
        for name in FILTERS
    ])
    folded = []
    for output in (0, 1):
        total = products[2 * output] + products[2 * output + 1]
        total = total[:32] + total[32:]
        folded.append(sat(rnd(total, 1), DATA_WIDTH))
    return np.stack(folded), products


def filter_window(active, x, y):
    if not fits(active, COEF_WIDTH):
        raise ValueError("coefficients exceed 12 bits")
    samples = np.stack([to_samples(x), to_samples(y)])
    spectra = fft64(samples, SCALES_WINDOW)
    folded, products = bin_stage(active, spectra)
    outputs = ifft32(folded, SCALES_FOLD_INVERSE)
    symbols = sat(outputs[:, 16:32], SYMBOL_WIDTH)
    trace = {
        "samples": samples,
        "spectra": spectra,
        "products": products,
        "folded": folded,
        "outputs": outputs,
        "symbols": symbols,
    }
    return symbols, trace


def symbol_tuples(symbols):
    return [
        (int(symbols[0, m, 0]), int(symbols[0, m, 1]), int(symbols[1, m, 0]), int(symbols[1, m, 1]))
        for m in range(SYMBOLS_PER_WINDOW)
    ]


# adaptation

def cma_error(symbols, r2):
    power = symbols[..., 0] ** 2 + symbols[..., 1] ** 2
    distance = sat(rnd(power - r2, 4), ERROR_WIDTH)
    error = sat(rnd(symbols * distance[..., None], 8), DATA_WIDTH)
    return distance, error


def error_spectrum(error):
    padded = np.zeros(error.shape[:-2] + (32, 2), dtype=np.int64)
    padded[..., 16:32, :] = error
    spectrum = fft32(padded, SCALES_ERROR)
    return padded, np.concatenate([spectrum, spectrum], axis=-2)


def gradient(error_spectrum64, input_spectrum):
    return sat(rnd(cmul(error_spectrum64, conj(input_spectrum)), 10), DATA_WIDTH)


def window_lags(length):
    half = length // 2
    return MAIN_LAG - half, MAIN_LAG + half - 1


def tail_shift(mu):
    lead = int(mu).bit_length() - 1
    return min(max(19 - lead, TAIL_SHIFT_MIN), TAIL_SHIFT_MAX)


def constrain(gradient_spectrum, length, tail=None, mu=0):
    # tail: lags 32 to 63 of this filter's last energy transform, or None
    taps = ifft64(gradient_spectrum, SCALES_CONSTRAINT_INVERSE)
    first, last = window_lags(length)
    lags = np.arange(WINDOW_SIZE)
    keep = (lags >= first) & (lags <= last)
    masked = np.where(keep[:, None], taps, 0)
    if tail is not None:
        masked[..., TAPS:, :] = sat(np.asarray(tail, dtype=np.int64) << tail_shift(mu), DATA_WIDTH)
    constrained = fft64(masked, SCALES_CONSTRAINT_FORWARD)
    return taps, masked, constrained


def update_accumulators(accum, constrained, mu):
    step = rnd(np.int64(mu) * np.asarray(constrained, dtype=np.int64), 16)
    return sat(np.asarray(accum, dtype=np.int64) - step, ACCUM_WIDTH)


def tap_energies(active_filter):
    taps = ifft64(active_filter, SCALES_ENERGY)
    power = taps[..., :TAPS, 0] ** 2 + taps[..., :TAPS, 1] ** 2
    return taps, satu(rnd(power, 6), ENERGY_WIDTH)


def active_length(energy_sum, threshold):
    need = 0
    for lag in range(TAPS):
        if int(energy_sum[lag]) >= threshold:
            need = max(need, MAIN_LAG + GUARD - lag, lag - (MAIN_LAG - GUARD - 1))
    return min(max(2 * need, MIN_LENGTH), MAX_LENGTH)


def length_in_force(count, computed):
    # the window opens fully for the first adaptations of every OPEN_PERIODS, by adaptation count
    if count % OPEN_PERIODS < OPEN_ADAPTATIONS:
        return MAX_LENGTH
    return computed


def adapt(accum, active, profiles, length, config, count, window_trace, tail=None):
    # tail: (filter, lags 32 to 63) from the previous adaptation's energy transform
    mu, r2, threshold = config
    symbols = window_trace["symbols"]
    spectra = window_trace["spectra"]

    distance, error = cma_error(symbols, r2)
    padded, spectrum64 = error_spectrum(error)

    new_accum = np.array(accum, dtype=np.int64)
    gradients = np.zeros_like(new_accum)
    constrained = np.zeros_like(new_accum)
    for index, name in enumerate(FILTERS):
        output = 0 if name[0] == "x" else 1
        source = 0 if name[1] == "x" else 1
        gradients[index] = gradient(spectrum64[output], spectra[source])
        own_tail = tail[1] if tail is not None and tail[0] == index else None
        constrained[index] = constrain(gradients[index], length, own_tail, mu)[2]
        new_accum[index] = update_accumulators(new_accum[index], constrained[index], mu)
    new_active = active_from_accumulators(new_accum)

    # energy of the set in force during this period, one filter in rotation
    energy_filter = count % 4
    new_profiles = np.array(profiles, dtype=np.int64)
    energy_taps, new_profiles[energy_filter] = tap_energies(active[energy_filter])
    energy_sum = new_profiles.sum(axis=0)
    new_length = active_length(energy_sum, threshold)

    trace = {
        "distance": distance,
        "error": error,
        "error_padded": padded,
        "error_spectrum": spectrum64,
        "gradients": gradients,
        "constrained": constrained,
        "energy_filter": energy_filter,
        "energy_sum": energy_sum,
        "length_used": length,
        "tail": (energy_filter, energy_taps[TAPS:]),
    }
    return new_accum, new_active, new_profiles, new_length, trace


# port and ring words

def pack_window_word(x_sample, y_sample):
    fields = (x_sample[0], x_sample[1], y_sample[0], y_sample[1])
    word = 0
    for position, value in enumerate(fields):
        word |= (int(value) & 0xFF) << (8 * position)
    return word


def pack_symbol_word(symbol):
    word = 0
    for position, value in enumerate(symbol):
        word |= (int(value) & 0x3FF) << (10 * position)
    return word


def unpack_symbol_word(word):
    fields = []
    for position in range(4):
        value = (word >> (10 * position)) & 0x3FF
        fields.append(value - 1024 if value >= 512 else value)
    return tuple(fields)


def pack_ring_word(mu, r2, threshold, length=0, restart=0, revision=0):
    return ((mu & 0xFFFF) | ((r2 & 0x3FFFF) << 16) | ((threshold & 0xFFFF) << 34) | ((length & 0x3F) << 50)
            | ((restart & 1) << RESTART_BIT) | ((revision & 0xF) << REVISION_BIT))


def unpack_ring_word(word):
    return {
        "mu": word & 0xFFFF,
        "r2": (word >> 16) & 0x3FFFF,
        "threshold": (word >> 34) & 0xFFFF,
        "length": (word >> 50) & 0x3F,
        "restart": (word >> RESTART_BIT) & 1,
        "revision": (word >> REVISION_BIT) & 0xF,
    }


def check_config(mu, r2, threshold, restart=0):
    for name, value, width in (("mu", mu, MU_WIDTH), ("r2", r2, R2_WIDTH), ("threshold", threshold, THRESHOLD_WIDTH)):
        if not 0 <= int(value) < (1 << width):
            raise ValueError("%s = %r does not fit %d unsigned bits" % (name, value, width))
    if restart not in (0, 1, False, True):
        raise ValueError("restart = %r is not one bit" % (restart,))
    return int(mu), int(r2), int(threshold), int(restart)


class Engine:
    def __init__(self):
        self.staged = None
        self._clear()

    def _clear(self):
        self.accum = reset_accumulators()
        self.active = active_from_accumulators(self.accum)
        self.pending_active = None
        self.profiles = np.zeros((4, TAPS), dtype=np.int64)
        self.tail = None
        self.L = MAX_LENGTH
        self.config = None
        self.restart = 0
        self.restart_request = 0
        self.adaptations = 0
        self.count = 0
        self.lengths = []
        self.adapted = []
        self.restarted = []
        self.last_window = None
        self.last_adaptation = None

    def core_reset(self, config=None):
        # the reload after the reset is a transfer like any other, so a held restart sets the request
        self._clear()
        self.staged = None
        if config is not None:
            self.transfer(*config)

    def set_config(self, mu, r2, threshold, restart=0):
        self.transfer(mu, r2, threshold, restart)

    def transfer(self, mu, r2, threshold, restart=0):
        self.staged = check_config(mu, r2, threshold, restart)
        if self.staged[3]:
            self.restart_request = 1

    def window(self, x, y):
        phase = self.count % PERIOD
        if phase == 0:
            if self.pending_active is not None:
                self.active = self.pending_active
                self.pending_active = None
            if self.staged is not None:
                self.config = self.staged[:3]
                self.restart = self.staged[3] | self.restart_request
                self.restart_request = 0

        symbols, trace = filter_window(self.active, x, y)
        self.last_window = trace

        adapted = False
        restarted = False
        if phase == 0 and self.config is not None:
            accum, active, profiles, length, adaptation = adapt(
                self.accum, self.active, self.profiles, self.L, self.config, self.adaptations, trace, self.tail)
            if self.restart:
                # every job runs and its results are dropped; the writes give the reset state
                self.accum = reset_accumulators()
                self.pending_active = active_from_accumulators(self.accum)
                self.profiles = np.zeros((4, TAPS), dtype=np.int64)
                self.tail = None
                self.adaptations = 0
                self.L = MAX_LENGTH
                restarted = True
            else:
                self.accum = accum
                self.tail = adaptation["tail"]
                self.pending_active = active
                self.profiles = profiles
                self.adaptations += 1
                self.L = length_in_force(self.adaptations, length)
            adaptation["restart"] = restarted
            adaptation["computed_length"] = length
            self.last_adaptation = adaptation
            adapted = True

        self.adapted.append(adapted)
        self.restarted.append(restarted)
        self.lengths.append(self.L)
        self.count += 1
        return symbol_tuples(symbols)

    def load_accumulators(self, accum):
        # test access: writes both sets as the reset sequence does
        accum = np.array(accum, dtype=np.int64)
        if accum.shape != (4, WINDOW_SIZE, 2) or not fits(accum, ACCUM_WIDTH):
            raise ValueError("accumulators are 4 x 64 complex values of 16 bits")
        self.accum = accum
        self.active = active_from_accumulators(accum)
        self.pending_active = None

    def readback(self, window_number):
        # L once the adaptation of that window's period has completed
        return self.lengths[window_number]

    def filter_in_force(self, name):
        return self.active[FILTER_INDEX[name]]
