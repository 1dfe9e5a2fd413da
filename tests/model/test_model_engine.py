import numpy as np
import pytest

from model.arith import TWIDDLES, rnd, sat
from model.fde_model import (
    Engine,
    active_from_accumulators,
    filter_window,
    pack_ring_word,
    pack_symbol_word,
    pack_window_word,
    reset_accumulators,
    tap_energies,
    unpack_ring_word,
    unpack_symbol_word,
)


def random_window(rng, amplitude=128):
    return (rng.integers(-amplitude, amplitude, size=(64, 2)),
            rng.integers(-amplitude, amplitude, size=(64, 2)))


def test_reset_state():
    engine = Engine()
    assert engine.L == 32
    assert engine.config is None
    assert not engine.profiles.any()
    for name, index in (("xx", 0), ("yy", 3)):
        assert engine.accum[index, :4].tolist() == [[16384, 0], [0, -16384], [-16384, 0], [0, 16384]]
        assert engine.active[index, 4:8].tolist() == [[1024, 0], [0, -1024], [-1024, 0], [0, 1024]]
    assert not engine.accum[1].any() and not engine.accum[2].any()


def test_unit_filter_delays_by_sixteen_and_doubles():
    rng = np.random.default_rng(5)
    engine = Engine()
    errors = []
    for _ in range(50):
        x, y = random_window(rng)
        symbols = np.array(engine.window(x, y))
        assert symbols.shape == (16, 4)
        errors.append(symbols[:, 0:2] - 2 * x[16:47:2])
        errors.append(symbols[:, 2:4] - 2 * y[16:47:2])
    errors = np.abs(np.array(errors))
    assert errors.max() <= 6
    assert errors.mean() <= 1.5


def test_window_output_format():
    rng = np.random.default_rng(6)
    x, y = random_window(rng)
    symbols = Engine().window([tuple(int(v) for v in s) for s in x], y)
    assert len(symbols) == 16
    for symbol in symbols:
        assert len(symbol) == 4
        assert all(type(v) is int and -512 <= v <= 511 for v in symbol)


def test_window_input_checked():
    engine = Engine()
    good = np.zeros((64, 2), dtype=np.int64)
    with pytest.raises(TypeError):
        engine.window([complex(1, 2)] * 64, good)
    with pytest.raises(ValueError):
        engine.window(np.zeros((63, 2), dtype=np.int64), good)
    with pytest.raises(ValueError):
        engine.window(np.full((64, 2), 128), good)
    assert engine.count == 0


def test_cross_filters_route_other_polarization():
    rng = np.random.default_rng(14)
    unit = active_from_accumulators(reset_accumulators())[0]
    active = np.zeros((4, 64, 2), dtype=np.int64)
    active[1] = unit
    active[2] = unit
    x, y = random_window(rng, 64)
    symbols, _ = filter_window(active, x, y)
    assert np.abs(symbols[0] - 2 * y[16:47:2]).max() <= 6
    assert np.abs(symbols[1] - 2 * x[16:47:2]).max() <= 6


def test_output_saturates_to_ten_bits():
    unit = active_from_accumulators(reset_accumulators())[0] // 1024
    active = np.zeros((4, 64, 2), dtype=np.int64)
    active[0] = 2047 * unit
    active[1] = 2047 * unit
    x = np.full((64, 2), 127)
    y = np.full((64, 2), 127)
    symbols, trace = filter_window(active, x, y)
    assert (trace["outputs"][0, 16:] > 511).any()
    assert symbols[0].max() == 511

    with pytest.raises(ValueError):
        filter_window(2 * active, x, y)


def test_no_adaptation_without_configuration():
    rng = np.random.default_rng(7)
    engine = Engine()
    for _ in range(17):
        engine.window(*random_window(rng))
    assert engine.adapted == [False] * 17
    assert np.array_equal(engine.accum, reset_accumulators())
    assert engine.lengths == [32] * 17


def test_configuration_takes_effect_at_adapting_window():
    rng = np.random.default_rng(8)
    engine = Engine()
    engine.window(*random_window(rng))
    engine.set_config(4000, 30000, 100)
    for _ in range(7):
        engine.window(*random_window(rng))
    assert not any(engine.adapted)
    assert engine.config is None

    engine.window(*random_window(rng))
    assert engine.adapted[8]
    assert engine.config == (4000, 30000, 100)

    engine.set_config(0, 0, 0)
    engine.window(*random_window(rng))
    assert engine.config == (4000, 30000, 100)


