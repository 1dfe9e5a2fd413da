#!/usr/bin/env python3
"""Compares the expected values of the unit-test generators with the engine model."""

import os
import random
import sys

import numpy as np

sys.path.insert(0, os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", "..")))

from model import arith, fde_model  # noqa: E402

import gen_butterfly  # noqa: E402
import gen_lane  # noqa: E402
import gen_tail_store  # noqa: E402
import gen_tap_energy  # noqa: E402
import gen_twiddle_rom  # noqa: E402

rng = random.Random(1)
failures = []
counts = {}


def compare(name, ours, theirs, operands):
    counts[name] = counts.get(name, 0) + 1
    if tuple(int(v) for v in ours) != tuple(int(v) for v in theirs):
        failures.append(f"{name}: {operands} gives {tuple(ours)} here, {tuple(theirs)} in the model")


def data(bits=12):
    edge = (1 << (bits - 1))
    return rng.choice([-edge, edge - 1, 0, 1, -1, rng.randint(-edge, edge - 1), rng.randint(-edge, edge - 1)])


def lane(use, a, b):
    op, b_unsigned, shift, kind = gen_lane.USES[use]
    return gen_lane.lane(op, b_unsigned, shift, kind, a, b)


for _ in range(20000):
    a = (data(), data())
    w = (data(16), data(16))
    compare("twiddle", lane("TWIDDLE", a, w), arith.twiddle_multiply(np.array(a), np.array(w)), (a, w))
    compare("twiddle_conj", lane("TWIDDLE_CONJ", a, w),
            arith.twiddle_multiply(np.array(a), np.array(w), inverse=True), (a, w))

    x = (data(), data())
    h = (data(), data())
    compare("bin", lane("BIN", x, h), arith.rnd(arith.cmul(np.array(h), np.array(x)), 10), (x, h))

    e = (data(), data())
    compare("gradient", lane("GRADIENT", e, x), fde_model.gradient(np.array(e), np.array(x)), (e, x))

    g = (data(), data())
    mu = rng.choice([0, 1, 65535, 32768, rng.randint(0, 65535)])
    step = fde_model.update_accumulators(np.zeros(2, dtype=np.int64), np.array(g), mu)
    compare("step", lane("STEP", g, (mu - 65536 if mu >= 32768 else mu, 0)), -step, (g, mu))

    y = (data(10), data(10))
    power = y[0] ** 2 + y[1] ** 2
    r2 = min(rng.choice([0, (1 << 18) - 1, power, power + 8, power - 8, rng.randint(0, (1 << 18) - 1)]), (1 << 18) - 1)
    r2 = max(r2, 0)
    distance, error = fde_model.cma_error(np.array([y]), r2)
    d = lane("ERROR_D", y, (r2 & 0xFFFF, r2 >> 16))
    compare("error_d", (d[0],), (distance[0],), (y, r2))
    compare("error_e", lane("ERROR_E", y, (d[0], 0)), error[0], (y, d[0]))

for _ in range(300):
    if rng.random() < 0.3:
        active = np.array([[data(), data()]] * 64, dtype=np.int64)
    else:
        active = np.array([[data(), data()] for _ in range(64)], dtype=np.int64)
    taps, energies = fde_model.tap_energies(active)
    for lag in range(32):
        tap = (int(taps[lag, 0]), int(taps[lag, 1]))
        compare("energy", lane("ENERGY", tap, (0, 0)), (energies[lag], 0), tap)

for mode in (0, 1):
    for shift in (0, 1, 2):
        for _ in range(3000):
            b = [complex(data(), data()) for _ in range(4)]
            ours = [v for c in gen_butterfly.butterfly(mode, shift, b) for v in (c.real, c.imag)]
            theirs = arith.butterfly(np.array([[int(v.real), int(v.imag)] for v in b]), mode, shift).reshape(-1)
            compare("butterfly", ours, theirs, (mode, shift, b))

for m in range(64):
    compare("twiddle_rom", gen_twiddle_rom.twiddle(m), arith.TWIDDLES[m], m)

for _ in range(5000):
    sums = [rng.choice([0, rng.randint(0, 4 * 65535), rng.randint(0, 1 << rng.randint(1, 18))]) for _ in range(32)]
    threshold = rng.choice([0, 65535, rng.randint(0, 65535), sums[rng.randrange(32)] & 0xFFFF])
    compare("active_length", (gen_tap_energy.active_length(sums, threshold),),
            (fde_model.active_length(sums, threshold),), (sums, threshold))

for adaptations in range(200):
    computed = rng.choice(range(8, 33, 2))
    compare("length_in_force", (gen_tap_energy.length_in_force(adaptations, computed),),
            (fde_model.length_in_force(adaptations, computed),), (adaptations, computed))

for _ in range(300):
    mu = rng.choice([0, 1, 4095, 4096, 8191, 8192, 16383, 16384, 32767, 32768, 65535, rng.randint(0, 65535)])
    tail = np.array([[data(), data()] for _ in range(32)], dtype=np.int64)
    masked = fde_model.constrain(np.zeros((64, 2), dtype=np.int64), 32, tail, mu)[1]
    for lag in range(32):
        word = ((int(tail[lag, 1]) & 0xFFF) << 12) | (int(tail[lag, 0]) & 0xFFF)
        high, low = gen_tail_store.scaled(word, gen_tail_store.tail_shift(mu))
        compare("tail", (low, high), masked[32 + lag], (mu, tuple(tail[lag])))

for name, count in counts.items():
    print(f"{name}: {count} cases")
for line in failures[:20]:
    print("FAIL " + line)
if failures or not counts:
    print(f"FAIL {len(failures)} disagreements with the model")
    sys.exit(1)
print("PASS the generators agree with the model")
