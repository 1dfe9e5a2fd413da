import numpy as np
import pytest

from model.arith import TWIDDLES, fft64, ifft64, ifft64_stages
from model.fde_model import (
    Engine,
    active_from_accumulators,
    active_length,
    constrain,
    reset_accumulators,
    tap_energies,
    update_accumulators,
    window_lags,
)


def rotation(values, exponent_step):
    # values times W64^(exponent_step k), k = 0..63, exact for multiples of 16
    k = np.arange(64)
    w = TWIDDLES[(exponent_step * k) % 64]
    value = np.asarray(values, dtype=np.int64)
    real = (value[0] * w[:, 0] - value[1] * w[:, 1]) // 16384
    imag = (value[0] * w[:, 1] + value[1] * w[:, 0]) // 16384
    return np.stack([real, imag], axis=-1)


# constant-modulus sign

def qpsk_window(rng, amplitude):
    # two samples per symbol, random QPSK on each polarization
    windows = []
    for _ in range(2):
        symbols = rng.choice([-amplitude, amplitude], size=(32, 2))
        windows.append(np.repeat(symbols, 2, axis=0))
    return windows


@pytest.mark.parametrize("scale", [(11, 10), (9, 10)])
def test_cma_converges_from_perturbed_centre_tap(scale):
    amplitude = 60
    radius_squared = 2 * (2 * amplitude) ** 2
    engine = Engine()
    accum = reset_accumulators()
    accum[0] = accum[0] * scale[0] // scale[1]
    engine.load_accumulators(accum)
    engine.set_config(65535, radius_squared, 0)

    rng = np.random.default_rng(2024)
    errors = []
    for w in range(8 * 64):
        symbols = np.array(engine.window(*qpsk_window(rng, amplitude)))
        if w % 8 == 0:
            power = symbols[:, 0] ** 2 + symbols[:, 1] ** 2
            errors.append(np.abs(power - radius_squared).mean())

    assert errors[0] > 4000
    assert np.mean(errors[-4:]) < 0.3 * errors[0]
    assert engine.adapted.count(True) == 64


# active window and guard

def test_active_length_rule():
    def length_for(lags, threshold=100):
        energy = np.zeros(32, dtype=np.int64)
        energy[list(lags)] = 1000
        return active_length(energy, threshold)

    assert length_for([16]) == 8
    assert length_for([15]) == 8
    assert length_for([10]) == 16
    assert length_for([22]) == 18
    assert length_for([10, 16, 22]) == 18
    assert length_for([14, 19]) == 12
    assert length_for([0]) == 32
    assert length_for([31]) == 32
    assert length_for([2]) == 32
    assert length_for([]) == 8
    assert length_for([16], threshold=1001) == 8
    assert length_for([], threshold=0) == 32


def test_window_lags():
    assert window_lags(8) == (12, 19)
    assert window_lags(16) == (8, 23)
    assert window_lags(18) == (7, 24)
    assert window_lags(32) == (0, 31)


@pytest.mark.parametrize("length", [8, 16, 18, 32])
def test_constraint_zeroes_lags_outside_window(length):
    rng = np.random.default_rng(length)
    gradient = rng.integers(-1500, 1500, size=(64, 2))
    taps, masked, constrained = constrain(gradient, length)
    first, last = window_lags(length)
    lags = np.arange(64)
    inside = (lags >= first) & (lags <= last)
    assert np.count_nonzero(taps[~inside]) > 0
    assert not masked[~inside].any()
    assert np.array_equal(masked[inside], taps[inside])
    assert np.array_equal(taps, ifft64(gradient, (1, 1, 0)))
    assert np.array_equal(constrained, fft64(masked, (1, 1, 1)))


def test_engine_length_from_taps_and_next_constraint():
    accum = reset_accumulators()
    accum[0] = rotation((16384, 0), 16) + rotation((4096, 0), 10)
    engine = Engine()
    engine.load_accumulators(accum)
    engine.set_config(0, 0, 500)
    window = (np.zeros((64, 2), dtype=np.int64), np.zeros((64, 2), dtype=np.int64))

    engine.window(*window)
    energy = engine.profiles[0]
    assert energy[16] > 16000
    assert 900 < energy[10] < 1100
    assert engine.last_adaptation["length_used"] == 32
    assert active_length(engine.last_adaptation["energy_sum"], 500) == 16

    # the computed length is in force once the eight open adaptations are over
    for _ in range(63):
        engine.window(*window)
    assert engine.last_adaptation["length_used"] == 32
    assert engine.L == 16
    assert engine.readback(56) == 16

    for _ in range(8):
        engine.window(*window)
    assert engine.last_adaptation["length_used"] == 16