def test_updated_set_used_from_window_after_period():
    rng = np.random.default_rng(9)
    engine = Engine()
    engine.core_reset((30000, 20000, 0))
    before = engine.active.copy()
    windows = [random_window(rng) for _ in range(9)]

    engine.window(*windows[0])
    assert engine.adapted[0]
    assert engine.pending_active is not None
    assert not np.array_equal(engine.pending_active, before)
    updated = engine.pending_active.copy()

    for index in range(1, 8):
        symbols = engine.window(*windows[index])
        expected, _ = filter_window(before, *windows[index])
        assert np.array_equal(np.array(symbols), np.concatenate([expected[0], expected[1]], axis=1))
        assert np.array_equal(engine.active, before)

    # the energy transform of period 0 reads the set in force, not the updated one
    assert np.array_equal(engine.profiles[0], tap_energies(before[0])[1])
    assert not np.array_equal(engine.profiles[0], tap_energies(updated[0])[1])

    symbols = engine.window(*windows[8])
    expected, _ = filter_window(updated, *windows[8])
    assert np.array_equal(np.array(symbols), np.concatenate([expected[0], expected[1]], axis=1))
    assert np.array_equal(engine.active, updated)


def test_active_set_is_rounded_accumulators():
    rng = np.random.default_rng(10)
    engine = Engine()
    engine.core_reset((65535, 10000, 0))
    for _ in range(41):
        engine.window(*random_window(rng))
    assert engine.adapted.count(True) == 6
    assert np.array_equal(engine.pending_active, sat(rnd(engine.accum, 4), 12))
    assert not np.array_equal(engine.accum, reset_accumulators())
    assert engine.accum.min() >= -32768 and engine.accum.max() <= 32767


def test_core_reset_restores_reset_filter():
    rng = np.random.default_rng(12)
    engine = Engine()
    engine.core_reset((65535, 10000, 500))
    for _ in range(12):
        engine.window(*random_window(rng))
    engine.core_reset((1, 2, 3))
    assert engine.count == 0
    assert engine.L == 32
    assert engine.pending_active is None
    assert np.array_equal(engine.accum, reset_accumulators())
    assert not engine.profiles.any()
    engine.window(*random_window(rng))
    assert engine.config == (1, 2, 3)


def test_readback_follows_adaptations():
    # the unit taps give a computed length of 8, which is in force from adaptation 8 on
    rng = np.random.default_rng(13)
    engine = Engine()
    engine.core_reset((0, 0, 1000))
    for _ in range(72):
        engine.window(*random_window(rng))
    assert [engine.readback(w) for w in range(72)] == [32] * 56 + [8] * 16


def test_word_packing():
    assert pack_window_word((1, -1), (-128, 127)) == 0x7F80FF01
    word = pack_symbol_word((1, -1, -512, 511))
    assert word == (511 << 30) | (512 << 20) | (1023 << 10) | 1
    assert unpack_symbol_word(word) == (1, -1, -512, 511)
    word = pack_ring_word(0xABCD, 0x3FFFF, 0x1234, 32)
    assert unpack_ring_word(word) == {"mu": 0xABCD, "r2": 0x3FFFF, "threshold": 0x1234, "length": 32, "restart": 0,
                                      "revision": 0}
    assert word >> 56 == 0
    word = pack_ring_word(0, 0, 0, 0, restart=1)
    assert word == 1 << 56
    assert unpack_ring_word(word | (0x7F << 57) | (0x3F << 50))["restart"] == 1
    word = pack_ring_word(0, 0, 0, 0, revision=0xA)
    assert word == 0xA << 60
    assert unpack_ring_word(word | (0x7 << 57))["revision"] == 0xA


def test_energy_transform_rotates_over_filters():
    accum = reset_accumulators()
    k = np.arange(64)
    for index, lag in ((1, 10), (2, 20)):
        w = TWIDDLES[(lag * k) % 64]
        accum[index] = w // 4
    engine = Engine()
    engine.load_accumulators(accum)
    engine.set_config(0, 0, 0)
    zero = np.zeros((64, 2), dtype=np.int64)
    expected = [tap_energies(engine.active[f])[1] for f in range(4)]
    for period in range(5):
        before = engine.profiles.copy()
        for _ in range(8):
            engine.window(zero, zero)
        changed = [f for f in range(4) if not np.array_equal(engine.profiles[f], before[f])]
        assert changed == ([period] if period < 4 else [])
        assert np.array_equal(engine.profiles[period % 4], expected[period % 4])
    assert engine.profiles[1, 10] > 0 and engine.profiles[2, 20] > 0
