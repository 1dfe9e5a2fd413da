import functools

import numpy as np
import pytest

from model.fde_model import (
    FILTERS,
    TAPS,
    active_from_accumulators,
    adapt,
    cma_error,
    constrain,
    error_spectrum,
    filter_window,
    gradient,
    reset_accumulators,
    update_accumulators,
)

AMPLITUDE = 60
NOISE = 8
RADIUS_SQUARED = 2 * (2 * AMPLITUDE) ** 2
STEP_SIZE = 65535
SHORT_RUN = 768
LONG_RUN = 4 * SHORT_RUN

# one update's rounding leaves about 0.075 LSB rms in each tail tap, so 3 LSB is forty updates'
# worth and a fifth of an active-set LSB, which a tail driven back towards zero stays under while
# a random walk passes it after about 1,600 updates.
TAIL_BOUND = 3.0

OUTPUT = np.array([0 if name[0] == "x" else 1 for name in FILTERS])
SOURCE = np.array([0 if name[1] == "x" else 1 for name in FILTERS])


def noisy_qpsk_windows(seed, count):
    # QPSK at two samples per symbol with Gaussian noise, as 8-bit samples
    rng = np.random.default_rng(seed)
    symbols = rng.choice([-AMPLITUDE, AMPLITUDE], size=(count, 2, 32, 2))
    samples = np.repeat(symbols, 2, axis=2) + rng.normal(0.0, NOISE, size=(count, 2, 64, 2))
    return np.clip(np.rint(samples), -128, 127).astype(np.int64)


def adaptation(accum, active, x, y, length=32):
    # the update of every filter at once, in the order and with the rounding of adapt
    symbols, trace = filter_window(active, x, y)
    distance, error = cma_error(symbols, RADIUS_SQUARED)
    _, spectrum64 = error_spectrum(error)
    gradients = gradient(spectrum64[OUTPUT], trace["spectra"][SOURCE])
    constrained = constrain(gradients, length)[2]
    accum = update_accumulators(accum, constrained, STEP_SIZE)
    return accum, active_from_accumulators(accum), distance


def tail_rms(accum):
    # lags 32 to 63 of the accumulators at full precision, in accumulator LSBs
    taps = np.fft.ifft(accum[..., 0] + 1j * accum[..., 1], axis=-1)[:, TAPS:]
    return float(np.sqrt(np.mean(np.concatenate([taps.real, taps.imag]) ** 2)))


@functools.lru_cache(maxsize=None)
def long_run():
    windows = noisy_qpsk_windows(2031, LONG_RUN)
    accum = reset_accumulators()
    active = active_from_accumulators(accum)
    result = {"tail": {0: tail_rms(accum)}, "zero_error": 0, "peak": 0}
    for count, (x, y) in enumerate(windows, start=1):
        accum, active, distance = adaptation(accum, active, x, y)
        result["zero_error"] += int(not distance.any())
        result["peak"] = max(result["peak"], int(np.abs(accum).max()))
        if count in (SHORT_RUN, LONG_RUN):
            result["tail"][count] = tail_rms(accum)
    return result


def test_loop_matches_adapt():
    windows = noisy_qpsk_windows(7, 12)
    accum = reset_accumulators()
    active = active_from_accumulators(accum)
    reference = (accum, active, np.zeros((4, TAPS), dtype=np.int64))
    for period, (x, y) in enumerate(windows):
        accum, active, _ = adaptation(accum, active, x, y)
        trace = filter_window(reference[1], x, y)[1]
        expected = adapt(*reference, 32, (STEP_SIZE, RADIUS_SQUARED, 0), period, trace)
        assert np.array_equal(accum, expected[0])
        assert np.array_equal(active, expected[1])
        assert expected[3] == 32
        reference = expected[:3]


def test_operating_point():
    result = long_run()
    assert result["tail"][0] < 1e-9
    assert result["zero_error"] == 0
    assert 16384 <= result["peak"] < 32767


@pytest.mark.xfail(strict=True, reason="open item: rounding of the update walks lags 32 to 63 "
                   "of every filter without bound, since no later gradient reaches them")
def test_tail_lags_stay_bounded():
    tail = long_run()["tail"]
    figures = "tail rms %.2f LSB after %d updates, %.2f after %d" % (
        tail[SHORT_RUN], SHORT_RUN, tail[LONG_RUN], LONG_RUN)
    assert tail[LONG_RUN] < TAIL_BOUND, figures
    assert tail[LONG_RUN] < 1.25 * tail[SHORT_RUN], figures