# update order and rounding points

def test_constrained_update_hand_case():
    # impulses at lag 16 (v) and lag 48 (u): inverse gives 16 v and 16 u, the window keeps lag 16
    v = (3, -5)
    u = (7, 2)
    gradient = rotation(v, 16) + rotation(u, 48)
    assert gradient[:4].tolist() == [[10, -3], [-7, 4], [-10, 3], [7, -4]]

    taps, masked, constrained = constrain(gradient, 8)
    expected_taps = np.zeros((64, 2), dtype=np.int64)
    expected_taps[16] = (48, -80)
    expected_taps[48] = (112, 32)
    assert np.array_equal(taps, expected_taps)
    expected_taps[48] = (0, 0)
    assert np.array_equal(masked, expected_taps)
    assert constrained[:4].tolist() == [[6, -10], [-10, -6], [-6, 10], [10, 6]]
    assert np.array_equal(constrained[4:], np.tile(constrained[:4], (15, 1)))

    # mu = 1/4: steps (1.5, -2.5) -> (2, -3), (-2.5, -1.5) -> (-3, -2), ...
    accum = reset_accumulators()[0]
    history = []
    for _ in range(5):
        accum = update_accumulators(accum, constrained, 16384)
        history.append(accum[:4].tolist())
    assert history[0] == [[16382, 3], [3, -16382], [-16382, -3], [-3, 16382]]
    assert history[3] == [[16376, 12], [12, -16376], [-16376, -12], [-12, 16376]]
    assert history[4] == [[16374, 15], [15, -16374], [-16374, -15], [-15, 16374]]

    # 12-bit set: 16382/16 -> 1024, 16376/16 = 1023.5 -> 1024, 16374/16 -> 1023
    assert active_from_accumulators(np.array(history[0]))[0].tolist() == [1024, 0]
    assert active_from_accumulators(np.array(history[3])).tolist() == [[1024, 1], [1, -1024], [-1024, -1], [-1, 1024]]
    assert active_from_accumulators(np.array(history[4]))[0].tolist() == [1023, 1]


def test_accumulator_update_saturates():
    accum = np.array([[32766, -32767]] * 64)
    constrained = np.array([[-6, 10]] * 64)
    assert update_accumulators(accum, constrained, 16384)[0].tolist() == [32767, -32768]
    assert active_from_accumulators(np.array([32767, -32768])).tolist() == [2047, -2048]


def test_inverse_constraint_rounds_at_every_stage():
    # one bin: the float result at lag 0 is v / 4 = (0.75, -1.25), but stage 1 rounds (1.5, -2.5)
    # to (2, -3) and stage 2 rounds (1, -1.5) to (1, -2)
    gradient = np.zeros((64, 2), dtype=np.int64)
    gradient[1] = (3, -5)
    stage1, stage2, taps = ifft64_stages(gradient, (1, 1, 0))
    assert all(stage1[16 * k0 + 1].tolist() == [2, -3] for k0 in range(4))
    assert np.count_nonzero(stage1) == 8
    assert all(stage2[16 * k0 + 4 * k1 + 1].tolist() == [1, -2] for k0 in range(4) for k1 in range(4))
    assert np.count_nonzero(stage2) == 32
    assert taps[0].tolist() == [1, -2]
    assert taps[16].tolist() == [2, 1]
    assert taps[32].tolist() == [-1, 2]
    assert taps[48].tolist() == [-2, -1]
    assert taps[4].tolist() == [2, -1]
    assert taps[8].tolist() == [2, -1]
    assert taps[24].tolist() == [1, 2]


