#!/usr/bin/env python3
"""Vectors for the radix-4 butterfly."""

import random

from fixed import pack, rnd, sat, signed, write_vectors

FORWARD, INVERSE = 0, 1


def butterfly(mode, shift, b):
    j = 1j if mode == FORWARD else -1j
    c = [
        b[0] + b[1] + b[2] + b[3],
        b[0] - j * b[1] - b[2] + j * b[3],
        b[0] - b[1] + b[2] - b[3],
        b[0] + j * b[1] - b[2] - j * b[3],
    ]
    return [complex(sat(rnd(int(v.real), shift), 12), sat(rnd(int(v.imag), shift), 12)) for v in c]


def word(values):
    fields = []
    for v in reversed(values):
        fields += [(int(v.imag), 12), (int(v.real), 12)]
    return fields


def vector(valid, mode, shift, b):
    b = [complex(signed(int(v.real), 12), signed(int(v.imag), 12)) for v in b]
    c = butterfly(mode, shift, b)
    return pack([(1, 4), (valid, 4), (mode, 4), (shift, 4)] + word(b) + word(c))


def main():
    rng = random.Random(11)
    corner = [-2048, 2047, -2047, 0, 1, -1, 2, -2, 3, -3, 1024, -1024]
    words = []

    def add(mode, shift, b):
        if rng.random() < 0.2:
            words.append(vector(0, mode, shift, [0j] * 4))
        words.append(vector(1, mode, shift, b))

    def value(pool):
        return complex(rng.choice(pool), rng.choice(pool))

    for mode in (FORWARD, INVERSE):
        for shift in (0, 1, 2):
            # full scale in every input and direction
            for sign in (2047, -2048):
                for k in range(4):
                    add(mode, shift, [complex(sign, sign) if n == k else 0j for n in range(4)])
                add(mode, shift, [complex(sign, sign)] * 4)
                add(mode, shift, [complex(sign, -sign)] * 4)
                add(mode, shift, [complex(sign, 0), complex(0, sign), complex(-sign, 0), complex(0, -sign)])
            # small sums that land on ties
            for _ in range(150):
                add(mode, shift, [value(corner) for _ in range(4)])
            for _ in range(250):
                add(mode, shift, [complex(rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for _ in range(4)])

    write_vectors("butterfly.hex", "gen_butterfly.py", words, 208)
    print(f"butterfly: {len(words)} cycles")


if __name__ == "__main__":
    main()
