import math

import numpy as np
import pytest

from model.arith import (
    BFLY_R2_PAIR,
    BFLY_R4_FWD,
    BFLY_R4_INV,
    TWIDDLES,
    butterfly,
    fft32,
    fft32_stages,
    fft64,
    fft64_stages,
    ifft32,
    ifft32_stages,
    ifft64,
    ifft64_stages,
    rnd,
    sat,
    satu,
    twiddle,
    twiddle_multiply,
)


def test_rnd_ties_away_from_zero():
    assert rnd(3, 1) == 2
    assert rnd(-3, 1) == -2
    assert rnd(1, 1) == 1
    assert rnd(-1, 1) == -1
    assert rnd(6, 2) == 2
    assert rnd(-6, 2) == -2
    assert rnd(5, 2) == 1
    assert rnd(-5, 2) == -1
    assert rnd(7, 2) == 2
    assert rnd(-7, 2) == -2
    assert rnd(-9, 0) == -9


def test_rnd_array_matches_scalar():
    values = np.arange(-70, 71)
    for shift in range(5):
        expected = [rnd(int(v), shift) for v in values]
        assert rnd(values, shift).tolist() == expected


def test_sat():
    assert sat(2047, 12) == 2047
    assert sat(2048, 12) == 2047
    assert sat(-2048, 12) == -2048
    assert sat(-2049, 12) == -2048
    assert satu(-1, 16) == 0
    assert satu(65536, 16) == 65535
    assert sat(np.array([-5000, 5, 5000]), 12).tolist() == [-2048, 5, 2047]


def test_twiddle_table():
    assert TWIDDLES[0].tolist() == [16384, 0]
    assert TWIDDLES[8].tolist() == [11585, -11585]
    assert TWIDDLES[16].tolist() == [0, -16384]
    assert TWIDDLES[32].tolist() == [-16384, 0]
    assert TWIDDLES[1].tolist() == [16305, -1606]
    for m in range(16):
        assert twiddle(32, m).tolist() == TWIDDLES[2 * m].tolist()


def test_twiddle_multiply():
    a = np.array([[2047, -2048], [-5, 7], [1000, 3]])
    assert twiddle_multiply(a, TWIDDLES[0]).tolist() == a.tolist()
    assert twiddle_multiply(a, TWIDDLES[0], inverse=True).tolist() == a.tolist()
    # times -j, and times +j for the conjugate
    assert twiddle_multiply(a, TWIDDLES[16]).tolist() == [[-2048, -2047], [7, 5], [3, -1000]]
    assert twiddle_multiply(a, TWIDDLES[16], inverse=True).tolist() == [[2047, 2047], [-7, -5], [-3, 1000]]
    # (100, 0) W^8 = (70.71, -70.71)
    assert twiddle_multiply(np.array([100, 0]), TWIDDLES[8]).tolist() == [71, -71]
    # saturation after rounding
    assert twiddle_multiply(np.array([-2048, -2048]), TWIDDLES[8]).tolist() == [-2048, 0]
    assert twiddle_multiply(np.array([2047, 2047]), TWIDDLES[56]).tolist() == [0, 2047]


def dft4(values, sign):
    return [sum(values[a] * complex(0, sign) ** (a * q) for a in range(4)) for q in range(4)]


def test_butterfly_modes():
    rng = np.random.default_rng(11)
    b = rng.integers(-400, 400, size=(20, 4, 2))
    for mode, sign in ((BFLY_R4_FWD, -1), (BFLY_R4_INV, 1)):
        out = butterfly(b, mode, 0)
        for row in range(20):
            values = [complex(*b[row, a]) for a in range(4)]
            expected = dft4(values, sign)
            assert [complex(*c) for c in out[row]] == expected

    out = butterfly(b, BFLY_R2_PAIR, 0)
    assert np.array_equal(out[:, 0], b[:, 0] + b[:, 1])
    assert np.array_equal(out[:, 1], b[:, 0] - b[:, 1])
    assert np.array_equal(out[:, 2], b[:, 2] + b[:, 3])
    assert np.array_equal(out[:, 3], b[:, 2] - b[:, 3])