def test_engine_adaptation_hand_case():
    # x: impulse of 100 at n = 32, so X = 25 (-1)^k and the kept symbol m = 24 is (200, 0)
    x = np.zeros((64, 2), dtype=np.int64)
    x[32] = (100, 0)
    y = np.zeros((64, 2), dtype=np.int64)
    engine = Engine()
    engine.core_reset((16384, 30000, 0))

    symbols = engine.window(x, y)
    assert symbols[8] == (200, 0, 0, 0)
    assert all(symbol == (0, 0, 0, 0) for m, symbol in enumerate(symbols) if m != 8)
    assert np.array_equal(engine.last_window["spectra"][0], rotation((25, 0), 32))

    # d = rnd(40000 - 30000, 4) = 625, e = rnd(200 * 625, 8) = 488, E = 122 j^k
    trace = engine.last_adaptation
    assert trace["distance"][0, 8] == 625
    assert trace["error"][0, 8].tolist() == [488, 0]
    assert np.count_nonzero(trace["error"]) == 1
    assert np.array_equal(trace["error_spectrum"][0], rotation((122, 0), 48))

    # G = rnd(122 * 25 (-j)^k, 10) = 3 (-j)^k, constrained 6 (-j)^k, step rnd(6 / 4) = 2
    assert np.array_equal(trace["gradients"][0], rotation((3, 0), 16))
    assert not trace["gradients"][1:].any()
    assert np.array_equal(trace["constrained"][0], rotation((6, 0), 16))
    assert np.array_equal(engine.accum[0], rotation((16382, 0), 16))
    assert np.array_equal(engine.accum[1:], reset_accumulators()[1:])
    assert np.array_equal(engine.pending_active, active_from_accumulators(reset_accumulators()))

    for w in range(1, 33):
        engine.window(x, y)
    assert engine.adapted.count(True) == 5
    assert np.array_equal(engine.accum[0], rotation((16374, 0), 16))
    assert np.array_equal(engine.active[0], rotation((1024, 0), 16))
    assert np.array_equal(engine.pending_active[0], rotation((1023, 0), 16))


def test_engine_cross_gradients_hand_case():
    # y: impulse of 40 at n = 32, so Y = 10 (-1)^k and its symbol m = 24 is (80, 0)
    x = np.zeros((64, 2), dtype=np.int64)
    x[32] = (100, 0)
    y = np.zeros((64, 2), dtype=np.int64)
    y[32] = (40, 0)
    engine = Engine()
    engine.core_reset((16384, 30000, 0))
    symbols = engine.window(x, y)
    assert symbols[8] == (200, 0, 80, 0)

    # d = rnd(6400 - 30000, 4) = -1475, e = rnd(80 * -1475, 8) = -461
    # E_y: pair stage -461 and 461, then rnd(-461, 1) = -231 and rnd(-231, 1) = -116
    trace = engine.last_adaptation
    assert trace["error"][1, 8].tolist() == [-461, 0]
    assert np.array_equal(trace["error_spectrum"][1], rotation((-116, 0), 48))

    # G_xy = rnd(122 * 10, 10) = 1, G_yx = rnd(-116 * 25, 10) = -3, G_yy = rnd(-116 * 10, 10) = -1
    gradients = trace["gradients"]
    assert np.array_equal(gradients[0], rotation((3, 0), 16))
    assert np.array_equal(gradients[1], rotation((1, 0), 16))
    assert np.array_equal(gradients[2], rotation((-3, 0), 16))
    assert np.array_equal(gradients[3], rotation((-1, 0), 16))

    # constrained 2 G, step rnd(2 G / 4): 1.5 -> 2, 0.5 -> 1, -1.5 -> -2, -0.5 -> -1
    assert np.array_equal(engine.accum[1], rotation((-1, 0), 16))
    assert np.array_equal(engine.accum[2], rotation((2, 0), 16))
    assert np.array_equal(engine.accum[3], rotation((16385, 0), 16))


