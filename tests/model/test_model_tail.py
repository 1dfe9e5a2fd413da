import functools

import numpy as np
import pytest

from model.fde_model import (
    FILTERS,
    Engine,
    TAPS,
    active_from_accumulators,
    adapt,
    cma_error,
    constrain,
    error_spectrum,
    filter_window,
    gradient,
    reset_accumulators,
    tap_energies,
    tail_shift,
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


def adaptation(accum, active, x, y, period, tail, length=32):
    # the update of every filter at once, in the order and with the rounding of adapt
    symbols, trace = filter_window(active, x, y)
    distance, error = cma_error(symbols, RADIUS_SQUARED)
    _, spectrum64 = error_spectrum(error)
    gradients = gradient(spectrum64[OUTPUT], trace["spectra"][SOURCE])
    constrained = constrain(gradients, length)[2]
    if tail is not None:
        constrained[tail[0]] = constrain(gradients[tail[0]], length, tail[1], STEP_SIZE)[2]
    filt = period % 4
    tail = (filt, tap_energies(active[filt])[0][TAPS:])
    accum = update_accumulators(accum, constrained, STEP_SIZE)
    return accum, active_from_accumulators(accum), distance, tail


def tail_rms(accum):
    # lags 32 to 63 of the accumulators at full precision, in accumulator LSBs
    taps = np.fft.ifft(accum[..., 0] + 1j * accum[..., 1], axis=-1)[:, TAPS:]
    return float(np.sqrt(np.mean(np.concatenate([taps.real, taps.imag]) ** 2)))


@functools.lru_cache(maxsize=None)
def long_run():
    windows = noisy_qpsk_windows(2031, LONG_RUN)
    accum = reset_accumulators()
    active = active_from_accumulators(accum)
    tail = None
    result = {"tail": {0: tail_rms(accum)}, "zero_error": 0, "peak": 0}
    for count, (x, y) in enumerate(windows, start=1):
        accum, active, distance, tail = adaptation(accum, active, x, y, count - 1, tail)
        result["zero_error"] += int(not distance.any())
        result["peak"] = max(result["peak"], int(np.abs(accum).max()))
        if count in (SHORT_RUN, LONG_RUN):
            result["tail"][count] = tail_rms(accum)
    return result


def test_loop_matches_adapt():
    windows = noisy_qpsk_windows(7, 12)
    accum = reset_accumulators()
    active = active_from_accumulators(accum)
    tail = None
    reference = (accum, active, np.zeros((4, TAPS), dtype=np.int64))
    reference_tail = None
    for period, (x, y) in enumerate(windows):
        accum, active, _, tail = adaptation(accum, active, x, y, period, tail)
        trace = filter_window(reference[1], x, y)[1]
        expected = adapt(*reference, 32, (STEP_SIZE, RADIUS_SQUARED, 0), period, trace, reference_tail)
        assert np.array_equal(accum, expected[0])
        assert np.array_equal(active, expected[1])
        assert expected[3] == 32
        reference = expected[:3]
        reference_tail = expected[4]["tail"]
        assert tail[0] == reference_tail[0] and np.array_equal(tail[1], reference_tail[1])
    assert np.abs(reference_tail[1]).max() > 0


def test_operating_point():
    result = long_run()
    assert result["tail"][0] < 1e-9
    assert result["zero_error"] == 0
    assert 16384 <= result["peak"] < 32767


def test_tail_lags_stay_bounded():
    tail = long_run()["tail"]
    figures = "tail rms %.2f LSB after %d updates, %.2f after %d" % (
        tail[SHORT_RUN], SHORT_RUN, tail[LONG_RUN], LONG_RUN)
    assert tail[LONG_RUN] < TAIL_BOUND, figures
    assert tail[LONG_RUN] < 1.25 * tail[SHORT_RUN], figures


def test_tail_shift_follows_leading_one():
    expected = {0: 8, 1: 8, 2047: 8, 4095: 8, 4096: 7, 8191: 7, 8192: 6, 16384: 5, 32767: 5, 32768: 4, 65535: 4}
    assert {mu: tail_shift(mu) for mu in expected} == expected


def test_constraint_takes_scaled_tail():
    rng = np.random.default_rng(11)
    spectrum = rng.integers(-2048, 2048, size=(64, 2))
    tail = rng.integers(-40, 40, size=(32, 2))
    tail[0] = (127, -128)
    tail[1] = (-2048, 2047)
    tail[2] = (0, 1)
    plain = constrain(spectrum, 24)
    for mu, shift in ((65535, 4), (4096, 7), (300, 8)):
        taps, masked, constrained = constrain(spectrum, 24, tail, mu)
        scaled = np.clip(tail * (1 << shift), -2048, 2047)
        assert np.array_equal(masked[TAPS:], scaled)
        assert np.array_equal(masked[:TAPS], plain[1][:TAPS])
        assert np.array_equal(taps, plain[0])
    assert np.array_equal(masked[TAPS:TAPS + 3], [[2047, -2048], [-2048, 2047], [0, 256]])
    assert not plain[1][TAPS:].any()
    assert not np.array_equal(constrained, plain[2])


def test_tail_reaches_its_own_filter_only():
    windows = noisy_qpsk_windows(5, 2)
    accum = reset_accumulators()
    active = active_from_accumulators(accum)
    profiles = np.zeros((4, TAPS), dtype=np.int64)
    trace = filter_window(active, *windows[0])[1]
    config = (STEP_SIZE, RADIUS_SQUARED, 0)
    first = adapt(accum, active, profiles, 32, config, 0, trace)
    assert first[4]["tail"][0] == 0
    assert np.array_equal(first[4]["tail"][1], tap_energies(active[0])[0][TAPS:])
    tail = (2, np.full((32, 2), 3, dtype=np.int64))
    second = adapt(accum, active, profiles, 32, config, 0, trace, tail)
    changed = [f for f in range(4) if not np.array_equal(second[4]["constrained"][f], first[4]["constrained"][f])]
    assert changed == [2]


def test_engine_tail_starts_empty():
    engine = Engine()
    engine.core_reset((STEP_SIZE, RADIUS_SQUARED, 0))
    assert engine.tail is None
    windows = noisy_qpsk_windows(3, 9)
    before = engine.active.copy()
    for x, y in windows:
        engine.window(x, y)
    assert engine.tail[0] == 1
    engine.core_reset((STEP_SIZE, RADIUS_SQUARED, 0))
    assert engine.tail is None
    assert np.array_equal(engine.active, before)