def test_butterfly_hand_cases():
    b = np.array([[1, 0], [0, 1], [0, 0], [0, 0]])
    assert butterfly(b, BFLY_R4_FWD, 0).tolist() == [[1, 1], [2, 0], [1, -1], [0, 0]]
    assert butterfly(b, BFLY_R4_INV, 0).tolist() == [[1, 1], [0, 0], [1, -1], [2, 0]]

    # c0 = (3, -3): shift 1 gives (2, -2), shift 2 gives (1, -1)
    b = np.array([[1, -1], [1, -1], [1, -1], [0, 0]])
    assert butterfly(b, BFLY_R4_FWD, 1)[0].tolist() == [2, -2]
    assert butterfly(b, BFLY_R4_FWD, 2)[0].tolist() == [1, -1]

    b = np.array([[2047, -2048]] * 4)
    assert butterfly(b, BFLY_R4_FWD, 0)[0].tolist() == [2047, -2048]
    assert butterfly(b, BFLY_R4_FWD, 2)[0].tolist() == [2047, -2048]
    assert butterfly(b, BFLY_R2_PAIR, 1).tolist() == [[2047, -2048], [0, 0]] * 2


# loop reference of the stage structure, on Python ints

def loop_twiddle(value, exponent, inverse):
    w = TWIDDLES[exponent % 64]
    wi, wq = int(w[0]), int(w[1])
    if inverse:
        wq = -wq
    real = value[0] * wi - value[1] * wq
    imag = value[0] * wq + value[1] * wi
    return (sat(rnd(real, 14), 12), sat(rnd(imag, 14), 12))


def loop_butterfly(inputs, radix4, inverse, shift):
    if radix4:
        rotate = 1 if inverse else -1
        outputs = []
        for q in range(4):
            real = imag = 0
            for a in range(4):
                power = (rotate * a * q) % 4
                i, qv = inputs[a]
                for _ in range(power):
                    i, qv = -qv, i
                real += i
                imag += qv
            outputs.append((real, imag))
    else:
        (i0, q0), (i1, q1) = inputs
        outputs = [(i0 + i1, q0 + q1), (i0 - i1, q0 - q1)]
    return [(sat(rnd(r, shift), 12), sat(rnd(i, shift), 12)) for r, i in outputs]


def loop_transform64(x, scales, inverse):
    x = [tuple(int(v) for v in row) for row in x]
    stage1 = [None] * 64
    for b in range(4):
        for c in range(4):
            inputs = [loop_twiddle(x[16 * a + 4 * b + c], 0, inverse) for a in range(4)]
            for k0, value in enumerate(loop_butterfly(inputs, True, inverse, scales[0])):
                stage1[16 * k0 + 4 * b + c] = value
    stage2 = [None] * 64
    for k0 in range(4):
        for c in range(4):
            inputs = [loop_twiddle(stage1[16 * k0 + 4 * b + c], 4 * b * k0, inverse) for b in range(4)]
            for k1, value in enumerate(loop_butterfly(inputs, True, inverse, scales[1])):
                stage2[16 * k0 + 4 * k1 + c] = value
    stage3 = [None] * 64
    for k0 in range(4):
        for k1 in range(4):
            inputs = [loop_twiddle(stage2[16 * k0 + 4 * k1 + c], c * (k0 + 4 * k1), inverse) for c in range(4)]
            for k2, value in enumerate(loop_butterfly(inputs, True, inverse, scales[2])):
                stage3[k0 + 4 * k1 + 16 * k2] = value
    return [stage1, stage2, stage3]