def test_engine_constraint_uses_length_in_force():
    # period 8 must constrain at the length of 16 that period 7 set
    accum = reset_accumulators()
    accum[0] = rotation((16384, 0), 16) + rotation((4096, 0), 10)
    engine = Engine()
    engine.load_accumulators(accum)
    engine.set_config(0, 20000, 500)
    rng = np.random.default_rng(15)
    for _ in range(64):
        engine.window(*qpsk_window(rng, 60))
    assert engine.L == 16

    engine.set_config(65535, 20000, 500)
    before = engine.accum.copy()
    engine.window(*qpsk_window(rng, 60))
    gradients = engine.last_adaptation["gradients"]
    expected = [update_accumulators(before[f], constrain(gradients[f], 16)[2], 65535) for f in range(4)]
    wrong = [update_accumulators(before[f], constrain(gradients[f], 32)[2], 65535) for f in range(4)]
    assert np.array_equal(engine.accum, np.array(expected))
    assert not np.array_equal(engine.accum, np.array(wrong))


# tail energies at the threshold

def test_energy_of_unit_tap():
    active = active_from_accumulators(reset_accumulators())
    taps, energy = tap_energies(active[0])
    assert taps[16].tolist() == [1024, 0]
    assert energy[16] == 16384
    assert np.count_nonzero(energy) == 1


def test_energy_saturates_unsigned():
    coefficients = np.zeros((64, 2), dtype=np.int64)
    coefficients[:] = (2047, 2047)
    taps, energy = tap_energies(coefficients)
    assert taps[0].tolist() == [2047, 2047]
    assert energy[0] == 65535


def test_tail_energy_at_threshold_counts():
    energy = np.zeros(32, dtype=np.int64)
    energy[16] = 16384
    energy[4] = 300
    assert active_length(energy, 300) == 28
    assert active_length(energy, 301) == 8


def test_engine_tail_tap_at_threshold():
    accum = reset_accumulators()
    accum[0] = rotation((16384, 0), 16) + rotation((1024, 0), 4)
    window = (np.zeros((64, 2), dtype=np.int64), np.zeros((64, 2), dtype=np.int64))
    tail = None
    for offset, expected_length in ((0, 28), (1, 8)):
        engine = Engine()
        engine.load_accumulators(accum)
        if tail is None:
            tail = int(tap_energies(engine.active[0])[1][4])
            assert 40 <= tail <= 80
        engine.set_config(0, 0, tail + offset)
        for _ in range(64):
            engine.window(*window)
        assert int(engine.profiles[0, 4]) == tail
        assert engine.L == expected_length


# active length opened after a core reset

def run_periods(engine, periods):
    # zero windows, so that a step size of zero leaves every coefficient as it is
    zero = np.zeros((64, 2), dtype=np.int64)
    used = []
    for _ in range(periods):
        for phase in range(8):
            engine.window(zero, zero)
            if phase == 0:
                used.append(engine.last_adaptation["length_used"])
    return used


def test_open_adaptations_after_core_reset():
    # only the Hxx profile is measured by adaptation 0, and it holds just the unit tap at lag 16
    threshold = 1000
    engine = Engine()
    engine.core_reset((0, 0, threshold))
    used = run_periods(engine, 1)
    assert 0 < threshold < int(engine.profiles[0, 16])
    assert active_length(engine.last_adaptation["energy_sum"], threshold) == 8
    assert engine.readback(0) == 32

    used += run_periods(engine, 72)
    assert used[:8] == [32] * 8
    assert used[8:64] == [8] * 56
    assert used[64:72] == [32] * 8
    assert used[72] == 8
    assert [engine.readback(8 * p) for p in (0, 6, 7, 62, 63, 70, 71)] == [32, 32, 8, 8, 32, 32, 8]


def test_tap_outside_short_window_is_covered_after_open_adaptations():
    # a tap at lag 24 in Hxy is measured by adaptation 1, after adaptation 0 has computed 8
    threshold = 500
    accum = reset_accumulators()
    accum[1] = rotation((4096, 0), 24)
    engine = Engine()
    engine.load_accumulators(accum)
    engine.set_config(0, 0, threshold)

    used = run_periods(engine, 1)
    assert active_length(engine.last_adaptation["energy_sum"], threshold) == 8
    first, last = window_lags(8)
    assert not first <= 24 <= last

    used += run_periods(engine, 8)
    assert int(engine.profiles[1, 24]) > threshold
    assert used[:8] == [32] * 8
    assert engine.readback(56) >= 22
    assert used[8] == engine.readback(56) == 22
