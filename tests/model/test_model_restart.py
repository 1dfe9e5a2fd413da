import numpy as np
import pytest

from model.arith import TWIDDLES
from model.fde_model import (
    Engine,
    active_from_accumulators,
    active_length,
    filter_window,
    reset_accumulators,
    tap_energies,
)

STEP_SIZE = 65535
AMPLITUDE = 60
RADIUS_SQUARED = 2 * (2 * AMPLITUDE) ** 2


def qpsk_windows(seed, count):
    # QPSK at two samples per symbol with a little noise, as 8-bit samples
    rng = np.random.default_rng(seed)
    symbols = rng.choice([-AMPLITUDE, AMPLITUDE], size=(count, 2, 32, 2))
    samples = np.repeat(symbols, 2, axis=2) + rng.normal(0.0, 6.0, size=(count, 2, 64, 2))
    return [(x, y) for x, y in np.clip(np.rint(samples), -128, 127).astype(np.int64)]


def run(engine, windows):
    return [engine.window(x, y) for x, y in windows]


def adapted_engine(seed, periods, threshold=0):
    engine = Engine()
    engine.core_reset((STEP_SIZE, RADIUS_SQUARED, threshold))
    run(engine, qpsk_windows(seed, 8 * periods))
    return engine


def adaptation_state(engine):
    # what the next adaptation starts from, with the set of the last one in force
    active = engine.active if engine.pending_active is None else engine.pending_active
    tail = None if engine.tail is None else (engine.tail[0], engine.tail[1].tolist())
    return {
        "accum": engine.accum.tolist(),
        "active": active.tolist(),
        "profiles": engine.profiles.tolist(),
        "tail": tail,
        "L": engine.L,
        "count": engine.adaptations,
    }


def test_restart_writes_reset_state():
    engine = adapted_engine(31, 5)
    assert engine.tail is not None and engine.profiles.any()
    assert not np.array_equal(engine.accum, reset_accumulators())
    before = engine.pending_active.copy()

    engine.set_config(STEP_SIZE, RADIUS_SQUARED, 0, restart=1)
    windows = qpsk_windows(32, 9)
    engine.window(*windows[0])
    assert engine.restarted[-1] and engine.last_adaptation["restart"]

    fresh = Engine()
    fresh.core_reset((STEP_SIZE, RADIUS_SQUARED, 0))
    assert adaptation_state(engine) == adaptation_state(fresh)

    # windows 8p + 1 to 8p + 7 keep the set in force before, 8p + 8 takes the reset set
    engine.set_config(STEP_SIZE, RADIUS_SQUARED, 0)
    for x, y in windows[1:8]:
        expected = filter_window(before, x, y)[0]
        assert np.array(engine.window(x, y)).tolist() == np.concatenate(expected, axis=1).tolist()
    symbols = engine.window(*windows[8])
    assert symbols == fresh.window(*windows[8])
    assert not engine.restarted[-1] and engine.adapted[-1]
    assert adaptation_state(engine) == adaptation_state(fresh)


def test_count_and_measured_filter_start_again():
    # restart at count 13, where the length rule would otherwise take the computed length
    engine = adapted_engine(33, 13, threshold=1000)
    assert engine.adaptations == 13 and engine.L < 32
    engine.set_config(STEP_SIZE, RADIUS_SQUARED, 1000, restart=1)
    windows = qpsk_windows(34, 8 * 11)
    run(engine, windows[:8])
    assert engine.restarted[-8:] == [True] + [False] * 7
    assert engine.adaptations == 0 and engine.L == 32

    engine.set_config(STEP_SIZE, RADIUS_SQUARED, 1000)
    filters, used = [], []
    for period in range(1, 11):
        run(engine, windows[8 * period:8 * period + 8])
        filters.append(engine.last_adaptation["energy_filter"])
        used.append(engine.last_adaptation["length_used"])
    assert filters == [0, 1, 2, 3, 0, 1, 2, 3, 0, 1]
    assert used[:8] == [32] * 8
    assert used[8] < 32 and used[9] < 32
    assert engine.adaptations == 10


