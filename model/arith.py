import math

import numpy as np

DATA_WIDTH = 12
TWIDDLE_SHIFT = 14

BFLY_R4_FWD = 0
BFLY_R4_INV = 1
BFLY_R2_PAIR = 2

SCALES_WINDOW = (0, 1, 1)
SCALES_FOLD_INVERSE = (0, 1, 1)
SCALES_ERROR = (0, 1, 1)
SCALES_CONSTRAINT_INVERSE = (1, 1, 0)
SCALES_CONSTRAINT_FORWARD = (1, 1, 1)
SCALES_ENERGY = (2, 2, 2)


# scalar and array rounding

def rnd(value, shift):
    if shift < 0:
        raise ValueError("negative shift")
    if isinstance(value, np.ndarray):
        value = value.astype(np.int64)
        if shift == 0:
            return value
        magnitude = (np.abs(value) + (1 << (shift - 1))) >> shift
        return np.where(value < 0, -magnitude, magnitude)
    value = int(value)
    if shift == 0:
        return value
    magnitude = (abs(value) + (1 << (shift - 1))) >> shift
    return -magnitude if value < 0 else magnitude


def sat(value, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    if isinstance(value, np.ndarray):
        return np.clip(value.astype(np.int64), low, high)
    return min(max(int(value), low), high)


def satu(value, width):
    high = (1 << width) - 1
    if isinstance(value, np.ndarray):
        return np.clip(value.astype(np.int64), 0, high)
    return min(max(int(value), 0), high)


def fits(value, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    array = np.asarray(value)
    return bool(np.all((array >= low) & (array <= high)))


# complex values are int64 arrays with (I, Q) on the last axis

def cmul(a, b):
    a = np.asarray(a, dtype=np.int64)
    b = np.asarray(b, dtype=np.int64)
    real = a[..., 0] * b[..., 0] - a[..., 1] * b[..., 1]
    imag = a[..., 0] * b[..., 1] + a[..., 1] * b[..., 0]
    return np.stack([real, imag], axis=-1)


def conj(a):
    a = np.asarray(a, dtype=np.int64)
    return np.stack([a[..., 0], -a[..., 1]], axis=-1)


def times_j(a):
    a = np.asarray(a, dtype=np.int64)
    return np.stack([-a[..., 1], a[..., 0]], axis=-1)


# twiddles

def round_half_away(value):
    magnitude = math.floor(abs(value) + 0.5)
    return -magnitude if value < 0 else magnitude


def twiddle_table():
    table = np.zeros((64, 2), dtype=np.int64)
    for m in range(64):
        angle = 2.0 * math.pi * m / 64.0
        table[m, 0] = round_half_away(16384.0 * math.cos(angle))
        table[m, 1] = round_half_away(-16384.0 * math.sin(angle))
    return table


TWIDDLES = twiddle_table()


def twiddle(size, exponent):
    step = 64 // size
    return TWIDDLES[(np.asarray(exponent) * step) % 64]


def twiddle_multiply(a, w, inverse=False):
    w = np.asarray(w, dtype=np.int64)
    if inverse:
        w = conj(w)
    return sat(rnd(cmul(a, w), TWIDDLE_SHIFT), DATA_WIDTH)


# butterfly on axis -2 (four inputs)

def butterfly(b, mode, shift):
    b = np.asarray(b, dtype=np.int64)
    b0, b1, b2, b3 = b[..., 0, :], b[..., 1, :], b[..., 2, :], b[..., 3, :]
    if mode == BFLY_R2_PAIR:
        outputs = [b0 + b1, b0 - b1, b2 + b3, b2 - b3]
    elif mode in (BFLY_R4_FWD, BFLY_R4_INV):
        even_sum = b0 + b2
        even_diff = b0 - b2
        odd_sum = b1 + b3
        odd_diff_j = times_j(b1 - b3)
        if mode == BFLY_R4_INV:
            odd_diff_j = -odd_diff_j
        outputs = [even_sum + odd_sum, even_diff - odd_diff_j,
                   even_sum - odd_sum, even_diff + odd_diff_j]
    else:
        raise ValueError("unknown butterfly mode %r" % (mode,))
    c = np.stack(outputs, axis=-2)
    return sat(rnd(c, shift), DATA_WIDTH)


# transform stages

def _check_input(x, size):
    x = np.asarray(x, dtype=np.int64)
    if x.shape[-2:] != (size, 2):
        raise ValueError("expected shape (..., %d, 2), got %r" % (size, x.shape))
    if not fits(x, DATA_WIDTH):
        raise ValueError("transform input exceeds 12 bits")
    return x


def _radix4_stage(data, axis, exponents, inverse, shift):
    # data has three index axes before (I, Q), and axis picks the butterfly inputs
    twiddled = twiddle_multiply(data, TWIDDLES[np.asarray(exponents) % 64], inverse)
    moved = np.moveaxis(twiddled, axis - 4, -2)
    mode = BFLY_R4_INV if inverse else BFLY_R4_FWD
    out = butterfly(moved, mode, shift)
    return np.moveaxis(out, -2, axis - 4)


def _transform64_stages(x, scales, inverse):
    x = _check_input(x, 64)
    batch = x.shape[:-2]
    k0 = np.arange(4).reshape(4, 1, 1)
    k1 = np.arange(4).reshape(1, 4, 1)

    # stage 1: axes (a, b, c), butterfly over a
    data = x.reshape(batch + (4, 4, 4, 2))
    stage1 = _radix4_stage(data, 0, np.zeros((4, 4, 4), dtype=np.int64), inverse, scales[0])

    # stage 2: axes (k0, b, c), butterfly over b
    b = np.arange(4).reshape(1, 4, 1)
    exponents = np.broadcast_to(4 * b * k0, (4, 4, 4))
    stage2 = _radix4_stage(stage1, 1, exponents, inverse, scales[1])

    # stage 3: axes (k0, k1, c), butterfly over c
    c = np.arange(4).reshape(1, 1, 4)
    exponents = c * (k0 + 4 * k1)
    stage3 = _radix4_stage(stage2, 2, exponents, inverse, scales[2])

    # bins k0 + 4 k1 + 16 k2 in natural order
    spectrum = np.moveaxis(stage3, [-4, -3, -2], [-2, -3, -4])
    return [stage1.reshape(batch + (64, 2)),
            stage2.reshape(batch + (64, 2)),
            spectrum.reshape(batch + (64, 2))]


def _transform32_stages(x, scales, inverse):
    x = _check_input(x, 32)
    batch = x.shape[:-2]

    # stage 1: pairs x[4b+c], x[16+4b+c] in radix-2 pair mode
    data = x.reshape(batch + (2, 16, 2))
    twiddled = twiddle_multiply(data, TWIDDLES[0], inverse)
    pairs = np.moveaxis(twiddled, -3, -2).reshape(batch + (8, 4, 2))
    out = butterfly(pairs, BFLY_R2_PAIR, scales[0])
    out = out.reshape(batch + (16, 2, 2))
    stage1 = np.moveaxis(out, -2, -3).reshape(batch + (2, 4, 4, 2))

    # stage 2: axes (k0, b, c), butterfly over b
    k0 = np.arange(2).reshape(2, 1, 1)
    b = np.arange(4).reshape(1, 4, 1)
    exponents = np.broadcast_to(8 * b * k0, (2, 4, 4))
    stage2 = _radix4_stage(stage1, 1, exponents, inverse, scales[1])

    # stage 3: axes (k0, k1, c), butterfly over c
    k1 = np.arange(4).reshape(1, 4, 1)
    c = np.arange(4).reshape(1, 1, 4)
    exponents = 2 * c * (k0 + 2 * k1)
    stage3 = _radix4_stage(stage2, 2, exponents, inverse, scales[2])

    # bins k0 + 2 k1 + 8 k2 in natural order
    spectrum = np.moveaxis(stage3, [-4, -3, -2], [-2, -3, -4])
    return [stage1.reshape(batch + (32, 2)),
            stage2.reshape(batch + (32, 2)),
            spectrum.reshape(batch + (32, 2))]


def fft64_stages(x, scales):
    return _transform64_stages(x, scales, False)


def ifft64_stages(x, scales):
    return _transform64_stages(x, scales, True)


def fft32_stages(x, scales):
    return _transform32_stages(x, scales, False)


def ifft32_stages(x, scales):
    return _transform32_stages(x, scales, True)


def fft64(x, scales):
    return fft64_stages(x, scales)[-1]


def ifft64(x, scales):
    return ifft64_stages(x, scales)[-1]


def fft32(x, scales):
    return fft32_stages(x, scales)[-1]


def ifft32(x, scales):
    return ifft32_stages(x, scales)[-1]
