#!/usr/bin/env python3
"""Vectors for the complex multiply lane."""

import random

from fixed import pack, rnd, sat, satu, signed, write_vectors

OPS = {"MUL": 0, "MULC": 1, "SQR": 2, "SCALE": 3}
SHIFTS = [4, 6, 8, 10, 14, 16]
SATS = {"S16": 0, "S12": 1, "U16": 2}

USES = {
    "TWIDDLE": ("MUL", 0, 14, "S12"),
    "TWIDDLE_CONJ": ("MULC", 0, 14, "S12"),
    "BIN": ("MUL", 0, 10, "S16"),
    "GRADIENT": ("MULC", 0, 10, "S12"),
    "STEP": ("SCALE", 1, 16, "S16"),
    "ENERGY": ("SQR", 0, 6, "U16"),
    "ERROR_D": ("SQR", 0, 4, "S16"),
    "ERROR_E": ("SCALE", 0, 8, "S12"),
}


def limit(value, kind):
    if kind == "S12":
        return sat(value, 12)
    if kind == "U16":
        return satu(value, 16)
    return sat(value, 16)


def lane(op, b_unsigned, shift, kind, a, b):
    a_i, a_q = a
    b_i, b_q = b
    if op == "MUL":
        exact = (a_i * b_i - a_q * b_q, a_i * b_q + a_q * b_i)
    elif op == "MULC":
        exact = (a_i * b_i + a_q * b_q, a_q * b_i - a_i * b_q)
    elif op == "SQR":
        offset = ((b_q & 3) << 16) | (b_i & 0xFFFF)
        exact = (a_i * a_i + a_q * a_q - offset, 0)
    else:
        scale = b_i & 0xFFFF if b_unsigned else b_i
        exact = (a_i * scale, a_q * scale)
    return tuple(limit(rnd(v, shift), kind) for v in exact)


def control(op, b_unsigned, shift, kind):
    return pack([(OPS[op], 2), (b_unsigned, 1), (SHIFTS.index(shift), 3), (SATS[kind], 2)])


def vector(valid, op, b_unsigned, shift, kind, a, b):
    a = tuple(signed(v, 12) for v in a)
    b = tuple(signed(v, 16) for v in b)
    result = lane(op, b_unsigned, shift, kind, a, b)
    return pack([
        (1, 4),
        (valid, 4),
        (control(op, b_unsigned, shift, kind), 8),
        (a[1], 12), (a[0], 12),
        (b[1], 16), (b[0], 16),
        (result[1], 16), (result[0], 16),
    ])


def main():
    rng = random.Random(7)
    a_corner = [-2048, 2047, 0, 1, -1, -1024, 1023]
    b_corner = [-32768, 32767, 16384, -16384, -2048, 2047, 0, 1, -1]
    words = []

    def add(op, b_unsigned, shift, kind, a, b):
        gap = rng.random() < 0.2
        if gap:
            words.append(vector(0, op, b_unsigned, shift, kind, (0, 0), (0, 0)))
        words.append(vector(1, op, b_unsigned, shift, kind, a, b))

    # every use on corner operands
    for use, (op, b_unsigned, shift, kind) in USES.items():
        for a_i in a_corner:
            for a_q in a_corner:
                b_i = rng.choice(b_corner)
                b_q = rng.choice(b_corner)
                add(op, b_unsigned, shift, kind, (a_i, a_q), (b_i, b_q))
        for b_i in b_corner:
            for b_q in b_corner:
                add(op, b_unsigned, shift, kind, (rng.choice(a_corner), rng.choice(a_corner)), (b_i, b_q))

    # the largest bin product, which needs 15 bits
    add("MUL", 0, 10, "S16", (-2048, -2048), (-2048, -2048))

    # ties at every shift, both signs, on both components
    for shift in SHIFTS:
        half = 1 << (shift - 1)
        for k in (-3, -1, 0, 1, 2):
            tie = k * (1 << shift) + half
            if -32768 <= tie <= 32767:
                for kind in SATS:
                    add("MUL", 0, shift, kind, (1, 0), (tie, -tie))
                    add("MULC", 0, shift, kind, (0, 1), (tie, tie))
                    add("SCALE", 0, shift, kind, (-1, 1), (tie, 0))
                    add("MUL", 0, shift, kind, (1, 0), (tie + 1, tie - 1))

    # squares near the offset, energies near full scale
    for _ in range(200):
        a = (rng.randint(-512, 511), rng.randint(-512, 511))
        r2 = rng.randint(0, (1 << 18) - 1)
        add("SQR", 0, 4, "S16", a, (r2 & 0xFFFF, r2 >> 16))
        square = a[0] * a[0] + a[1] * a[1]
        add("SQR", 0, 4, "S16", a, (square & 0xFFFF, square >> 16))
        add("SQR", 0, 4, "S16", a, ((square + 8) & 0xFFFF, (square + 8) >> 16))
    for _ in range(200):
        a = (rng.randint(-2048, 2047), rng.randint(-2048, 2047))
        add("SQR", 0, 6, "U16", a, (0, 0))

    # step products with large step sizes
    for _ in range(200):
        add("SCALE", 1, 16, "S16", (rng.randint(-2048, 2047), rng.randint(-2048, 2047)),
            (rng.randint(-32768, 32767), rng.randint(-32768, 32767)))

    # any control word on random operands
    for _ in range(3000):
        op = rng.choice(list(OPS))
        add(op, rng.randint(0, 1), rng.choice(SHIFTS), rng.choice(list(SATS)),
            (rng.randint(-2048, 2047), rng.randint(-2048, 2047)),
            (rng.randint(-32768, 32767), rng.randint(-32768, 32767)))

    write_vectors("lane.hex", "gen_lane.py", words, 104)
    print(f"lane: {sum(1 for w in words if (w >> 96) & 1)} operations, {len(words)} cycles")


if __name__ == "__main__":
    main()