def test_restart_held_for_one_period():
    # the clearing update is staged before window 8p + 8, so only the adaptation of 8p restarts
    engine = adapted_engine(35, 6)
    engine.set_config(STEP_SIZE, RADIUS_SQUARED, 0, restart=1)
    windows = qpsk_windows(36, 24)
    run(engine, windows[:3])
    engine.set_config(STEP_SIZE, RADIUS_SQUARED, 0)
    run(engine, windows[3:])
    assert engine.restarted[-24:] == [True] + [False] * 23
    assert engine.adapted[-16] and engine.adapted[-8]
    assert engine.adaptations == 2
    assert engine.tail[0] == 1


def test_restart_held_for_two_periods():
    engine = adapted_engine(37, 3)
    engine.set_config(STEP_SIZE, RADIUS_SQUARED, 0, restart=1)
    windows = qpsk_windows(38, 32)
    run(engine, windows[:16])
    assert engine.restarted[-16:] == [True] + [False] * 7 + [True] + [False] * 7
    assert np.array_equal(engine.accum, reset_accumulators())
    assert engine.restart == 1

    engine.set_config(STEP_SIZE, RADIUS_SQUARED, 0)
    run(engine, windows[16:])
    assert engine.restarted[-16:] == [False] * 16
    assert engine.adapted[-16] and engine.adapted[-8]
    assert engine.restart == 0
    assert engine.adaptations == 2
    assert not np.array_equal(engine.accum, reset_accumulators())


def test_set_and_clear_before_adapting_window_restarts_once():
    # both updates reach the core while no window arrives
    engine = adapted_engine(39, 4)
    engine.set_config(STEP_SIZE, RADIUS_SQUARED, 0, restart=1)
    engine.set_config(STEP_SIZE, RADIUS_SQUARED, 0)
    assert engine.restart_request == 1
    windows = qpsk_windows(40, 16)
    run(engine, windows)
    assert engine.restarted[-16:] == [True] + [False] * 15
    assert engine.restart_request == 0
    assert engine.adaptations == 1


def test_core_reset_clears_request_and_reload_brings_held_restart():
    engine = adapted_engine(41, 2)
    engine.set_config(STEP_SIZE, RADIUS_SQUARED, 0, restart=1)
    engine.set_config(STEP_SIZE, RADIUS_SQUARED, 0)
    engine.core_reset((STEP_SIZE, RADIUS_SQUARED, 0, 0))
    assert engine.restart_request == 0
    run(engine, qpsk_windows(42, 8))
    assert engine.restarted == [False] * 8 and engine.adaptations == 1

    engine.core_reset((STEP_SIZE, RADIUS_SQUARED, 0, 1))
    run(engine, qpsk_windows(43, 8))
    assert engine.restarted == [True] + [False] * 7 and engine.adaptations == 0
    assert np.array_equal(engine.accum, reset_accumulators())


def test_restart_from_steady_length_that_recomputes_equal():
    # a tap at lag 23 above the threshold gives L = 20, and with mu = 0 nothing moves it
    k = np.arange(64)
    accum = reset_accumulators()
    tap = TWIDDLES[(23 * k) % 64] // 4
    accum[0] = accum[0] + tap
    engine = Engine()
    engine.load_accumulators(accum)
    energies = tap_energies(active_from_accumulators(accum)[0])[1]
    threshold = int(energies[23])
    assert active_length(energies, threshold) == 20

    engine.set_config(0, RADIUS_SQUARED, threshold)
    windows = qpsk_windows(44, 8 * 12)
    run(engine, windows[:8 * 10])
    assert engine.lengths[-8 * 2:] == [20] * 16

    engine.set_config(0, RADIUS_SQUARED, threshold, restart=1)
    run(engine, windows[8 * 10:8 * 11])
    assert engine.last_adaptation["computed_length"] == 20
    assert engine.lengths[-8:] == [32] * 8
    assert [engine.readback(w) for w in range(8 * 10, 8 * 11)] == [32] * 8

    engine.set_config(0, RADIUS_SQUARED, threshold)
    run(engine, windows[8 * 11:])
    assert engine.last_adaptation["length_used"] == 32
    assert engine.lengths[-1] == 32


@pytest.mark.parametrize("restart", [0, 1])
def test_restart_flag_checked(restart):
    engine = Engine()
    engine.set_config(1, 2, 3, restart)
    assert engine.staged == (1, 2, 3, restart)
    with pytest.raises(ValueError):
        engine.set_config(1, 2, 3, 2)