def loop_transform32(x, scales, inverse):
    x = [tuple(int(v) for v in row) for row in x]
    stage1 = [None] * 32
    for b in range(4):
        for c in range(4):
            inputs = [loop_twiddle(x[16 * a + 4 * b + c], 0, inverse) for a in range(2)]
            for k0, value in enumerate(loop_butterfly(inputs, False, inverse, scales[0])):
                stage1[16 * k0 + 4 * b + c] = value
    stage2 = [None] * 32
    for k0 in range(2):
        for c in range(4):
            inputs = [loop_twiddle(stage1[16 * k0 + 4 * b + c], 8 * b * k0, inverse) for b in range(4)]
            for k1, value in enumerate(loop_butterfly(inputs, True, inverse, scales[1])):
                stage2[16 * k0 + 4 * k1 + c] = value
    stage3 = [None] * 32
    for k0 in range(2):
        for k1 in range(4):
            inputs = [loop_twiddle(stage2[16 * k0 + 4 * k1 + c], 2 * c * (k0 + 2 * k1), inverse) for c in range(4)]
            for k2, value in enumerate(loop_butterfly(inputs, True, inverse, scales[2])):
                stage3[k0 + 2 * k1 + 8 * k2] = value
    return [stage1, stage2, stage3]


SCALE_SETS = [(0, 1, 1), (1, 1, 0), (1, 1, 1), (2, 2, 2), (0, 0, 0)]


@pytest.mark.parametrize("scales", SCALE_SETS)
@pytest.mark.parametrize("inverse", [False, True])
def test_stages_match_loop_reference(scales, inverse):
    rng = np.random.default_rng(sum(scales) + 7 * inverse)
    x64 = rng.integers(-2048, 2048, size=(64, 2))
    x32 = rng.integers(-2048, 2048, size=(32, 2))
    stages64 = (ifft64_stages if inverse else fft64_stages)(x64, scales)
    stages32 = (ifft32_stages if inverse else fft32_stages)(x32, scales)
    for got, expected in zip(stages64, loop_transform64(x64, scales, inverse)):
        assert got.tolist() == [list(v) for v in expected]
    for got, expected in zip(stages32, loop_transform32(x32, scales, inverse)):
        assert got.tolist() == [list(v) for v in expected]


def rounding_bound(scales, radix2_first):
    # per-component worst case: twiddle rounding and coefficient error, then butterfly gain and shift
    bound = 0.0
    for stage, shift in enumerate(scales):
        twiddle_error = 0.0 if stage == 0 else 0.5 + 2 * 2048 * 0.5 / 16384
        gain = 2 if (stage == 0 and radix2_first) else 4
        bound = gain * (math.sqrt(2) * bound + twiddle_error) / 2 ** shift
        if shift:
            bound += 0.5
    return bound


@pytest.mark.parametrize("scales", SCALE_SETS)
def test_transforms_against_float(scales):
    rng = np.random.default_rng(3 + sum(scales))
    total = sum(scales)
    amplitude = 128 if total >= 2 else 16
    for size, forward, inverse in ((64, fft64, ifft64), (32, fft32, ifft32)):
        bound = rounding_bound(scales, size == 32)
        for trial in range(10):
            x = rng.integers(-amplitude, amplitude, size=(size, 2))
            values = x[:, 0] + 1j * x[:, 1]
            for transform, reference in ((forward, np.fft.fft(values)),
                                         (inverse, np.fft.ifft(values) * size)):
                got = transform(x, scales)
                assert np.abs(got).max() < 2047
                expected = reference / 2 ** total
                assert np.abs(got[:, 0] - expected.real).max() <= bound
                assert np.abs(got[:, 1] - expected.imag).max() <= bound


def test_transform_input_width_checked():
    with pytest.raises(ValueError):
        fft64(np.full((64, 2), 2048), (0, 1, 1))
    with pytest.raises(ValueError):
        ifft32(np.zeros((31, 2), dtype=np.int64), (0, 1, 1))
